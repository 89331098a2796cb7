import argparse
import json
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

# The deck's cumulative sums, which its Ant.b/e and Ant.d/f categories are
# named after (Ant.b_Metal3 judges the sum from Metal1 to Metal3).
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_RULES = "abcdef"

# The check's own output of gates at half a limit or more, which judges nothing
FLOOR = "ratio_floor"

ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

BIN = 20.0  # um


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# RULE VALUES
# The deck reads the kit's technology json and its own default json, and the
# default's values win where both hold a rule. The log names both files.
def rule_values(log_text):
    tech = re.search(r"Loaded TECH DRC rules values from (\S+)", log_text)
    default = re.search(r"Loaded default DRC rules values from (\S+)", log_text)
    if not default:
        raise Failure("the run log does not name the rule values that the deck read")
    rules = {}
    for match in (tech, default):
        if match:
            try:
                with open(match.group(1)) as channel:
                    rules.update(json.load(channel).get("drc_rules", {}))
            except (OSError, ValueError) as error:
                raise Failure(f"rule values {match.group(1)} do not load: {error}")
    limits = {}
    for letter in RATIO_RULES:
        if f"Ant_{letter}" not in rules:
            raise Failure(f"no Ant_{letter} in the rule values")
        limits[letter] = float(rules[f"Ant_{letter}"])
    return limits, [match.group(1) for match in (tech, default) if match]


def run_figures(log_text):
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", log_text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", log_text)
    return (wall.group(1) if wall else "not recorded",
            f"{int(memory.group(1)) / 1048576:.1f} GiB" if memory else "not recorded")


# LEF AND DEF
def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)(?:(?!^\s*END\s).)*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
                                              text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")


class Design:
    def __init__(self, path, sizes):
        self.sizes = sizes
        self.units = 1000.0
        self.components = {}
        self.pins = {}
        self.ports = {}
        self.bins = defaultdict(list)
        section = None
        text = None
        with open(path) as channel:
            for line in channel:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(stripped.split()[3])
                    elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                        section = stripped.split()[0]
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue

                # A net's statement is kept up to its first "+", ahead of the routing.
                if stripped.startswith("- "):
                    text = [stripped]
                    header = True
                elif text is None:
                    continue
                elif header:
                    text.append(stripped)
                if section == "NETS" and header and PLUS.search(stripped):
                    header = False
                if stripped.endswith(";"):
                    if section == "COMPONENTS":
                        self.component(" ".join(text))
                    else:
                        self.net(PLUS.split(" ".join(text))[0])
                    text = None

    def component(self, text):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match or match.group(2) not in self.sizes:
            return
        name, master, x, y, orientation = match.groups()
        size = self.sizes[master]
        rotation = db.DTrans(ORIENTATIONS[orientation], db.DVector())
        corner = (rotation * db.DBox(0, 0, *size)).p1
        placement = db.DTrans(ORIENTATIONS[orientation], db.DVector(float(x) / self.units - corner.x,
                                                                    float(y) / self.units - corner.y))
        box = placement * db.DBox(0, 0, *size)
        self.components[name] = (master, placement, box)
        for column in range(int(box.left // BIN), int(box.right // BIN) + 1):
            for row in range(int(box.bottom // BIN), int(box.top // BIN) + 1):
                self.bins[(column, row)].append(name)

    def net(self, header):
        net = header.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            self.pins[(instance, pin)] = net
            if instance == "PIN":
                self.ports[net] = pin

    def find(self, point):
        for name in self.bins.get((int(point.x // BIN), int(point.y // BIN)), []):
            if self.components[name][2].contains(point):
                yield name


# GATE PINS
# A gate of a standard cell is traced through poly, contact and Metal1 to the
# pin label in the kit's GDS of that cell.
class CellPins:
    def __init__(self, path):
        self.library = db.Layout()
        self.library.read(path)
        self.extracted = {}

    def pin(self, master, point):
        cell = self.library.cell(master)
        if cell is None:
            return None
        if master not in self.extracted:
            extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(self.library, cell, []))
            poly = extractor.make_polygon_layer(self.library.layer(5, 0), "poly")
            contact = extractor.make_polygon_layer(self.library.layer(6, 0), "contact")
            metal1 = extractor.make_polygon_layer(self.library.layer(8, 0), "metal1")
            labels = extractor.make_text_layer(self.library.layer(8, 25), "labels")
            extractor.connect(poly)
            extractor.connect(poly, contact)
            extractor.connect(contact, metal1)
            extractor.connect(metal1, labels)
            extractor.extract_netlist()
            self.extracted[master] = (extractor, poly)
        extractor, poly = self.extracted[master]
        net = extractor.probe_net(poly, point)
        return net.name if net is not None and net.name else None


# MARKERS
def inside_point(polygon):
    center = polygon.bbox().center()
    if polygon.inside(center):
        return center
    piece = polygon.to_itype(0.001).decompose_trapezoids()[0]
    return piece.bbox().center().to_dtype(0.001)


def paths_to_top(database, cell_id, memo):
    if cell_id in memo:
        return memo[cell_id]
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        result = [db.DCplxTrans()]
    else:
        result = [parent * reference.trans for reference in references
                  for parent in paths_to_top(database, reference.parent_cell_id, memo)]
    memo[cell_id] = result
    return result


def rule_of(category):
    match = re.match(r"Ant\.([a-z])(?:_(\S+))?$", category)
    return (match.group(1), match.group(2)) if match else ("?", None)


def sum_tag(letter, layer):
    if letter in "be":
        return METAL_SUMS.get(layer)
    if letter in "df":
        return VIA_SUMS.get(layer)
    return None


# A gate is named by its instance, pin and master, and its net by the top's
# name wherever the net leaves the partition through a pin.
def locate(point, top, partition, partition_name, pins):
    found = list(top.find(point))
    if not found:
        return f"({point.x:.2f}, {point.y:.2f})", None
    name = found[0]
    master, placement, _ = top.components[name]
    local = placement.inverted() * point
    if master != partition_name:
        pin = pins.pin(master, local)
        gate = f"{plain(name)} {pin or '?'} ({master})"
        return gate, (plain(top.pins[(name, pin)]) if (name, pin) in top.pins else None)

    inner = list(partition.find(local))
    if not inner:
        return f"{name}/({local.x:.2f}, {local.y:.2f})", None
    inner_name = inner[0]
    inner_master, inner_placement, _ = partition.components[inner_name]
    pin = pins.pin(inner_master, inner_placement.inverted() * local)
    gate = f"{name}/{plain(inner_name)} {pin or '?'} ({inner_master})"
    net = partition.pins.get((inner_name, pin))
    if net is None:
        return gate, None
    port = partition.ports.get(net)
    if port is not None and (name, port) in top.pins:
        return gate, plain(top.pins[(name, port)])
    return gate, f"{name}/{plain(net)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--listed", type=int, default=40)
    parser.add_argument("--gates-out", help="every gate of a net at --gates-at or over, one a line")
    parser.add_argument("--gates-at", type=float, default=185.0)
    arguments = parser.parse_args()

    lines = [f"antenna check of {arguments.gds}, stricter deck"]
    try:
        lines += summarize(arguments)
        verdict = 0
    except Failure as error:
        lines.append(f"FAIL  antenna: {error}")
        verdict = 1
    if not lines[-1].startswith("PASS"):
        verdict = 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


def summarize(arguments):
    lines = []
    try:
        with open(arguments.log, errors="replace") as channel:
            log_text = channel.read()
    except OSError as error:
        raise Failure(f"run log does not load: {error}")
    limits, rule_files = rule_values(log_text)
    wall, memory = run_figures(log_text)
    lines.append(f"rule values: {', '.join(rule_files)}")
    lines.append("limits: " + ", ".join(f"Ant.{letter} {limits[letter]:g}" for letter in RATIO_RULES))
    lines.append(f"run: {wall} wall clock, {memory} peak")

    if not os.path.isfile(arguments.report):
        raise Failure(f"no report {arguments.report}")
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(arguments.report)
    except Exception as error:
        raise Failure(f"report {arguments.report} does not load: {error}")
    categories = {category.rdb_id(): category for category in database.each_category()}
    if not categories:
        raise Failure(f"report {arguments.report} has no categories")
    names = {category.name() for category in categories.values()}
    absent = [f"Ant.b_{layer}" for layer in METAL_SUMS if f"Ant.b_{layer}" not in names]
    if absent:
        raise Failure(f"report lacks {', '.join(absent)}, so the run did not finish")

    # Each category's limit as the deck wrote it must be the one read here.
    faults = []
    for category in categories.values():
        letter, _ = rule_of(category.name())
        stated = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?$", category.description)
        if letter in limits and stated and float(stated.group(1)) != limits[letter]:
            faults.append(f"{category.name()} states {stated.group(1)}, the rule values {limits[letter]:g}")

    # MARKERS TO INSTANCES
    sizes = macro_sizes(arguments.lef)
    top = Design(arguments.top_def, sizes)
    partition = Design(arguments.partition_def, sizes)
    pins = CellPins(arguments.cell_gds)
    memo = {}
    counts = defaultdict(int)
    worst = {}
    nets = {}
    near = {}
    others = []
    for item in database.each_item():
        category = categories[item.category_id()].name()
        letter, layer = rule_of(category)
        tag = sum_tag(letter, layer)
        polygons = []
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                polygons.append(value.polygon())
            elif value.is_box():
                polygons.append(db.DPolygon(value.box()))
            elif value.is_float() and value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
        ratio = values.get(tag) if tag else None
        if tag and ratio is None:
            faults.append(f"{category} marker without {tag}")
        if category == FLOOR and not {"sum_m1_tm2", "sum_v1_tv2"} <= set(values):
            faults.append(f"{FLOOR} marker without its ratios")
            continue
        for trans in paths_to_top(database, item.cell_id(), memo):
            for polygon in polygons or [None]:
                counts[category] += 1
                gate, net = (locate(trans * inside_point(polygon), top, partition, arguments.partition, pins)
                             if polygon is not None else ("no location", None))

                # A gate listed for its via ratio says nothing of the worst
                # metal ratio, and the other way round.
                if category == FLOOR:
                    for kind, letter, total in (("metal", "b", values["sum_m1_tm2"]), ("via", "d", values["sum_v1_tv2"])):
                        if total >= limits[letter] / 2 and total > worst.get(kind, (0,))[0]:
                            worst[kind] = (total, net or gate)
                    entry = near.setdefault(net or gate, {"metal": 0.0, "via": 0.0, "gates": set(), "known": bool(net)})
                    entry["metal"] = max(entry["metal"], values["sum_m1_tm2"])
                    entry["via"] = max(entry["via"], values["sum_v1_tv2"])
                    entry["gates"].add(gate)
                    continue

                if ratio is not None:
                    kind = "metal" if letter in "be" else "via"
                    if ratio > worst.get(kind, (0,))[0]:
                        worst[kind] = (ratio, net or gate)
                    if ratio < limits[letter]:
                        faults.append(f"{category} marker at ratio {ratio:.1f}, under its limit")
                if letter in "be" and ratio is not None:
                    entry = nets.setdefault(net or gate, {"ratio": 0.0, "lowest": None, "gates": set(), "known": bool(net)})
                    entry["ratio"] = max(entry["ratio"], ratio)
                    rank = list(METAL_SUMS).index(layer)
                    if entry["lowest"] is None or rank < entry["lowest"]:
                        entry["lowest"] = rank
                    entry["gates"].add(gate)
                else:
                    others.append(f"{category} at {gate}" + (f", net {net}" if net else "")
                                  + (f", ratio {ratio:.1f}" if ratio is not None else ""))

    # SUMMARY
    lines.append("")
    lines.append(f"{'category':<18} {'markers':>8}")
    layers = list(METAL_SUMS) + list(VIA_SUMS)
    judged = sorted(names - {FLOOR}, key=lambda name: (rule_of(name)[0] or "", layers.index(rule_of(name)[1])
                                                       if rule_of(name)[1] in layers else -1))
    for name in judged:
        lines.append(f"{name:<18} {counts.get(name, 0):>8}")
    total = sum(counts.get(name, 0) for name in judged)

    lines.append("")
    if FLOOR not in names:
        lines.append(f"worst cumulative ratios: not reported, since the report has no {FLOOR} output")
    for kind, letter in (("metal", "b"), ("via", "d")):
        if kind in worst:
            ratio, where = worst[kind]
            lines.append(f"worst cumulative {kind} ratio: {ratio:.1f} against {limits[letter]:g}, {where}")
        elif FLOOR in names:
            lines.append(f"worst cumulative {kind} ratio: under {limits[letter] / 2:g}, half the limit")
    if arguments.gates_out:
        with open(arguments.gates_out, "w") as channel:
            for net, entry in sorted(near.items(), key=lambda pair: -pair[1]["metal"]):
                if entry["metal"] >= arguments.gates_at:
                    for gate in sorted(entry["gates"]):
                        channel.write(f"{entry['metal']:.1f}\t{net if entry['known'] else '?'}\t{gate}\n")
    if near:
        ordered = sorted(near.items(), key=lambda pair: -max(pair[1]["metal"] / limits["b"],
                                                             pair[1]["via"] / limits["d"]))
        lines.append("")
        lines.append(f"nets at half of the Ant.b or Ant.d limit or more: {len(near)}, closest first")
        lines.append(f"{'metal':>8} {'via':>7}  net, gates")
        for net, entry in ordered[:10]:
            gates = sorted(entry["gates"])
            shown = ", ".join(gates[:2]) + (f" and {len(gates) - 2} more" if len(gates) > 2 else "")
            lines.append(f"{entry['metal']:>8.1f} {entry['via']:>7.1f}  {net if entry['known'] else '?'}: {shown}")

    if nets:
        lines.append("")
        lines.append(f"nets over the Ant.b limit: {len(nets)}")
        lines.append(f"{'ratio':>8}  {'from':<9}  net, gates")
        ordered = sorted(nets.items(), key=lambda pair: -pair[1]["ratio"])
        for net, entry in ordered[:arguments.listed]:
            gates = sorted(entry["gates"])
            shown = ", ".join(gates[:3]) + (f" and {len(gates) - 3} more" if len(gates) > 3 else "")
            lines.append(f"{entry['ratio']:>8.1f}  {list(METAL_SUMS)[entry['lowest']]:<9}  "
                         f"{net if entry['known'] else '?'}: {shown}")
        if len(ordered) > arguments.listed:
            lines.append(f"and {len(ordered) - arguments.listed} more nets")
    if others:
        lines.append("")
        lines.extend(others[:arguments.listed])
        if len(others) > arguments.listed:
            lines.append(f"and {len(others) - arguments.listed} more markers")
    lines.append("")
    for fault in faults[:10]:
        lines.append(f"FAIL  {fault}")
    if total or faults:
        failing = sum(1 for name in judged if counts.get(name))
        lines.append(f"FAIL  antenna: {total} markers in {failing} of {len(judged)} categories")
    else:
        lines.append(f"PASS  antenna: no marker in {len(judged)} categories")
    return lines


if __name__ == "__main__":
    sys.exit(main())
