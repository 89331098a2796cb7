#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Each sign-off report names the files it judged with their digests. The
# package may only hold views of the layouts that those runs judged, from the
# sources they read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, type=Path, help="a sign-off report.json")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    failures = []
    lines = []
    for report_path in arguments.report:
        if not report_path.is_file():
            failures.append(f"no sign-off report {report_path}")
            continue
        report = json.loads(report_path.read_text())
        name = report.get("name", report_path.parent.name)
        inputs = report.get("inputs", {})
        if not inputs:
            failures.append(f"{report_path} lists no inputs")
        changed = []
        for path, expected in sorted(inputs.items()):
            if not Path(path).is_file():
                changed.append(f"{path} (missing)")
            elif digest(path) != expected:
                changed.append(path)
        states = {}
        for check, data in report.get("checks", {}).items():
            states.setdefault(data.get("status", "?").upper(), []).append(check)
        lines.append(f"{name}: sign-off {report.get('verdict', '?')} (version {report.get('version', '?')}, "
                     f"{report_path})")
        for state in sorted(states):
            if state != "PASS":
                lines.append(f"  {state}: {', '.join(sorted(states[state]))}")
        lines.append(f"  {len(states.get('PASS', []))} checks passed")
        lines.append(f"  {len(inputs) - len(changed)} of {len(inputs)} judged files unchanged")
        for path in changed:
            lines.append(f"  changed since the run: {path}")
            failures.append(f"{name}: {path} changed since the sign-off run")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for text in failures:
        print(f"FAIL  tapein sources: {text}")
    if failures:
        sys.exit(1)
    print("PASS  tapein sources: every judged file is the one the sign-off runs read")


if __name__ == "__main__":
    main()
