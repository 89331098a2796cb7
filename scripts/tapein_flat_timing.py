#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

VERDICT = re.compile(r"^(PASS|FAIL|INFO|N/A)\s")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


# Instance and port names of the top's own netlist. A path whose ends are
# neither among them nor inside a partition copy comes from a run of another
# design (the partition alone), and is left out of the classes.
def top_names(netlist):
    names = set()
    for line in netlist.read_text(errors="replace").splitlines():
        port = re.match(r"\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", line)
        if port:
            names.add(port.group(1))
            continue
        instance = re.match(r"\s*[A-Za-z_]\w*\s+\\?(\S+)\s+\(", line)
        if instance:
            names.add(instance.group(1))
    return names


def partitions(def_path, master):
    text = def_path.read_text(errors="replace")
    names = re.findall(r"\n\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+", text)
    return sorted(set(names))


# A file belongs to a mode and corner when both stand as whole words in its
# path below the reports folder (flat_timing_func_slow_paths.rpt).
def belongs(relative, mode, corner):
    words = re.split(r"[/_.\-]", str(relative))
    return mode in words and corner in words


def read_paths(path, label):
    found = []
    text = path.read_text(errors="replace")
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"\nEndpoint: (\S+)", block)
        kind = re.search(r"\nPath Type: (max|min)", block)
        slack = re.search(NUMBER + r"\s+slack \((MET|VIOLATED)", block)
        if not (start and end and kind and slack):
            raise ValueError(f"{path}: a path without start, end, type or slack near '{block[:80]}'")
        found.append({"start": start.group(1), "end": end.group(1), "kind": kind.group(1),
                      "slack": float(slack.group(1)), "file": label})
    return found


def owner(name, instances):
    head = name.split("/", 1)[0] if "/" in name else ""
    return head if head in instances else None


def in_top(name, names):
    return name in names or re.sub(r"\[\d+\]$", "", name) in names


# Inside a partition, inside the top, or across a partition's boundary, with
# the side that the partition is on.
def classes(path, instances, names):
    start = owner(path["start"], instances)
    end = owner(path["end"], instances)
    if (not start and not in_top(path["start"], names)) or (not end and not in_top(path["end"], names)):
        return []
    if start and start == end:
        return [(f"inside {start}", None)]
    if not start and not end:
        return [("inside top", None)]
    found = []
    if end:
        found.append((f"boundary {end}", "inputs"))
    if start:
        found.append((f"boundary {start}", "outputs"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--older-inputs", nargs="*", default=[], type=Path,
                        help="netlists and parasitics that every report must be newer than")
    arguments = parser.parse_args()

    failures = []
    instances = partitions(arguments.top_def, arguments.partition)
    if not instances:
        print(f"FAIL  tapein flat timing: no {arguments.partition} placed in {arguments.top_def}")
        sys.exit(1)
    if not arguments.top_netlist.is_file():
        print(f"FAIL  tapein flat timing: no {arguments.top_netlist}")
        sys.exit(1)
    names = top_names(arguments.top_netlist)
    if not arguments.reports.is_dir():
        print(f"FAIL  tapein flat timing: no folder {arguments.reports} (run make flat-timing)")
        sys.exit(1)
    newest_input = 0.0
    for path in arguments.older_inputs:
        if not path.is_file():
            failures.append(f"missing {path}")
        else:
            newest_input = max(newest_input, path.stat().st_mtime)

    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = []
    worst = []
    boundary = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            files = sorted(path for path in arguments.reports.rglob("*")
                           if path.is_file() and belongs(path.relative_to(arguments.reports), mode, corner))
            if not files:
                failures.append(f"{mode} {corner}: no report in {arguments.reports}")
                continue
            paths = []
            verdicts = []
            for path in files:
                if path.stat().st_mtime < newest_input:
                    failures.append(f"{mode} {corner}: {path.name} is older than the sign-off netlists and parasitics")
                copy = arguments.out / "reports" / path.relative_to(arguments.reports)
                copy.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(path, copy)
                try:
                    paths.extend(read_paths(path, str(path.relative_to(arguments.reports))))
                except ValueError as error:
                    failures.append(str(error))
                verdicts.extend(line for line in path.read_text(errors="replace").splitlines() if VERDICT.match(line))
            if not verdicts:
                failures.append(f"{mode} {corner}: no PASS or FAIL line in {arguments.reports}")
            listed = ", ".join(str(path.relative_to(arguments.reports)) for path in files)
            summary.append(f"# {mode}, {corner} ({listed})")
            summary.extend(verdicts)
            summary.append("")

            best = {}
            sides = {}
            for path in paths:
                for name, side in classes(path, instances, names):
                    key = (name, path["kind"])
                    if key not in best or path["slack"] < best[key]["slack"]:
                        best[key] = path
                    if side:
                        side_key = (name.split()[1], side, path["kind"])
                        sides[side_key] = min(sides.get(side_key, path["slack"]), path["slack"])
            wanted = ["inside top"] + [f"inside {name}" for name in instances] + [f"boundary {name}" for name in instances]
            for name in wanted:
                for kind in ("max", "min"):
                    path = best.get((name, kind))
                    check = "setup" if kind == "max" else "hold"
                    if path is None:
                        failures.append(f"{mode} {corner}: no {check} path {name}")
                        worst.append((mode, corner, name, check, None, "-", "-", "-"))
                    else:
                        worst.append((mode, corner, name, check, path["slack"], path["start"], path["end"], path["file"]))
            for name in instances:
                for side in ("inputs", "outputs"):
                    row = [mode, corner, name, side]
                    for kind in ("max", "min"):
                        value = sides.get((name, side, kind))
                        row.append("-" if value is None else f"{value:.3f}")
                    boundary.append(row)

    with open(arguments.out / "worst_paths.txt", "w") as channel:
        channel.write("Worst flat paths by where they run, from the flat timing reports in reports/ (ns)\n\n")
        channel.write(f"{'mode':6} {'corner':6} {'where':20} {'check':6} {'slack':>8}  startpoint -> endpoint (report)\n")
        for mode, corner, name, check, slack, start, end, source in worst:
            value = "missing" if slack is None else f"{slack:8.3f}"
            channel.write(f"{mode:6} {corner:6} {name:20} {check:6} {value:>8}  {start} -> {end} ({source})\n")
    with open(arguments.out / "boundary_slack.csv", "w") as channel:
        channel.write("mode,corner,instance,side,setup_ns,hold_ns\n")
        for row in boundary:
            channel.write(",".join(row) + "\n")
    with open(arguments.out / "summary.txt", "w") as channel:
        channel.write("\n".join(summary) + "\n")
        for text in failures:
            channel.write(f"FAIL  tapein flat timing: {text}\n")

    for text in failures:
        print(f"FAIL  tapein flat timing: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS  tapein flat timing: {len(worst)} worst paths of {len(instances)} partitions, "
          f"{len(arguments.modes)} modes and {len(arguments.corners)} corners")


if __name__ == "__main__":
    main()
