#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


def constant_values(line, value):
    return NUMBER.sub(f"{value:.5f}", line)


def shifted_values(lines, value):
    # The table keeps its own rise with load, shifted so that its smallest
    # entry is the budgeted delay, since the partition's output cell drives
    # the top's wire.
    numbers = [float(found.group(0)) for line in lines for found in NUMBER.finditer(line)]
    offset = value - min(numbers)
    return [NUMBER.sub(lambda found: f"{float(found.group(0)) + offset:.5f}", line) for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("clock", help="the partition's mean register clock arrival, as 'clk NS'")
    parser.add_argument("budgeted", help="the view to write")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True, help="input and output budget, ns")
    parser.add_argument("--uncertainty", type=float, required=True, help="setup uncertainty, ns")
    parser.add_argument("--input-margin", type=float, default=0.0, help="kept back on every budgeted input, ns")
    parser.add_argument("--output-margin", type=float, default=0.0, help="kept back on every budgeted output, ns")
    parser.add_argument("--exclude", nargs="*", default=[], help="pins left as they are")
    parser.add_argument("--hold", action="store_true",
                        help="a view for hold: outputs change no earlier than the minimum output budget allows")
    parser.add_argument("--min-budget", type=float, default=0.0, help="minimum output delay of the budgets, ns")
    args = parser.parse_args()

    with open(args.clock) as clock:
        match = re.match(r"clk\s+([0-9.]+)\s*$", clock.read())
    if not match:
        sys.exit(f"budget_view: no clk latency in {args.clock}")
    latency = float(match.group(1))

    # The view's own arcs are the partition's short pin paths, so the level
    # above would spend the partition's share of every link. Budgeted inputs
    # get the setup, and outputs the clock to output, at which the level
    # above meets the port budgets exactly. Its clock pin is fed the
    # partition's latency ahead of its own register mean, an input must
    # arrive a budget after that mean, and an output is due a budget and the
    # uncertainty before the next edge.
    setup = args.period - latency - args.budget - args.uncertainty + args.input_margin
    delay = args.period - args.budget - args.uncertainty + latency + args.output_margin
    # For hold, the partition's real clock to output starts well after its
    # register mean, which the budgets do not grant the level above: an
    # output may change as soon as the minimum output delay after that mean.
    # Inputs keep their own hold arcs.
    if args.hold:
        delay = latency + args.min_budget

    with open(args.view) as view:
        lines = view.read().split("\n")

    pin = None
    timing_type = None
    table = None
    changed = {"setup": set(), "delay": set()}
    out = []
    table_start = None
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            timing_type = None
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r"\s*(\w+)\(", line)
        if found and found.group(1) in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                                        "rise_transition", "fall_transition"):
            table = found.group(1)

        budgeted = pin is not None and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.exclude)
        if budgeted and "values(" in line or (budgeted and out and out[-1].rstrip().endswith("\\")):
            if timing_type == "setup_rising" and table in ("rise_constraint", "fall_constraint") and not args.hold:
                line = constant_values(line, setup)
                changed["setup"].add(pin)
            elif timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
                if "values(" in line:
                    table_start = len(out)
                out.append(line)
                if not line.rstrip().endswith("\\"):
                    out[table_start:] = shifted_values(out[table_start:], delay)
                    changed["delay"].add(pin)
                continue
        out.append(line)

    if (not changed["setup"] and not args.hold) or not changed["delay"]:
        sys.exit(f"budget_view: no budgeted input or output in {args.view}")
    with open(args.budgeted, "w") as budgeted_view:
        budgeted_view.write("\n".join(out))
    if args.hold:
        print(f"budget_view: {len(changed['delay'])} outputs at clock to output {delay:.3f} ns at the least")
    else:
        print(f"budget_view: {len(changed['setup'])} inputs at setup {setup:.3f} ns, "
              f"{len(changed['delay'])} outputs at clock to output {delay:.3f} ns")


if __name__ == "__main__":
    main()
