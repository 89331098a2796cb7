# Streams a routed DEF to GDS with the platform's layer map, and fills each
# cell and SRAM from the kit's GDS. Run by KLayout in batch mode:
#   klayout -zz -r flow/lib/merge_gds.py -rd layout_def=... -rd lefs="..." -rd gds="..." -rd layer_map=... -rd out_gds=...
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Placeholders of cells and macros take the kit's drawn layout.
filled = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index() and cell.name not in filled:
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

# Only the cells that the DEF places must be drawn: the SRAM views hold empty
# bit-cell placeholders of their own.
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = [cell.name for cell in placed if cell.is_empty()]
if missing:
    raise RuntimeError("merge_gds: no layout for %s" % ", ".join(sorted(missing)[:10]))

layout.write(out_gds)
print("merge_gds: %s with %d cells filled" % (out_gds, len(filled)))
