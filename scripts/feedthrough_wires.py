#!/usr/bin/env python3
import argparse
import re
import sys

DBU = 1000.0


# DEF READING
def read_def(path):
    text = open(path).read()
    places, masters = {}, {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"feedthrough wires: no COMPONENTS section in {path}")
    for item in section.group(1).split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        masters[words[1]] = words[2]
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if place:
            places[words[1]] = (int(place.group(2)), int(place.group(3)))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"feedthrough wires: no NETS section in {path}")
    pin_net, connections, lengths = {}, {}, {}
    for item in section.group(1).split(";\n"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        head = item.split("+")[0]
        connections[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for component, pin in connections[name]:
            pin_net[(component, pin)] = name
        lengths[name] = routed_length(item)
    return places, masters, pin_net, connections, lengths


# Patches (RECT) carry offsets, not points, so they are dropped.
def routed_length(item):
    if "ROUTED" not in item:
        return 0
    length = 0
    for segment in item.split("ROUTED", 1)[1].split(" NEW "):
        segment = re.sub(r"RECT \( [-\d ]+ \)", "", segment)
        last_x = last_y = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            if last_x is not None:
                length += abs(x - last_x) + abs(y - last_y)
            last_x, last_y = x, y
    return length


# HOPS
# A hop runs from a register's D back through repair buffers to the
# register that drives it.
def hop(layout, register):
    places, masters, pin_net, connections, lengths = layout
    wire, buffers = 0, 0
    net = pin_net.get((register, "D"))
    while net:
        wire += lengths[net]
        drivers = [(c, p) for c, p in connections[net] if c != "PIN" and p in ("Q", "X", "Y")]
        if not drivers:
            return wire, buffers, None
        driver = drivers[0][0]
        if masters.get(driver, "").startswith("sg13g2_sdf"):
            return wire, buffers, driver
        buffers += 1
        net = pin_net.get((driver, "A"))
    return wire, buffers, None


def main():
    parser = argparse.ArgumentParser(description="Routed wire of each feedthrough hop against the distance between its registers.")
    parser.add_argument("def_file")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layout = read_def(args.def_file)
    places = layout[0]
    hops = []
    for register in places:
        if re.match(r"u_feedthrough\.(centre|south)_q", register):
            wire, buffers, source = hop(layout, register)
            if source not in places:
                sys.exit(f"feedthrough wires: no source register found for {register}")
            (x0, y0), (x1, y1) = places[source], places[register]
            hops.append((wire / DBU, (abs(x1 - x0) + abs(y1 - y0)) / DBU, buffers, register, source))
    if len(hops) != 320:
        sys.exit(f"feedthrough wires: {len(hops)} hops found, 320 expected")

    hops.sort(reverse=True)
    print(f"{len(hops)} hops, longest first")
    for wire, distance, buffers, register, source in hops[:args.show]:
        print(f"{wire:7.0f} um of wire, registers {distance:5.0f} um apart, {buffers} buffers: {source} -> {register}")
    ratio = max(wire / distance for wire, distance, *_ in hops)
    print(f"largest ratio of wire to distance: {ratio:.2f}")


if __name__ == "__main__":
    main()
