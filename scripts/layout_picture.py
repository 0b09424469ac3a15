#!/usr/bin/env python3

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# GROUPS
# Instance prefixes are matched after unescaping, in this order, so the AXI master is taken before its bridge.
UNITS = [
    ("input", "u_input.", "#f28e2b", "input stage"),
    ("tag", "u_tag.", "#d62728", "tag unit"),
    ("lane0", "g_lane[0].u_lane.", "#08306b", "lane 0"),
    ("lane1", "g_lane[1].u_lane.", "#2171b5", "lane 1"),
    ("lane2", "g_lane[2].u_lane.", "#4ba3e3", "lane 2"),
    ("lane3", "g_lane[3].u_lane.", "#93cdf5", "lane 3"),
    ("result", "u_result.", "#8c4fb3", "result stage"),
    ("fill_evict", "u_fill_evict.", "#e5b50f", "fill and evict"),
    ("axi", "u_bridge.u_axi_master.", "#7a4a23", "AXI master"),
    ("bridge", "u_bridge.", "#4caf50", "fabric bridge"),
]
OTHER = [
    ("glue", "#6e6e6e", "glue"),
    ("clock", "#c4c4c4", "clock, taps"),
    ("tap", "#c4c4c4", ""),
]
PORTS = [                       # drawn in the colour of the unit they serve
    ("rast_", "input"),
    ("blend_", "result"),
    ("axi_", "axi"),
    ("", None),                 # clocks, resets and scan
]
SPARE = ("spare", "#e7298a", "spare cells")  # drawn only where a layout has them
SPARE_ISLAND = re.compile(r"^spare_x\d+y\d+_")
SPARE_MARK = "#7a0f4a"
PORT_OTHER = "#000000"
BACKGROUND = "#ffffff"
DIE_LINE = "#000000"
CORE_LINE = "#9a9a9a"
MACRO_FILL = "#ececec"
MACRO_LINE = "#303030"
MACRO_PINS = "#303030"
TEXT = "#202020"

# DRAWING SIZES IN MICRONS
MARGIN = 2.0
PORT_MARK = (0.4, 1.6)         # along the edge, and across it with half outside the die
ISLAND_MARK = 4.0
MACRO_PIN_DEPTH = 0.7
MACRO_PIN_JOIN = 0.5
LABEL_SIZE = 1.6
LEGEND_ROW = 3.6
OVERSAMPLING = 2

ADDED = re.compile(r"^(hold|rebuffer|fanout|load_slew|remap|input|output|port_buffer)\d+$")  # by the layout flow
ORIENTS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}


# LEF
def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pin = None
                masters[name] = {"size": (0.0, 0.0), "class": "CORE", "pins": {}, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[-1] if words[1] == "CORE" else words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "OBS":
                pin = "OBS"
            elif pin in masters[name]["pins"] and words[0] in ("DIRECTION", "USE"):
                masters[name]["pins"][pin][words[0].lower()] = words[1]
            elif pin in masters[name]["pins"] and words[0] == "RECT":
                masters[name]["shapes"].append((pin, [float(word) for word in words[1:5]]))
    for master in masters.values():
        signals = {pin for pin, info in master["pins"].items() if info["use"] not in ("POWER", "GROUND")}
        master["shapes"] = [rect for pin, rect in master["shapes"] if pin in signals]
    return masters


def buffer_like(master):
    pins = [info["direction"] for info in master["pins"].values() if info["use"] not in ("POWER", "GROUND")]
    return sorted(pins) == ["INPUT", "OUTPUT"]


# DEF
def unescape(name):
    return name.replace("\\", "").replace("/", ".")


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.MULTILINE | re.DOTALL)
    return match.group(1).split(";")[:-1] if match else []


def read_def(path):
    text = Path(path).read_text()
    design = {"components": [], "ports": [], "nets": []}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    area = re.search(r"^DIEAREA (.*?);", text, re.MULTILINE)
    if not units or not area:
        sys.exit(f"layout_picture: no units or die area in {path}")
    points = [int(value) for value in re.findall(r"-?\d+", area.group(1))]
    design["units"] = int(units.group(1))
    design["die"] = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.MULTILINE)
    design["rows"] = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in rows]

    placed = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        where = placed.search(statement)
        if len(words) >= 3 and where:
            design["components"].append((words[1], words[2], int(where.group(1)), int(where.group(2)),
                                         where.group(3)))

    rect = re.compile(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for statement in section(text, "PINS"):
        words = statement.split()
        shape = rect.search(statement)
        where = placed.search(statement)
        if len(words) >= 2 and shape and where:
            box = db.Box(*[int(value) for value in shape.groups()])
            design["ports"].append((words[1], box.moved(int(where.group(1)), int(where.group(2)))))

    # Only the part of a net before its first option lists the connections, the routing comes after it.
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section(text, "NETS"):
        head = statement.partition("+")[0]
        words = head.split()
        if len(words) < 2:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        design["nets"].append((words[1], use.group(1) if use else "SIGNAL", connection.findall(head)))
    return design


def read_layout(def_file, lef_files, program):
    masters = read_lef(lef_files)
    design = read_def(def_file)
    if not design["components"] or not design["rows"]:
        sys.exit(f"{program}: no rows or placed components in {def_file}")
    missing = sorted({master for _, master, _, _, _ in design["components"] if master not in masters})
    if missing:
        sys.exit(f"{program}: {len(missing)} masters not in the LEF files, first {missing[0]}")
    return masters, design


def placement(master, x, y, orient):
    width, height = master["size"]
    turn = ORIENTS[orient]
    outline = turn * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(x - outline.left, y - outline.bottom)) * turn


# ATTRIBUTION
def unit_of(name, units=UNITS):
    for key, prefix, *_ in units:
        if name.startswith(prefix):
            return key
    return "glue" if "." in name else None


def port_unit(name):
    return next(unit for prefix, unit in PORTS if name.startswith(prefix))


def attribute(design, masters, units=UNITS):
    groups = {}
    origin = {}
    logic = []
    for name, master_name, _, _, _ in design["components"]:
        kind = masters[master_name]["class"]
        if kind in ("SPACER", "ENDCAP"):
            continue
        if kind == "WELLTAP":
            groups[name] = "tap"
            origin[name] = "master"
            continue
        if SPARE_ISLAND.match(unescape(name)):
            groups[name] = SPARE[0]
            origin[name] = "name"
            continue
        unit = unit_of(unescape(name), units)
        if unit:
            groups[name] = unit
            origin[name] = "macro" if kind == "BLOCK" else "name"
        else:
            logic.append(name)

    # NETS
    # A buffer or inverter that drives a clock net is clock tree, and clock nets give no unit to anything.
    master_of = {name: masters[master] for name, master, _, _, _ in design["components"]}
    edges = defaultdict(list)
    port_cells = {}
    for _, use, pins in design["nets"]:
        cells = [(cell, pin) for cell, pin in pins if cell in master_of]
        outputs = [cell for cell, pin in cells if master_of[cell]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        clock = use == "CLOCK" or any(master_of[cell]["pins"].get(pin, {}).get("use") == "CLOCK"
                                      for cell, pin in cells)
        if clock:
            for cell in outputs:
                if cell not in groups and buffer_like(master_of[cell]):
                    groups[cell] = "clock"
                    origin[cell] = "clock net"
            continue
        for driver in outputs:
            for cell, _ in cells:
                if cell != driver:
                    edges[driver].append((cell, 2))
                    edges[cell].append((driver, 1))
        for cell, pin in pins:
            if cell == "PIN" and port_unit(pin):
                for neighbour, _ in cells:
                    port_cells.setdefault(neighbour, port_unit(pin))

    # LABELS BY NEIGHBOURS
    # Each round gives a cell the unit most common among its labelled neighbours, the cells it drives counting twice,
    # so logic follows the registers it feeds. Ties go to the unit listed first, to keep the picture repeatable.
    order = {key: index for index, key in enumerate([unit[0] for unit in units] + ["glue"])}

    def spread(waiting):
        rounds = 0
        while waiting:
            found = {}
            for name in waiting:
                votes = Counter()
                for neighbour, weight in edges[name]:
                    if groups.get(neighbour) in order:
                        votes[groups[neighbour]] += weight
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
            if not found:
                break
            rounds += 1
            for name, unit in found.items():
                groups[name] = unit
                origin[name] = "net"
            waiting = [name for name in waiting if name not in found]
        return waiting, rounds

    waiting, rounds = spread([name for name in logic if name not in groups])

    # Logic with no register on either side, such as a tie cell that drives a constant output, takes the unit of
    # its port.
    for name in waiting:
        if name in port_cells:
            groups[name] = port_cells[name]
            origin[name] = "port"
    waiting, more = spread([name for name in waiting if name not in groups])
    rounds += more

    for name in waiting:
        groups[name] = "glue"
        origin[name] = "none"
    return groups, origin, rounds


# PICTURE
def colour(text):
    return int(text.lstrip("#"), 16)


def fill_of(key):
    return next(fill for unit, _, fill, _ in UNITS if unit == key) if key else PORT_OTHER


def macro_label(name):
    lane = re.search(r"g_lane\[(\d+)\]", name)
    memory = re.search(r"u_(\w+?)_ram", name)
    if lane and memory:
        return f"lane {lane.group(1)} {memory.group(1)}"
    return name.split(".")[-2] if "." in name else name


def draw(design, masters, groups, out, pixels, legend):
    dbu = 1.0 / design["units"]
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    styles = []

    def layer(fill, line, hollow=False, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, line, hollow, width))
        return index

    def text(target, string, where, size, rotate=False):
        label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, where))
        label.halign = db.HAlign.HAlignCenter if rotate else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        label.font = 2
        label.size = size
        top.shapes(target).insert(label)

    # OUTLINES
    die = design["die"]
    rows = design["rows"]
    heights = sorted({y for _, y, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = db.Box(min(x for x, _, _ in rows), heights[0], max(x + length for x, _, length in rows),
                  heights[-1] + pitch)
    top.shapes(layer(BACKGROUND, CORE_LINE, hollow=True)).insert(core)

    # CELLS
    regions = defaultdict(db.Region)
    macros = []
    for name, master_name, x, y, orient in design["components"]:
        master = masters[master_name]
        if master["class"] == "BLOCK":
            macros.append((name, master, x * dbu, y * dbu, orient))
            continue
        if name not in groups:
            continue
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        regions[groups[name]].insert(db.Box(x, y, x + int(round(width / dbu)), y + int(round(height / dbu))))
    for key, fill in [(unit[0], unit[2]) for unit in UNITS] + [(other[0], other[1]) for other in OTHER]:
        top.shapes(layer(fill, fill)).insert(regions[key].merged())

    # SPARE ISLANDS
    # The cells take their own colour, and a square is drawn round the centre of each island.
    spares = SPARE[0] in groups.values()
    if spares:
        top.shapes(layer(SPARE[1], SPARE[1])).insert(regions[SPARE[0]].merged())
        islands = defaultdict(list)
        for name, master_name, x, y, _ in design["components"]:
            if groups.get(name) == SPARE[0]:
                width, height = masters[master_name]["size"]
                islands[SPARE_ISLAND.match(unescape(name)).group()].append(
                    (x * dbu + width / 2, y * dbu + height / 2))
        mark_layer = layer(BACKGROUND, SPARE_MARK, hollow=True, width=2)
        for points in islands.values():
            centre = db.DPoint(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            mark = db.DBox(centre, centre).enlarged(ISLAND_MARK / 2, ISLAND_MARK / 2)
            top.shapes(mark_layer).insert(mark.to_itype(dbu))

    # MACROS
    # KLayout marks a text's origin with a dot in the frame colour, so each text layer takes its ground's colour.
    macro_layer = layer(MACRO_FILL, MACRO_LINE)
    pin_layer = layer(MACRO_PINS, MACRO_PINS)
    label_layer = layer(TEXT, MACRO_FILL)
    grow = int(round(MACRO_PIN_DEPTH / dbu))
    join = int(round(MACRO_PIN_JOIN / dbu))
    for name, master, x, y, orient in macros:
        trans = placement(master, x, y, orient)
        width, height = master["size"]
        outline = trans * db.DBox(0, 0, width, height)
        top.shapes(macro_layer).insert(outline.to_itype(dbu))
        edge = db.Region([(trans * db.DBox(*shape)).to_itype(dbu) for shape in master["shapes"]])
        edge = edge.sized(grow, join, 2).merged().sized(0, -join, 2) & db.Region(outline.to_itype(dbu))
        top.shapes(pin_layer).insert(edge)
        text(label_layer, macro_label(unescape(name)), outline.center(), LABEL_SIZE, rotate=True)

    # PORTS
    port_layers = {unit: layer(fill_of(unit), fill_of(unit)) for _, unit in PORTS}
    along, across = (int(round(size / dbu)) for size in PORT_MARK)
    for name, box in design["ports"]:
        centre = box.center()
        distances = [centre.x - die.left, die.right - centre.x, centre.y - die.bottom, die.top - centre.y]
        side = distances.index(min(distances))
        if side < 2:
            edge_x = die.left if side == 0 else die.right
            mark = db.Box(edge_x - across // 2, centre.y - along // 2, edge_x + across // 2, centre.y + along // 2)
        else:
            edge_y = die.bottom if side == 2 else die.top
            mark = db.Box(centre.x - along // 2, edge_y - across // 2, centre.x + along // 2, edge_y + across // 2)
        top.shapes(port_layers[port_unit(name)]).insert(mark)

    top.shapes(layer(BACKGROUND, DIE_LINE, hollow=True, width=2)).insert(die)
    view_box = die.to_dtype(dbu).enlarged(MARGIN, MARGIN)

    # LEGEND
    if legend:
        entries = [(unit[2], unit[3]) for unit in UNITS] + [(other[1], other[2]) for other in OTHER if other[2]]
        if spares:
            entries.append(SPARE[1:])
        columns = 6
        column = (view_box.width() - 2 * MARGIN) / columns
        swatch = LEGEND_ROW * 0.4
        legend_layer = layer(TEXT, BACKGROUND)
        for number, (fill, string) in enumerate(entries):
            x = view_box.left + MARGIN + (number % columns) * column
            y = view_box.bottom - LEGEND_ROW * (number // columns + 0.5)
            top.shapes(layer(fill, fill)).insert(db.DBox(x, y - swatch / 2, x + 2 * swatch, y + swatch / 2))
            text(legend_layer, string, db.DVector(x + 2.6 * swatch, y), LABEL_SIZE)
        rows = (len(entries) + columns - 1) // columns
        view_box = db.DBox(view_box.left, view_box.bottom - LEGEND_ROW * rows, view_box.right, view_box.top)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", TEXT)
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, line, hollow, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color = colour(fill)
        node.frame_color = colour(line)
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(round(pixels * view_box.height() / view_box.width()))
    view.save_image_with_options(str(out), pixels, height, 0, OVERSAMPLING, 0, view_box, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a DEF with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=960, help="width of the picture")
    parser.add_argument("--legend", action="store_true", help="draw the colour key under the die")
    args = parser.parse_args()
    start = time.monotonic()

    masters, design = read_layout(args.def_file, args.lef, "layout_picture")

    # A unit with no cell found by its name means the instance names no longer match the table above, and the
    # picture would show it as glue.
    groups, origin, rounds = attribute(design, masters)
    named = {groups[name] for name in groups if origin[name] == "name"}
    absent = [unit[0] for unit in UNITS if unit[0] not in named]
    if absent:
        sys.exit(f"layout_picture: no instance named for {', '.join(absent)} in {args.def_file}")

    # Logic that no net reaches from a named register is drawn as glue. More than a tenth of it points to a DEF
    # without its nets, or to a naming change, rather than to real glue.
    ways = Counter((groups[name], origin[name]) for name in groups)
    logic = sum(count for (_, way), count in ways.items() if way in ("net", "port", "none"))
    if ways[("glue", "none")] > logic / 10:
        sys.exit(f"layout_picture: {ways[('glue', 'none')]} of {logic} unnamed cells have no unit in {args.def_file}")
    height = draw(design, masters, groups, args.out, args.pixels, args.legend)

    # SUMMARY
    added = Counter(groups[name] for name in groups if ADDED.match(name))
    cells = sum(count for (_, way), count in ways.items() if way != "macro")
    print(f"layout_picture: {args.out}, {args.pixels} x {height} pixels, {cells} cells, "
          f"{len(design['ports'])} ports, {rounds} rounds, {time.monotonic() - start:.1f} s")
    print(f"{'group':12} {'cells':>7} {'by name':>8} {'by net':>7} {'by port':>8} {'added':>7}")
    shown = [unit[0] for unit in UNITS] + [other[0] for other in OTHER]
    for key in shown + [SPARE[0]] * (SPARE[0] in groups.values()):
        total = sum(count for (group, way), count in ways.items() if group == key and way != "macro")
        print(f"{key:12} {total:7} {ways[(key, 'name')]:8} {ways[(key, 'net')]:7} {ways[(key, 'port')]:8} "
              f"{added[key]:7}")
    print(f"logic left unattributed and drawn as glue: {ways[('glue', 'none')]}")


if __name__ == "__main__":
    main()
