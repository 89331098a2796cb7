#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_fault.py PLACED.def FAULTY.def")
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")

    die_top = None
    turned = None
    moved = False
    in_pin = False
    for index, line in enumerate(lines):
        area = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if area:
            die_top = int(area.group(4))

        # TURNED SRAM
        if turned is None:
            macro = re.match(r"(\s*-\s+\S+\s+RM_IHPSG13_\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N(\s*;.*)", line)
            if macro:
                lines[index] = macro.group(1) + "W" + macro.group(2)
                turned = line.split()[1]

        # MOVED CLOCK PIN
        if re.match(r"\s*-\s+clk\s+\+\s+NET\s+clk\b", line):
            in_pin = True
        elif in_pin and re.match(r"\s*-\s+\S+\s+\+\s+NET\b", line):
            in_pin = False
        if in_pin and not moved:
            spot = re.match(r"(.*\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)N(\s*;.*)", line)
            if spot and die_top is not None:
                lines[index] = f"{spot.group(1)}{spot.group(2)} {die_top}{spot.group(4)}S{spot.group(5)}"
                moved = True

    if turned is None or not moved:
        sys.exit(f"floorplan_fault.py: found no R0 SRAM ({turned}) or no placed clk pin ({moved}) in {source}")
    with open(target, "w") as out:
        out.write("\n".join(lines))
    print(f"turned {turned} to R90 and moved clk to the north edge in {target}")


if __name__ == "__main__":
    main()
