#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def layer_names(map_file):
    names = {}
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit() and "NET" in fields[1].split(","):
                names[(int(fields[2]), int(fields[3]))] = fields[0]
            elif len(fields) == 4 and fields[1] == "VIA" and fields[2].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), fields[0])
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("FAIL  mask_diff: %s holds %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the release whose masks are reused")
    parser.add_argument("after", help="GDS of the changed release")
    parser.add_argument("--map", required=True, help="the platform's layer map, for names")
    parser.add_argument("--changed", nargs="+", required=True, help="the layers that the change may and must change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.map)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    store = db.DeepShapeStore()
    store.threads = args.threads

    # Every GDS layer of either layout, flattened and merged, compared shape
    # for shape.
    numbers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    lines = []
    changed = []
    for number in numbers:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(*number)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = (regions[0] ^ regions[1]).count()
        name = names.get(number, "")
        if difference:
            changed.append(name or "%d/%d" % number)
        lines.append("%-8s %-10s %s %d" % ("%d/%d" % number, name, "changed" if difference else "reused", difference))

    unexpected = [name for name in changed if name not in args.changed]
    unchanged = [name for name in args.changed if name not in changed]
    passed = not unexpected and not unchanged
    verdict = "%s  mask_diff: %d layers compared, changed: %s%s%s" % (
        "PASS" if passed else "FAIL", len(numbers), " ".join(changed) or "none",
        "; not expected to change: " + " ".join(unexpected) if unexpected else "",
        "; expected to change but reused: " + " ".join(unchanged) if unchanged else "")
    with open(args.out, "w") as report:
        report.write("layer    name       mask    shapes differing\n")
        report.write("\n".join(lines) + "\n" + verdict + "\n")
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
