#!/usr/bin/env python3
"""Draws a README picture of a final GDS: partitions, SRAMs, cells and signal wires."""

import argparse
import pathlib
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

# GDS LAYERS
BOUNDARY = (189, 4)

# Wires wider than the limit (um) are supply straps, which the picture leaves
# out.
WIRE_LAYERS = {"Metal2": ((10, 0), 0.4), "Metal3": ((30, 0), 0.4), "Metal4": ((50, 0), 0.4),
               "Metal5": ((67, 0), 0.4), "TopMetal1": ((126, 0), 1.8)}

# CELL NAMES
FILLER = re.compile(r"^sg13g2_(fill|decap)")
STANDARD_CELL = re.compile(r"^sg13g2_")
SRAM = re.compile(r"^RM_IHPSG13_\w*?(\d+x\d+)")
ORIENTATION = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]

# STYLE
# Each entry is (fill, frame, dither pattern, line width), in drawing order
# with the last on top. Cells cover the wires, so wires show only where no
# logic is placed (channels, SRAM pin sides). A line width of 0 keeps the
# viewer from marking each text's origin with a dot.
STYLE = {
    "die": (0xffffff, 0x303030, 1, 1),
    "Metal2": (0x97b9e0, 0x97b9e0, 0, 1),
    "Metal3": (0xdda0a0, 0xdda0a0, 0, 1),
    "Metal4": (0x9dcf9d, 0x9dcf9d, 0, 1),
    "Metal5": (0xc2addf, 0xc2addf, 0, 1),
    "TopMetal1": (0xcbbd7a, 0xcbbd7a, 0, 1),
    "block_cells": (0xdcdcdc, 0xdcdcdc, 0, 1),
    "cells": (0xf0cc98, 0xf0cc98, 0, 1),
    "srams": (0x3a6ea5, 0x1c3f66, 0, 1),
    "blocks": (0xffffff, 0xb0202a, 1, 3),
    "labels": (0x000000, 0x101010, 1, 0),
    "sram_labels": (0xffffff, 0xffffff, 1, 0),
    "block_labels": (0xb0202a, 0xb0202a, 1, 0),
}

# Advance of one character of the stick font, relative to the text size
CHARACTER_WIDTH = 0.85


def instance_name(instance):
    name = instance.property(1)
    return str(name) if name is not None else instance.cell.name


def short_name(name):
    parts = name.split(".")
    while len(parts) > 1 and parts[-1] == "u_sram":
        parts.pop()
    return ".".join(parts)


def find_top(layout, gds_path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit("layout_picture: no cell %s in %s" % (name, gds_path))
        return cell
    cell = layout.cell(pathlib.Path(gds_path).name.split(".")[0])
    if cell is not None:
        return cell
    return max(layout.top_cells(), key=lambda top: top.bbox().area())


def cell_boxes(cell):
    region = db.Region()
    for instance in cell.each_inst():
        name = instance.cell.name
        if STANDARD_CELL.match(name) and not FILLER.match(name):
            region.insert(instance.bbox())
    return region


def sram_placements(cell, transformation=db.ICplxTrans()):
    for instance in cell.each_inst():
        match = SRAM.match(instance.cell.name)
        if match:
            yield instance.bbox().transformed(transformation), short_name(instance_name(instance)), match.group(1)


def is_block(cell):
    if STANDARD_CELL.match(cell.name) or SRAM.match(cell.name):
        return False
    return any(STANDARD_CELL.match(instance.cell.name) for instance in cell.each_inst())


def gaps(intervals):
    merged = []
    for low, high in sorted(set(intervals)):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [(high, low) for (_, high), (low, _) in zip(merged, merged[1:])]


def open_area(box, obstacles):
    """Largest side of the box that the obstacles leave free."""
    extent = db.Box()
    for obstacle in obstacles:
        if obstacle.overlaps(box):
            extent += obstacle & box
    if extent.empty():
        return box
    sides = [db.Box(box.left, box.bottom, box.right, extent.bottom),
             db.Box(box.left, extent.top, box.right, box.top),
             db.Box(box.left, box.bottom, extent.left, box.top),
             db.Box(extent.right, box.bottom, box.right, box.top)]
    return max(sides, key=lambda side: side.area() if side.width() > 0 and side.height() > 0 else 0)


def add_text_chunks(png_path, entries):
    data = pathlib.Path(png_path).read_bytes()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    chunks = b""
    for keyword, text in entries:
        body = b"tEXt" + keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    pathlib.Path(png_path).write_bytes(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--top", help="cell to draw (default: the GDS file's name)")
    parser.add_argument("--size", type=int, default=1400, help="long side in pixels")
    args = parser.parse_args()

    # READ
    source = db.Layout()
    source.read(args.gds)
    top = find_top(source, args.gds, args.top)
    dbu = source.dbu
    die = top.bbox()
    for shape in top.shapes(source.layer(*BOUNDARY)).each():
        die = shape.bbox()

    # PLACEMENTS
    blocks = []
    block_cells = db.Region()
    block_srams = []
    for instance in top.each_inst():
        if not is_block(instance.cell):
            continue
        transformation = instance.cplx_trans
        blocks.append((instance.bbox(), instance_name(instance), ORIENTATION[instance.trans.rot]))
        block_cells += cell_boxes(instance.cell).transformed(transformation)
        block_srams += list(sram_placements(instance.cell, transformation))
    srams = list(sram_placements(top))
    cells = cell_boxes(top)
    if not srams and not block_srams and cells.is_empty():
        raise SystemExit("layout_picture: %s holds no cells or SRAMs under %s" % (args.gds, top.name))

    # SCALE
    # Margins, title and legend are in pixels, and the die takes the rest.
    margin, title_band, legend_band = 12, 34, 40
    bands = 2 * margin + title_band + legend_band
    scale = max(die.width() / (args.size - 2 * margin), die.height() / (args.size - bands))
    width = round(die.width() / scale) + 2 * margin
    height = round(die.height() / scale) + bands
    left = die.left - int(margin * scale)
    bottom = die.bottom - int((margin + legend_band) * scale)
    frame = db.Box(left, bottom, left + int(width * scale), bottom + int(height * scale))

    # PICTURE LAYOUT
    picture = db.Layout()
    picture.dbu = dbu
    sheet = picture.create_cell(top.name)
    layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(STYLE)}

    def shapes(name):
        return sheet.shapes(layers[name])

    def label(name, text, point, pixels, rotation=0, halign=db.HAlign.HAlignCenter):
        item = db.Text(text, db.Trans(rotation, False, point.x, point.y))
        item.size = int(pixels * scale)
        item.font = 2
        item.halign = halign
        item.valign = db.VAlign.VAlignCenter
        shapes(name).insert(item)

    def fits(text, box, pixels):
        return len(text) * CHARACTER_WIDTH * pixels * scale < box.width() - 8 * scale and pixels * scale < box.height()

    shapes("die").insert(die)
    shapes("block_cells").insert(block_cells.merged())
    shapes("cells").insert(cells.merged())
    for name, (layer, limit) in WIRE_LAYERS.items():
        wires = shapes(name)
        for shape in top.shapes(source.layer(*layer)).each():
            box = shape.bbox()
            wire_width = shape.path_width if shape.is_path() else min(box.width(), box.height())
            if wire_width * dbu <= limit:
                wires.insert(shape)

    # SRAMS AND PARTITIONS
    # Partition SRAMs drop their parent's name, and then their size, when the
    # label would not fit.
    pixels = 13 if blocks else 16
    for box, name, words in srams + block_srams:
        shapes("srams").insert(box)
        leaf = name.split(".")[-1]
        for text in ("%s  %s" % (name, words), "%s  %s" % (leaf, words), leaf):
            if fits(text, box, pixels):
                label("sram_labels", text, box.center(), pixels)
                break

    sram_boxes = [box for box, _, _ in srams + block_srams]
    for box, name, orientation in blocks:
        shapes("blocks").insert(box)
        label("block_labels", "%s (%s)" % (name, orientation), open_area(box, sram_boxes).center(), 26)

    # The strip and the channel are the spans that the partitions leave
    # between their rows and columns.
    for _, top_edge in gaps([(box.bottom, box.top) for box, _, _ in blocks]):
        label("labels", "central strip", db.Point(die.center().x, top_edge - int(16 * scale)), 18)
    upper_row = max((box for box, _, _ in blocks), key=lambda box: box.top, default=None)
    for left, right in gaps([(box.left, box.right) for box, _, _ in blocks]):
        channel_pixels = min(14, (right - left) / scale - 4)
        label("labels", "channel", db.Point((left + right) // 2, upper_row.center().y), channel_pixels, rotation=1)

    # LEGEND
    # The wire layers share one swatch, a stripe of each.
    entries = [(["srams"], "SRAM"), (["cells"], "top cells" if blocks else "standard cells")]
    if blocks:
        entries += [(["block_cells"], "partition cells"), (["blocks"], "partition")]
    wire_names = [name for name in WIRE_LAYERS if not shapes(name).is_empty()]
    if wire_names:
        span = "%s-%s" % (wire_names[0], wire_names[-1])
        entries.append((wire_names, "top wires (%s)" % span if blocks else "%s wires" % span))
    x = die.left
    y = die.bottom - int(legend_band * scale / 2)
    swatch = int(16 * scale)
    for names, text in entries:
        stripe = swatch // len(names)
        for number, name in enumerate(names):
            start = x + number * stripe
            shapes(name).insert(db.Box(start, y - swatch // 2, start + stripe, y + swatch // 2))
        label("labels", text, db.Point(x + swatch + int(6 * scale), y), 15, halign=db.HAlign.HAlignLeft)
        x += swatch + int((36 + CHARACTER_WIDTH * 15 * len(text)) * scale)
    dimensions = "%s x %s um" % ("{:,.0f}".format(die.width() * dbu), "{:,.0f}".format(die.height() * dbu))
    title = db.Point(die.left, die.top + int((title_band / 2 + 4) * scale))
    label("labels", "%s  %s" % (top.name, dimensions), title, 18, halign=db.HAlign.HAlignLeft)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "auto")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (fill, outline, dither, line) in STYLE.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0" % picture.get_info(layers[name]).layer
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.save_image_with_options(args.png, width, height, 0, 1, 0, frame.to_dtype(dbu), False)
    add_text_chunks(args.png, [("Software", "scripts/layout_picture.py"),
                               ("Description", "%s layout drawn from %s" % (top.name, args.gds))])
    print("layout_picture: %s, %d x %d px, %d SRAMs, %d partitions" %
          (args.png, width, height, len(srams) + len(block_srams), len(blocks)))


if __name__ == "__main__":
    main()
