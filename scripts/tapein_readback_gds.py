import sys

import klayout.db as db

# Run as: klayout -zz -r tapein_readback_gds.py -rd gds=FILE -rd top=NAME -rd cells=FILE
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"FAIL  readback {gds}: does not load: {error}")
    sys.exit(1)

cell = layout.cell(top)
if cell is None:
    print(f"FAIL  readback {gds}: no cell {top}")
    sys.exit(1)

layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
box = cell.dbbox()
used = set(cell.called_cells())
with open(cells, "w") as channel:
    channel.write(f"{gds}: cells, the ones under {top} marked with *\n")
    for index in sorted(range(layout.cells()), key=lambda index: layout.cell(index).name):
        channel.write(f"{'*' if index in used else ' '} {layout.cell(index).name}\n")
    channel.write(f"layers (layer/datatype): {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}\n")

print(f"PASS  readback {gds}: {layout.cells()} cells ({len(used)} under {top}, {len(layout.top_cells())} top cells), "
      f"{len(layers)} layers, {top} from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"database unit {layout.dbu} um")
