#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+(.*)$")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    delays = {}
    uncertainty = {}
    periods = {}
    references = set()
    for line in text.splitlines():
        match = DELAY.match(line)
        if match:
            side, value, clock, rest = match.groups()
            bound = "min" if "-min" in rest.split() else "max" if "-max" in rest.split() else "both"
            reference = REFERENCE.search(rest)
            if reference:
                references.add(reference.group(1))
            for port in PORT.findall(rest):
                for limit in (("min", "max") if bound == "both" else (bound,)):
                    delays[(side, port, limit)] = (float(value), clock)
            continue
        match = re.match(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        match = re.match(r"^create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return delays, uncertainty, periods, references


# Distinct min and max pairs of the ports that a pattern matches, with their
# counts, as the mode's written constraints give them.
def written(delays, side, pattern):
    pairs = Counter()
    ports = {port for (kind, port, _) in delays if kind == side and fnmatch.fnmatchcase(port, pattern)}
    for port in ports:
        low = delays.get((side, port, "min"), (None, ""))[0]
        high, clock = delays.get((side, port, "max"), (None, ""))
        pairs[(low, high, clock)] += 1
    return ", ".join(f"{low:g} to {high:g} on {clock} ({count})" for (low, high, clock), count in sorted(pairs.items(),
                     key=lambda item: str(item))) or "-"


def span(values):
    return "-" if values is None else f"{values[0]:g} to {values[1]:g}"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, type=Path, help="the specification's limits of the top")
    parser.add_argument("--config", required=True, type=Path, help="the top's sign-off configuration")
    parser.add_argument("--top-sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--partition-sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--boundary", required=True, type=Path, help="boundary_slack.csv of the flat timing")
    parser.add_argument("--flat-summary", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    failures = []
    lines = []
    modes = {"func": 0, "shift": 1}
    top = {mode: read_sdc(arguments.top_sdc[index]) for mode, index in modes.items()}
    partition = {mode: read_sdc(arguments.partition_sdc[index]) for mode, index in modes.items()}

    # TOP
    lines.append("TOP PORT BUDGETS (bsync_top)")
    lines.append("")
    lines.append("External delays in ns against the mean clock arrival at the port registers. The first rows are the")
    lines.append(f"specification's ({arguments.limits}), the rows marked 'project' are {arguments.config}'s own.")
    lines.append("The last column gives what the written constraints of each mode hold for the matching ports.")
    lines.append("")
    rows = []
    for source, path in (("specification", arguments.limits), ("project", arguments.config)):
        entries = tomllib.loads(path.read_text()).get("timing", {}).get("port", [])
        if source == "specification" and not entries:
            failures.append(f"no [[timing.port]] entry in {path}")
        for entry in entries:
            pattern = entry["name"]
            entry_modes = entry.get("modes", list(modes))
            sdc = []
            for mode in entry_modes:
                if "input_ns" in entry or "output_ns" in entry:
                    delays = top[mode][0]
                    parts = []
                    if "input_ns" in entry:
                        parts.append("in " + written(delays, "input", pattern))
                    if "output_ns" in entry:
                        parts.append("out " + written(delays, "output", pattern))
                    sdc.append(f"{mode}: " + "; ".join(parts))
            rows.append([pattern, ", ".join(entry_modes), span(entry.get("input_ns")), span(entry.get("output_ns")),
                         entry.get("driver", "-"), entry.get("load_ff", "-"), source, " | ".join(sdc) or "-"])
    lines += table(rows, ["ports", "modes", "input", "output", "driver", "load fF", "source", "written SDC"])
    lines.append("")

    # PARTITION
    lines.append("PARTITION PORT BUDGETS (bsync_group)")
    lines.append("")
    lines.append("The partition constraint set, as written for each mode, in ns against the mean clock arrival at the")
    lines.append("partition's own registers (the reference pin).")
    lines.append("")
    rows = []
    for mode in modes:
        delays, uncertainty, periods, references = partition[mode]
        if not delays:
            failures.append(f"no port delay in the partition's {mode} constraints")
        for side in ("input", "output"):
            pairs = Counter()
            for (kind, port, limit), (value, clock) in delays.items():
                if kind == side and limit == "max":
                    pairs[(delays.get((side, port, "min"), (None,))[0], value)] += 1
            for (low, high), count in sorted(pairs.items(), key=str):
                rows.append([mode, side, f"{low:g} to {high:g}", count,
                             ", ".join(f"{clock} {period:g}" for clock, period in periods.items()),
                             ", ".join(f"{key[1]} {value:g}" for key, value in sorted(uncertainty.items())),
                             ", ".join(sorted(references)) or "clock edge"])
    lines += table(rows, ["mode", "side", "delay", "ports", "period", "uncertainty", "reference pin"])
    lines.append("")

    lines.append("Worst flat slack of each partition copy's boundary paths (ns), from the flat timing's worst paths:")
    lines.append("inputs end inside the copy, outputs start inside it. Setup is judged against the budget's")
    lines.append("maximum and hold against its minimum; a negative figure misses.")
    lines.append("")
    rows = []
    if not arguments.boundary.is_file():
        failures.append(f"no {arguments.boundary}")
    else:
        with open(arguments.boundary) as channel:
            for row in csv.DictReader(channel):
                rows.append([row["instance"], row["mode"], row["corner"], row["side"], row["setup_ns"], row["hold_ns"]])
                for key in ("setup_ns", "hold_ns"):
                    if row[key] == "-":
                        failures.append(f"{row['instance']} {row['mode']} {row['corner']} {row['side']}: no {key[:-3]} path")
    if not rows:
        failures.append("no partition boundary slack from the flat timing")
    rows.sort()
    lines += table(rows, ["instance", "mode", "corner", "side", "setup", "hold"])
    lines.append("")

    lines.append("Budget lines of the flat timing summary:")
    if arguments.flat_summary.is_file():
        budget_lines = [line for line in arguments.flat_summary.read_text().splitlines()
                        if re.search(r"\bu_group\d", line) and "budget" in line]
        lines += [f"  {line}" for line in budget_lines] or ["  none"]
    else:
        failures.append(f"no {arguments.flat_summary}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    for text in failures:
        print(f"FAIL  tapein budgets: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS  tapein budgets: {arguments.out}")


if __name__ == "__main__":
    main()
