#!/usr/bin/env python3

import argparse
import sys
import time
from collections import defaultdict

from layout_picture import ADDED, attribute, read_layout

# UNITS
# Matched in this order, so the AXI engine and the crossing buffers are taken before the rest of the bridge.
UNITS = [
    ("input", "u_input.", "input stage"),
    ("tag", "u_tag.", "tag unit"),
    ("lane0", "g_lane[0].u_lane.", "lane 0"),
    ("lane1", "g_lane[1].u_lane.", "lane 1"),
    ("lane2", "g_lane[2].u_lane.", "lane 2"),
    ("lane3", "g_lane[3].u_lane.", "lane 3"),
    ("result", "u_result.", "result stage"),
    ("fill_evict", "u_fill_evict.", "fill and evict"),
    ("axi", "u_bridge.u_axi_master.", "AXI engine"),
    ("fill_buffer", "u_bridge.u_fill_fifo.", "fill buffer"),
    ("evict_buffer", "u_bridge.u_evict_fifo.", "evict buffer"),
    ("bridge", "u_bridge.", "rest of the bridge"),
]
OTHER = [
    ("glue", "resets and top level"),
    ("unassigned", "repair, no unit"),
    ("clock", "clock tree"),
    ("tap", "taps and end caps"),
    ("decap", "decap"),
    ("fill", "fill"),
    ("macro", "register files"),
]
LOGIC = [key for key, _, _ in UNITS] + ["glue", "unassigned"]
ROW_HALO_UM = 1.08  # rows stop this far from every macro edge


# Cells that repair added carry no unit in their name. They are counted apart, not given the unit of their
# neighbours as in the picture, because they follow the paths rather than a unit.
def group_of(name, master_name, master, groups):
    if master["class"] == "BLOCK":
        return "macro"
    if master_name.startswith("DECAP"):
        return "decap"
    if master["class"] == "SPACER":
        return "fill"
    if master["class"] in ("WELLTAP", "ENDCAP"):
        return "tap"
    group = groups.get(name, "glue")
    if group not in ("clock", "tap") and ADDED.match(name):
        return "unassigned"
    return group


def row_area(rows, height, low, high):
    return sum(length * max(0, min(y + height, high) - max(y, low)) for _, y, length in rows)


def main():
    parser = argparse.ArgumentParser(description="Sum the cell area of a placed or routed DEF by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    band = parser.add_mutually_exclusive_group()
    band.add_argument("--band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                      help="also give the area of each unit between these heights, in um")
    band.add_argument("--below-macros", action="store_true",
                      help="take the band from the core's bottom to the rows' halo under the lowest macro")
    args = parser.parse_args()
    start = time.monotonic()

    masters, design = read_layout(args.def_file, args.lef, "unit_area")
    groups, origin, rounds = attribute(design, masters, UNITS)

    # BAND
    dbu = design["units"]
    heights = sorted({y for _, y, _ in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    low = high = None
    if args.band:
        low, high = (round(value * dbu) for value in args.band)
    elif args.below_macros:
        bottoms = [y for _, master, _, y, _ in design["components"] if masters[master]["class"] == "BLOCK"]
        if not bottoms:
            sys.exit(f"unit_area: no macro in {args.def_file} to take the band from")
        low, high = heights[0], min(bottoms) - round(ROW_HALO_UM * dbu)

    # AREA BY GROUP
    cells = defaultdict(int)
    area = defaultdict(float)
    inside = defaultdict(float)
    for name, master_name, _, y, orient in design["components"]:
        master = masters[master_name]
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = group_of(name, master_name, master, groups)
        cells[group] += 1
        area[group] += width * height
        if low is not None:
            top = y + round(height * dbu)
            overlap = max(0, min(top, high) - max(y, low)) / (top - y)
            inside[group] += width * height * overlap

    # REPORT
    named = sum(1 for name in groups if origin[name] == "name")
    unreached = sum(1 for name in groups if origin[name] == "none")
    print(f"unit_area: {args.def_file}, {len(design['components'])} components, {named} placed by name, "
          f"{rounds} rounds, {unreached} cells reached by no net, {time.monotonic() - start:.1f} s")
    if low is not None:
        rows = row_area(design["rows"], row_height, low, high) / dbu ** 2
        print(f"band: y {low / dbu:.3f} to {high / dbu:.3f} um, {rows:.1f} um2 of rows")

    logic = sum(area[key] for key in LOGIC)
    header = f"{'group':22} {'cells':>7} {'area um2':>9} {'of logic':>8}"
    if low is not None:
        header += f" {'in band':>8} {'of unit':>7}"
    print(header)

    def line(label, key_list, share=True):
        total = sum(area[key] for key in key_list)
        text = f"{label:22} {sum(cells[key] for key in key_list):7} {total:9.1f}"
        text += f" {100 * total / logic:7.1f}%" if share else f" {'':8}"
        if low is not None:
            band_area = sum(inside[key] for key in key_list)
            text += f" {band_area:8.1f} {100 * band_area / total if total else 0:6.1f}%"
        print(text)

    for key, _, label in UNITS:
        line(label, [key])
    for key, label in OTHER[:2]:
        line(label, [key])
    line("logic", LOGIC)
    for key, label in OTHER[2:]:
        line(label, [key], share=False)
    line("all but decap and fill", LOGIC + ["clock", "tap", "macro"], share=False)


if __name__ == "__main__":
    main()
