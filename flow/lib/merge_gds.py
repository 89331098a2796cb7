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

# PLACEHOLDERS
# Only the empty cells that the DEF places are filled. An SRAM's GDS brings
# subcells whose names match cells already copied (RSC_IHPSG13_*), and filling
# those a second time would leave the first copies unplaced.
placeholders = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()}

filled = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in placeholders and cell.name not in filled:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

missing = sorted(name for name in placeholders if layout.cell(name).is_empty())
if missing:
    raise RuntimeError("merge_gds: no layout for %s" % ", ".join(missing[:10]))

# PRUNE
# The package must hold the design's hierarchy alone, so any cell left beside
# the top is dropped with the subcells that only it uses.
pruned = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in pruned:
    layout.prune_cell(layout.cell(name).cell_index(), -1)

tops = layout.top_cells()
if len(tops) != 1:
    names = ", ".join(cell.name for cell in tops[:10])
    raise RuntimeError("merge_gds: %d top cells (%s), only %s wanted" % (len(tops), names, top.name))

layout.write(out_gds)
print("merge_gds: %s with %d cells filled, %d unplaced top cells pruned, %d cells under %s"
      % (out_gds, len(filled), len(pruned), layout.cells(), top.name))
