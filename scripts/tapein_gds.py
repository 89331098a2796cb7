import re
import sys
from collections import Counter

import klayout.db as db

# Run as: klayout -zz -r tapein_gds.py -rd top_gds=FILE -rd partition_gds=FILE -rd partition=NAME
#   -rd srams="NAME ..." -rd partitions=N -rd sram_count=N -rd partition_srams=N -rd report=FILE
failures = []
lines = []


def note(text):
    lines.append(text)
    print(text)


# The merge copies each drawn cell into the layout that places it, and a
# copy whose name is taken gets a suffix ($1, and $1$2 for a copy of a copy),
# so cells are known by the name before it.
def base_name(cell):
    return re.sub(r"(\$\d+)+$", "", cell.name)


def placements(layout, top):
    counts = {top.cell_index(): 1}
    inside = set(top.called_cells()) | {top.cell_index()}
    for index in layout.each_cell_top_down():
        if index not in inside or index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    by_name = {}
    for index, count in counts.items():
        name = base_name(layout.cell(index))
        by_name[name] = by_name.get(name, 0) + count
    return counts, by_name


def shape_signature(layout, cell):
    signature = {}
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            signature[(info.layer, info.datatype)] = size
    return tuple(sorted(signature.items()))


def load(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        failures.append(f"{path} does not load: {error}")
        return None, None
    top = layout.cell(name)
    if top is None or top not in layout.top_cells():
        failures.append(f"{path} has no top cell {name}")
        return layout, None
    return layout, top


# A cell that nothing places is a second top cell, which a chip's GDS merge
# would take as a design of its own.
def describe(path, layout, top):
    box = top.dbbox()
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    note(f"{path}: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
         f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
         f"{len(others)} other top cells")
    if others:
        failures.append(f"{path}: {len(others) + 1} top cells, {top.name} alone wanted "
                        f"(also {', '.join(sorted(others)[:5])}{', ...' if len(others) > 5 else ''})")


sram_names = srams.split()
top_layout, top_cell = load(top_gds, top)
part_layout, part_cell = load(partition_gds, partition)

# PARTITION
if part_cell is not None:
    describe(partition_gds, part_layout, part_cell)
    _, by_name = placements(part_layout, part_cell)
    own_srams = sum(by_name.get(name, 0) for name in sram_names)
    for name in sram_names:
        if by_name.get(name):
            note(f"  {name}: {by_name[name]} placed")
    note(f"  SRAMs: {own_srams} placed, {partition_srams} wanted")
    if own_srams < int(partition_srams):
        failures.append(f"{partition_gds}: {own_srams} SRAMs placed, {partition_srams} wanted")

# TOP
if top_cell is not None:
    describe(top_gds, top_layout, top_cell)
    counts, by_name = placements(top_layout, top_cell)
    found = by_name.get(partition, 0)
    note(f"  {partition}: {found} placed, {partitions} wanted")
    if found < int(partitions):
        failures.append(f"{top_gds}: {found} {partition} placed, {partitions} wanted")
    total = 0
    for name in sram_names:
        total += by_name.get(name, 0)
        note(f"  {name}: {by_name.get(name, 0)} placed")
    note(f"  SRAMs: {total} placed in all, {sram_count} wanted")
    if total < int(sram_count):
        failures.append(f"{top_gds}: {total} SRAMs placed, {sram_count} wanted")

    # An abstract left in place of a drawn cell has no shapes below it.
    for index in counts:
        cell = top_layout.cell(index)
        if base_name(cell) in [partition] + sram_names and cell.bbox().empty():
            failures.append(f"{top_gds}: cell {cell.name} is empty")

    # Each merged partition cell must hold the partition's own layout, cell by
    # cell and layer by layer.
    merged = [top_layout.cell(index) for index in counts if base_name(top_layout.cell(index)) == partition]
    if part_cell is not None:
        reference = Counter()
        for index in [part_cell.cell_index()] + list(part_cell.called_cells()):
            cell = part_layout.cell(index)
            reference[(base_name(cell), shape_signature(part_layout, cell))] += 1
        for copy in merged:
            found = Counter()
            for index in [copy.cell_index()] + list(copy.called_cells()):
                cell = top_layout.cell(index)
                found[(base_name(cell), shape_signature(top_layout, cell))] += 1
            differ = sum(((reference - found) + (found - reference)).values())
            same_box = copy.dbbox() == part_cell.dbbox()
            note(f"  {copy.name} against {partition_gds}: {len(reference)} cells compared, {differ} differ, "
                 f"bounding box {'the same' if same_box else 'differs'}")
            if differ or not same_box:
                failures.append(f"{top_gds}: {copy.name} is not the layout of {partition_gds}")

for text in failures:
    note(f"FAIL  {text}")
note("PASS  GDS contents" if not failures else f"FAIL  GDS contents: {len(failures)} faults")

with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
