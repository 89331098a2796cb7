#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
INTERNAL = re.compile(r"^(PASS|FAIL)\s+(\w+)\s+(\w+)\s+(setup|hold)\s+internal worst slack (-?\d+\.\d+) ns$")
VERDICT = re.compile(r"^(PASS|FAIL)\s+flat timing (\w+) (\w+): (\d+) failed$")


def worst(rows, instance, direction, check):
    values = [float(row["slack_ns"]) for row in rows
              if row["instance"] == instance and row["direction"] == direction and row["check"] == check
              and row["slack_ns"] != "-"]
    return min(values) if values else None


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def read_run(folder, mode, corner, problems):
    stem = folder / f"flat_timing_{mode}_{corner}"
    summary = stem.with_suffix(".txt")
    ports = Path(f"{stem}_ports.tsv")
    if not summary.is_file():
        problems.append(f"{mode} {corner}: no {summary}")
        return None
    internal = {}
    verdict = None
    for line in summary.read_text(errors="replace").splitlines():
        match = INTERNAL.match(line)
        if match and match.group(2, 3) == (mode, corner):
            internal[match.group(4)] = float(match.group(5))
        match = VERDICT.match(line)
        if match and match.group(2, 3) == (mode, corner):
            verdict = match.group(1)
    if verdict is None:
        problems.append(f"{mode} {corner}: no verdict line in {summary.name}")
    if verdict == "FAIL":
        problems.append(f"{mode} {corner}: {summary.name} says FAIL")
    rows = []
    if verdict == "PASS" or ports.is_file():
        try:
            with open(ports, newline="") as channel:
                rows = list(csv.DictReader(channel, delimiter="\t"))
        except OSError as error:
            problems.append(f"{mode} {corner}: {error}")
    if verdict == "PASS" and (len(internal) != 2 or not rows):
        problems.append(f"{mode} {corner}: PASS without internal slacks or port rows")
    return internal, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    problems = []
    lines = ["mode   corner instance  in_setup in_hold  out_setup out_hold  failed  internal_setup internal_hold"]
    for mode in MODES:
        for corner in CORNERS:
            run = read_run(arguments.folder, mode, corner, problems)
            if run is None:
                lines.append(f"{mode:6} {corner:6} missing")
                continue
            internal, rows = run
            instances = sorted({row["instance"] for row in rows})
            if not instances:
                lines.append(f"{mode:6} {corner:6} no port rows")
            for instance in instances:
                failed = sum(1 for row in rows if row["instance"] == instance and row["verdict"] != "ok")
                values = [worst(rows, instance, direction, check)
                          for direction in ("input", "output") for check in ("setup", "hold")]
                lines.append(f"{mode:6} {corner:6} {instance:9} " + " ".join(f"{cell(value):>8}" for value in values)
                             + f" {failed:7}  {cell(internal.get('setup')):>14} {cell(internal.get('hold')):>13}")

    table = "\n".join(lines)
    print(table)
    (arguments.folder / "flat_timing_table.txt").write_text(
        "Flat timing, worst port slack against the partition budgets and internal slack (ns),"
        " written by scripts/flat_timing_table.py\n\n" + table + "\n"
        + "".join(f"FAIL  {text}\n" for text in problems))
    for text in problems:
        print(f"FAIL  {text}")
    print("flat timing: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
