#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from drc_windows import read_sizes
from eco_windows import Layout, read_tech, shape_box

# STYLE
BACKGROUND = "#ffffff"
CELL = ("#eeeeee", "#c8c8c8")
ECO_CELL = ("#d62728", "#7f0000")
METALS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd"}
VIA = "#000000"
MARGIN_UM = 3.0
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def colour(text):
    return int(text[1:], 16)


def main():
    parser = argparse.ArgumentParser(description="Draw the wires that an ECO added, over the cells around them.")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="pattern of the ECO's cells, such as ^spare_x6y2_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    widths, vias = read_tech(args.lef)
    eco = Layout(args.def_file, sizes, widths, vias)
    start = Layout(args.start, sizes, widths, vias)

    # NEW WIRING
    added = []
    for name, (_, shapes) in eco.nets.items():
        for shape in shapes - start.nets.get(name, (None, Counter()))[1]:
            left, bottom, right, top = (value / eco.units for value in shape_box(shape, eco.widths, eco.vias))
            layer = shape[1] if shape[0] != "via" else "via"
            added.append((layer, db.DBox(left, bottom, right, top)))
    if not added:
        sys.exit(f"eco_picture: no wiring of {args.def_file} is new against {args.start}")
    region = db.DBox()
    for _, box in added:
        region += box
    region = region.enlarged(MARGIN_UM, MARGIN_UM)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    styles = []

    def layer(fill, line):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, line))
        return index

    cell_layer, eco_layer = layer(*CELL), layer(*ECO_CELL)
    eco_cells = re.compile(args.cells)
    for name, box in eco.instance_boxes.items():
        shape = db.DBox(*box)
        if NOT_LOGIC.match(name) or not shape.overlaps(region):
            continue
        top.shapes(eco_layer if eco_cells.search(name) else cell_layer).insert(shape)
    wire_layers = {metal: layer(fill, fill) for metal, fill in METALS.items()}
    via_layer = layer(VIA, VIA)
    for name, box in added:
        top.shapes(wire_layers.get(name, via_layer)).insert(box)

    # RENDER
    view = lay.LayoutView()
    for key, value in (("background-color", BACKGROUND), ("grid-visible", "false"), ("drawing-workers", "1")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color, node.frame_color, node.dither_pattern = colour(fill), colour(line), 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(round(args.pixels * region.height() / region.width()))
    view.save_image_with_options(str(args.out), args.pixels, height, 0, 2, 0, region, False)
    print(f"eco_picture: {args.out}, {len(added)} new shapes in {region.width():.1f} x {region.height():.1f} um "
          f"from ({region.left:.1f}, {region.bottom:.1f})")


if __name__ == "__main__":
    sys.exit(main())
