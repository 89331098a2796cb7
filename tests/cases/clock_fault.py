#!/usr/bin/env python3
import re
import sys

SCALE = 30


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_fault.py FINAL.spef FAULTY.spef")
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")

    names = {}
    for line in lines:
        entry = re.match(r"(\*\d+)\s+(\S+)$", line)
        if entry:
            names[entry.group(1)] = entry.group(2).replace("\\", "")
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    # SRAM CLOCK NET
    delayed = None
    net_start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net_start = index
        pin = re.match(r"\*I\s+(\*\d+):A_CLK\s+I\s+\*D\s+RM_IHPSG13_", line)
        if pin and net_start is not None:
            delayed = pin.group(1)
            break
    if delayed is None:
        sys.exit(f"clock_fault.py: found no net on an SRAM clock pin in {source}")

    # Every resistance and capacitance of that net is scaled up, as if the
    # SRAM were fed from far away.
    section = None
    for index in range(net_start, len(lines)):
        line = lines[index]
        if line.startswith("*END"):
            break
        if line.strip() in ("*CAP", "*RES"):
            section = line.strip()
            continue
        value = re.match(r"(\d+\s+\S+(?:\s+\S+)?\s+)([0-9.eE+-]+)(\s*)$", line)
        if section and value:
            lines[index] = f"{value.group(1)}{float(value.group(2)) * SCALE:g}{value.group(3)}"

    with open(target, "w") as out:
        out.write("\n".join(lines))
    print(f"scaled the clock net of {names.get(delayed, delayed)} by {SCALE} in {target}")


if __name__ == "__main__":
    main()
