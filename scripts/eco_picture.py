#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_picture import add_text_chunks  # noqa: E402

# GDS LAYERS
WIRES = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
CUTS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
CHANGED_COLOURS = {"Metal1": 0x202020, "Metal2": 0x1f5fbf, "Metal3": 0xc0282a, "Metal4": 0x1e8c2e,
                   "Metal5": 0x7a3fbf}

FILLER = re.compile(r"^sg13g2_(fill|decap)")
STANDARD_CELL = re.compile(r"^sg13g2_")
SPARE = re.compile(r"^spare_(\d+)_")


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(pathlib.Path(path).name.split(".")[0]) or layout.top_cells()[0]
    return layout, top


def region(layout, top, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec_touching(index, window))
    shapes.merge()
    return shapes & db.Region(window)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the release the change starts from")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area to draw, in um")
    parser.add_argument("--taken", nargs="*", default=[], help="spare cells taken by the change")
    parser.add_argument("--size", type=int, default=1400, help="long side in pixels")
    args = parser.parse_args()

    # READ
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    dbu = after.dbu
    window = db.DBox(*args.window).to_itype(dbu)

    # CHANGED SHAPES
    # A layer's change is what either layout draws and the other does not.
    changed = {}
    for name, layer in {**WIRES, **CUTS}.items():
        difference = region(before, before_top, layer, window) ^ region(after, after_top, layer, window)
        changed[name] = difference
    counts = {name: shapes.count() for name, shapes in changed.items()}

    # CELLS AND SPARES
    cells = db.Region()
    spares = db.Region()
    taken = db.Region()
    groups = {}
    for instance in after_top.each_inst():
        name = instance.property(1)
        name = str(name) if name is not None else ""
        box = instance.bbox()
        if not box.overlaps(window) or not STANDARD_CELL.match(instance.cell.name) or FILLER.match(instance.cell.name):
            continue
        match = SPARE.match(name)
        if name in args.taken:
            taken.insert(box)
        elif match:
            spares.insert(box)
        else:
            cells.insert(box)
        if match:
            groups.setdefault(match.group(1), db.Box())
            groups[match.group(1)] += box

    # PICTURE LAYOUT
    picture = db.Layout()
    picture.dbu = dbu
    sheet = picture.create_cell(after_top.name)
    style = [("cells", 0xf2e3c9, 0xf2e3c9, 0, 1, cells),
             ("old_wires", 0xd6d6d6, 0xd6d6d6, 0, 1, region(after, after_top, WIRES["Metal3"], window)
              + region(after, after_top, WIRES["Metal2"], window) + region(after, after_top, WIRES["Metal4"], window)),
             ("spares", 0xffffff, 0x7f7f7f, 1, 1, spares),
             ("taken", 0xf5c242, 0x8a6400, 0, 1, taken)]
    for name in ("Metal2", "Metal3", "Metal4", "Metal5", "Metal1"):
        grown = changed[name].sized(int(0.25 / dbu))
        style.append(("changed_" + name, CHANGED_COLOURS[name], CHANGED_COLOURS[name], 0, 1, grown))
    labels = db.Region()
    layers = {}
    for number, (name, fill, frame, dither, width, shapes) in enumerate(style):
        layers[name] = picture.layer(number + 1, 0)
        sheet.shapes(layers[name]).insert(shapes)
    text_layer = picture.layer(len(style) + 1, 0)
    text_size = int(max(window.width(), window.height()) / 70)
    for group, box in groups.items():
        text = db.Text("spare_%s" % group, db.Trans(box.left, box.top + text_size // 3))
        text.size = text_size
        sheet.shapes(text_layer).insert(text)

    # RENDER
    scale = max(window.width(), window.height()) / args.size
    width = round(window.width() / scale)
    height = round(window.height() / scale)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, frame, dither, line, _ in style:
        properties = lay.LayerProperties()
        properties.source = "%d/0" % picture.get_info(layers[name]).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerProperties()
    properties.source = "%d/0" % picture.get_info(text_layer).layer
    properties.frame_color = 0x000000
    view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.save_image_with_options(args.png, width, height, 0, 1, 0, window.to_dtype(dbu), False)
    add_text_chunks(args.png, [("Software", "scripts/eco_picture.py"),
                               ("Description", "shapes of %s that differ from %s" % (args.after, args.before))])
    print("eco_picture: %s, %d x %d px; changed shapes %s" % (
        args.png, width, height, ", ".join("%s %d" % item for item in counts.items())))


if __name__ == "__main__":
    main()
