#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : layout picture of a merged GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Layer set
# ----------------------------------------------------------------------------

# ASAP7 layers, drawn in this order. M1 holds the cells' own shapes and the
# rails, so it is left out, and M2 is dimmed because its rails cover every
# row.
LAYERS = [
    # name       layer       color      pattern
    ("cells",   (100, 0),   "#282828", 0),
    ("M2",      (20, 0),    "#803030", 0),
    ("M3",      (30, 0),    "#2fa84f", 0),
    ("M4",      (40, 0),    "#d8c020", 0),
    ("M5",      (50, 0),    "#c040c0", 0),
    ("M6",      (60, 0),    "#30c0d0", 0),
    ("M7",      (70, 0),    "#f08030", 0),
    ("macros",  (1000, 0),  "#ffffff", 9),
    ("die",     (235, 0),   "#ffffff", 1),
]

# The power straps are 0.12 um wide on M5 and wider above, while signal
# wires stay below 0.1 um. Only the narrower shapes of these layers that
# touch no strap (which leaves out the via pads of the grid) are drawn,
# from a copy on a picture-only datatype, because the grid would hide
# every wire under it. M8 and M9 carry the grid alone.
STRAP_WIDTH_UM = 0.1
SIGNAL_ONLY = {"M5", "M6", "M7"}
SIGNAL_DATATYPE = 1000

MACRO_LAYER = (1000, 0)
MACRO_RE = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", re.M | re.S)
SIZE_RE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in MACRO_RE.findall(text):
            size = SIZE_RE.search(body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2000, help="pixels")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros without GDS")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        print("gds_picture: expected one top cell, found " + " ".join(cell.name for cell in tops),
              file=sys.stderr)
        return 1
    top = tops[0]

    # Macro outlines
    # The kit's fakeram macros have no GDS, so their cells arrive empty.
    # Each is given its LEF outline on a picture-only layer.
    sizes = macro_sizes(args.lef)
    marker = layout.layer(*MACRO_LAYER)
    missing = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if not cell.bbox().empty():
            continue
        if cell.name not in sizes:
            missing.append(cell.name)
            continue
        width, height = sizes[cell.name]
        cell.shapes(marker).insert(db.DBox(0, 0, width, height))
    if missing:
        print("gds_picture: no LEF outline for the empty cells " + " ".join(sorted(missing)),
              file=sys.stderr)
        return 1

    # Signal wires of the grid layers
    strap = round(STRAP_WIDTH_UM / layout.dbu)
    for name, (number, datatype), _, _ in LAYERS:
        if name not in SIGNAL_ONLY:
            continue
        shapes = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
        shapes.merged_semantics = False
        straps = shapes.with_bbox_min(strap, None, False)
        signals = shapes.with_bbox_min(0, strap, False).not_interacting(straps)
        top.shapes(layout.layer(number, SIGNAL_DATATYPE)).insert(signals)

    # Layer list
    view.clear_layers()
    for name, (number, datatype), color, pattern in LAYERS:
        if name in SIGNAL_ONLY:
            datatype = SIGNAL_DATATYPE
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = "%d/%d@%d" % (number, datatype, index + 1)
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Image
    box = top.dbbox().enlarged(2.0, 2.0)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)
    print("gds_picture: %s, %d x %d pixels, %.3f um a pixel" %
          (args.png, args.width, height, box.width() / args.width))
    return 0


if __name__ == "__main__":
    sys.exit(main())
