#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
# The compact netlist with its scan flops fills 63.7% of the core before placement. Its band leaves about as much
# room above that as the base outline has, for repair, the clock tree and spare cells.
OUTLINES = {                       # frozen die in um, and the band of placed utilization
    "base": ((143.532, 96.660), (0.53, 0.62)),
    "compact": ((132.840, 88.560), (0.63, 0.75)),
    "fast": ((143.532, 96.660), (0.53, 0.66)),
    "lp": ((143.532, 96.660), (0.53, 0.62)),
}
ASPECT = 1.5
CHANNEL_MIN_UM = 14.0
ROW_HEIGHT_UM = 0.27
WEST_LANES = (0, 2)                # west lane of each back-to-back pair
PIN_FACING = {0: "west", 1: "east", 2: "west", 3: "east"}
CHAIN_COUNT = 16
CLOCKS = ("core_clk", "fabric_clk")
SCAN_ENABLE_FANOUT = 32
SIGNAL_TOP = 7
PIN_LAYERS = {"M4", "M5"}
SUPPLY_LAYERS = {"M8", "M9"}

PORT_SIDES = [
    ("rast_", "west"),
    ("blend_", "east"),
    ("axi_", "south"),
    ("core_clk", "north"),
    ("core_rst_n", "north"),
    ("fabric_clk", "south"),
    ("fabric_rst_n", "south"),
    ("scan_", "north"),
]
CENTRED_PORTS = ("core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n")
LANE_IN_PATH = re.compile(r"(?:^|\.)[^.]*lane[^.\d]*(\d+)[^.]*\.")
MACRO_LANE = re.compile(r"lane\D*(\d)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

SPARE_ISLAND = re.compile(r"^spare_x(\d+)y(\d+)_")
SPARE_MIX = {
    "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2, "INVx2_ASAP7_75t_R": 2, "AOI22x1_ASAP7_75t_R": 1,
    "OAI22x1_ASAP7_75t_R": 1, "XOR2x1_ASAP7_75t_R": 1, "BUFx2_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 1,
    "SDFHx1_ASAP7_75t_R": 2,
}
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
# An island is a row of three cells with a row of gates above and below. A tap cell or a row end can push it a
# few sites aside, and legalization moves the gates, so its centre may stand this far from its grid point.
ISLAND_TOLERANCE_UM = 2.0


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "xs": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["xs"] += [float(words[1]), float(words[3])]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": {}, "routed": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + ROW_HEIGHT_UM * scale) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            design["components"][unescape(name)] = {"master": master, "status": "UNPLACED"}
    for entry in section("PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not found:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pin = {"net": unescape(found.group(2)), "layer": None, "at": None,
               "direction": direction.group(1) if direction else "INPUT"}
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        if placed:
            pin["at"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        design["pins"][unescape(found.group(1))] = pin
    for entry in section("NETS").split(";\n"):
        found = re.search(r"- (\S+)", entry)
        if not found:
            continue
        net = unescape(found.group(1))
        design["nets"][net] = [(unescape(comp), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
            design["routed"].add((net, layer))
    for entry in section("SPECIALNETS").split(";\n"):
        found = re.search(r"- (\S+).*?\+ USE (\S+)", entry, re.S)
        if found:
            layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
            design["special"][found.group(1)] = (found.group(2), layers)
    return design


# FLOW SETTINGS
def setting(flow, script, pattern):
    found = re.search(pattern, (flow / script).read_text(), re.M)
    return found.group(1) if found else None


def settings_text(path):
    """A settings file with the files that it sources ahead of its own lines, as Tcl reads them."""
    text = path.read_text()
    return re.sub(r"^source \[file dirname \[info script\]\]/(\S+)$",
                  lambda found: settings_text(path.parent / found.group(1)), text, flags=re.M)


def outline_settings(flow, outline):
    """The outline's numbers: a Tcl list becomes a list, an empty one None. The last setting of a name wins."""
    values = {}
    for name, value in re.findall(r"^set (\w+) (.+?)\s*$", settings_text(flow / "outlines" / f"{outline}.tcl"), re.M):
        words = value.strip("{}").split()
        try:
            numbers = [float(word) for word in words]
        except ValueError:
            continue
        values[name] = None if not numbers else numbers if value.startswith("{") else numbers[0]
    return values


def check_settings(report, flow, outline, die):
    width, height = outline.get("die_width"), outline.get("die_height")
    report.item("settings.die", (width, height) == die,
                f"outline die {width} x {height} um, frozen {die[0]} x {die[1]} um")
    signal = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", (flow / "place.tcl").read_text())
    top = int(signal.group(2)) if signal else None
    report.item("settings.signal_layers", top is not None and top <= SIGNAL_TOP,
                f"signals route up to M{top}, limit M{SIGNAL_TOP}")
    pins = re.search(r"place_pins -hor_layers (\S+) -ver_layers (\S+)", (flow / "pins.tcl").read_text())
    layers = set(pins.groups()) if pins else set()
    report.item("settings.pin_layers", bool(layers) and layers <= PIN_LAYERS, f"pins on {sorted(layers)}")
    chains = setting(flow, "scan.tcl", r"^set chain_count (\d+)")
    report.item("settings.chain_count", chains is not None and int(chains) == CHAIN_COUNT,
                f"{chains} chains, target {CHAIN_COUNT}")
    halo = setting(flow, "macros.tcl", r"^set halo (\S+)")
    return float(halo) if halo else None


# OUTLINE AND MACROS
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, design, masters, die_um, band):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    report.item("outline.die", abs(die_width - die_um[0]) < 0.0005 and abs(die_height - die_um[1]) < 0.0005
                and design["die"][:2] == (0.0, 0.0),
                f"die {die_width:.3f} x {die_height:.3f} um at ({design['die'][0]:.3f}, {design['die'][1]:.3f}), "
                f"frozen {die_um[0]:.3f} x {die_um[1]:.3f} um")
    report.item("outline.aspect", abs(width / height - ASPECT) <= 0.02 * ASPECT,
                f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["master"].startswith("TAPCELL"):
            continue
        area += master["size"][0] * master["size"][1]
    share = area / (width * height)
    report.item("outline.utilization", band[0] <= share <= band[1],
                f"{100 * share:.1f}% of the core, band {100 * band[0]:.0f}% to {100 * band[1]:.0f}%")
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.item("outline.placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    return core


def pin_side(master, orient):
    xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for x in pin["xs"]]
    west = min(xs) < master["size"][0] / 2 and max(xs) < master["size"][0] / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_macros(report, design, masters, core, halo, seams):
    lanes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["block"]:
            continue
        lane = MACRO_LANE.search(name)
        kind = {"fakeregfile_128x64": "record", "fakeregfile_64x64": "overflow"}.get(component["master"])
        if lane is None or kind is None:
            report.item("macros.identity", False, f"{name} ({component['master']}) has no lane or kind")
            continue
        lanes[(int(lane.group(1)), kind)] = (name, component, box_of(component, masters))
    expected = {(lane, kind) for lane in range(4) for kind in ("record", "overflow")}
    report.item("macros.count", set(lanes) == expected, f"{len(lanes)} register files by lane and kind")
    if set(lanes) != expected:
        return lanes

    width = core[2] - core[0]
    for (lane, kind), (name, component, box) in sorted(lanes.items()):
        wanted = "N" if PIN_FACING[lane] == "west" else "FN"
        facing = pin_side(masters[component["master"]], component["orient"])
        report.item("macros.orientation", component["orient"] == wanted and facing == PIN_FACING[lane],
                    f"lane {lane} {kind} is {component['orient']} with pins facing {facing}")
    for lane in range(4):
        record, overflow = lanes[(lane, "record")][2], lanes[(lane, "overflow")][2]
        stacked = abs(record[0] - overflow[0]) < 0.01 and 0 <= record[1] - overflow[3] < ROW_HEIGHT_UM
        report.item("macros.column", stacked and core[3] - record[3] < ROW_HEIGHT_UM,
                    f"lane {lane} record {record[1]:.3f}-{record[3]:.3f} over overflow "
                    f"{overflow[1]:.3f}-{overflow[3]:.3f} um, {core[3] - record[3]:.3f} um below the core edge")
    if not isinstance(seams, list) or len(seams) != len(WEST_LANES):
        report.item("macros.pair", False, f"column seams {seams} in the outline, wants one a pair")
        seams = []
    for west_lane, seam_share in zip(WEST_LANES, seams):
        west, east = lanes[(west_lane, "record")][2], lanes[(west_lane + 1, "record")][2]
        seam = (west[2] - core[0]) / width
        report.item("macros.pair", abs(west[2] - east[0]) < 0.01 and abs(seam - seam_share) <= 0.02,
                    f"lanes {west_lane} and {west_lane + 1} meet at {seam:.3f} of the width, target {seam_share}")

    # Gaps between macros, and between macros and the core edge, either close up or leave a channel.
    boxes = [(f"lane {lane} {kind}", item[2]) for (lane, kind), item in sorted(lanes.items())]
    narrow = []
    for index, (name, box) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            if box[1] < other[3] and other[1] < box[3]:
                gap = max(other[0] - box[2], box[0] - other[2])
            elif box[0] < other[2] and other[0] < box[2]:
                gap = max(other[1] - box[3], box[1] - other[3])
            else:
                continue
            if ROW_HEIGHT_UM <= gap < CHANNEL_MIN_UM:
                narrow.append(f"{name} to {other_name} {gap:.2f} um")
        for edge, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2]),
                          ("south", box[1] - core[1]), ("north", core[3] - box[3])):
            if ROW_HEIGHT_UM <= gap < CHANNEL_MIN_UM:
                narrow.append(f"{name} to the {edge} core edge {gap:.2f} um")
    report.item("macros.channels", not narrow, f"{len(narrow)} channels under {CHANNEL_MIN_UM} um {narrow[:4]}")

    if halo is None:
        report.item("macros.keepout", False, "no halo found in flow/macros.tcl")
        return lanes
    grown = [(b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001) for _, b in boxes]
    rows_inside = [row for row in design["rows"] if any(overlaps(row, zone) for zone in grown)]
    cells_inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["status"] == "UNPLACED":
            continue
        if any(overlaps(box_of(component, masters), zone) for zone in grown):
            cells_inside.append(name)
    report.item("macros.keepout", not rows_inside and not cells_inside,
                f"{len(rows_inside)} rows and {len(cells_inside)} cells within {halo} um of a macro {cells_inside[:3]}")
    return lanes


def check_lane_logic(report, design, masters, lanes):
    for lane in range(4):
        if (lane, "record") not in lanes:
            continue
        column = lanes[(lane, "record")][2]
        cells = [component for name, component in design["components"].items()
                 if (found := LANE_IN_PATH.search(name)) and int(found.group(1)) == lane
                 and component["status"] != "UNPLACED" and not masters.get(component["master"], {}).get("block")]
        if PIN_FACING[lane] == "west":
            beside = [c for c in cells if box_of(c, masters)[2] <= column[0]]
        else:
            beside = [c for c in cells if box_of(c, masters)[0] >= column[2]]
        print(f"NOTE macros.lane_logic: lane {lane} has {len(beside)} of {len(cells)} named cells on the "
              f"{PIN_FACING[lane]} side of its column")


# SPARE CELLS
def island_grid(design, masters, core, halo, pitch, first):
    """Grid points in the core, less those inside a macro or its halo."""
    zones = [box_of(c, masters) for c in design["components"].values()
             if masters.get(c["master"], {}).get("block") and c["status"] != "UNPLACED"]
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in zones]
    points = {}
    for i in range(int((core[2] - first) // pitch) + 1):
        for j in range(int((core[3] - first) // pitch) + 1):
            x, y = first + i * pitch, first + j * pitch
            if core[0] <= x < core[2] and core[1] <= y < core[3] and \
                    not any(z[0] <= x <= z[2] and z[1] <= y <= z[3] for z in zones):
                points[(i, j)] = (x, y)
    return points


def reach_of(points, rows):
    """Largest distance from the rows, which stop at every macro's halo, to the nearest grid point."""
    farthest = 0.0
    for left, bottom, right, top in rows:
        y = (bottom + top) / 2
        steps = max(1, int((right - left) / 0.5))
        for step in range(steps + 1):
            x = left + (right - left) * step / steps
            farthest = max(farthest, min(math.hypot(x - px, y - py) for px, py in points.values()))
    return farthest


def check_spares(report, design, masters, core, halo, outline):
    spares = {name: c for name, c in design["components"].items() if name.startswith("spare_")}
    pitch, first = outline.get("spare_pitch"), outline.get("spare_first")
    if pitch is None:
        report.item("spares.none", not spares, f"{len(spares)} spare cells on an outline without spares")
        return
    if first is None or halo is None:
        report.item("spares.grid", False, f"spare_first {first} in the outline, halo {halo} in flow/macros.tcl")
        return
    points = island_grid(design, masters, core, halo, pitch, first)

    islands = defaultdict(list)
    for name, component in spares.items():
        found = SPARE_ISLAND.match(name)
        key = (int(found.group(1)), int(found.group(2))) if found else None
        islands[key].append((name, component))
    centres = {}
    for key, members in islands.items():
        boxes = [box_of(c, masters) for _, c in members if c["status"] != "UNPLACED" and c["master"] in masters]
        if boxes:
            centres[key] = (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                            sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))

    missing = [f"x{i}y{j}" for (i, j) in sorted(points) if (i, j) not in centres]
    off = [f"x{i}y{j} {math.hypot(centres[(i, j)][0] - x, centres[(i, j)][1] - y):.1f} um"
           for (i, j), (x, y) in sorted(points.items()) if (i, j) in centres
           and math.hypot(centres[(i, j)][0] - x, centres[(i, j)][1] - y) > ISLAND_TOLERANCE_UM]
    stray = [str(key) for key in islands if key not in points]
    worst = max((math.hypot(centres[key][0] - x, centres[key][1] - y) for key, (x, y) in points.items()
                 if key in centres), default=0.0)
    report.item("spares.grid", not missing and not off and not stray,
                f"{len(centres)} islands for {len(points)} grid points at {pitch:g} um from {first:g} um, "
                f"farthest {worst:.2f} um from its point (limit {ISLAND_TOLERANCE_UM:g}), {len(missing)} missing "
                f"{missing[:4]}, {len(off)} off the grid {off[:3]}, {len(stray)} stray {stray[:3]}")

    short = []
    for key, members in sorted(islands.items(), key=lambda item: str(item[0])):
        mix = defaultdict(int)
        for _, component in members:
            mix[component["master"]] += 1
        if dict(mix) != SPARE_MIX:
            wrong = sorted(f"{master} {mix.get(master, 0)}/{count}" for master, count in SPARE_MIX.items()
                           if mix.get(master, 0) != count)
            extra = sorted(master for master in mix if master not in SPARE_MIX)
            short.append(f"{key}: {wrong + extra}")
    kinds = defaultdict(int)
    for component in spares.values():
        kinds[component["master"]] += 1
    report.item("spares.mix", not short,
                f"{len(spares)} spare cells ({', '.join(f'{kinds[m]} {m}' for m in sorted(kinds))}), "
                f"{len(short)} islands without the full mix {short[:2]}")

    # Every input of a gate, and the D of a flop, hangs on the tie net of its own island, and gate outputs stay
    # open. The flops' other pins belong to the chains and the tree, which the chain items check.
    pin_net = {member: net for net, members in design["nets"].items() for member in members}
    loose, used = [], []
    for name, component in spares.items():
        pins = masters.get(component["master"], {"pins": {}})["pins"]
        found = SPARE_ISLAND.match(name)
        tie = f"spare_x{found.group(1)}y{found.group(2)}_tie" if found else None
        if component["master"] == SPARE_TIE:
            continue
        is_flop = component["master"].startswith("SDFH")
        for pin, info in pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT" and (not is_flop or pin == "D"):
                if net is None or (tie, "L") not in design["nets"].get(net, []):
                    loose.append(f"{name}/{pin}")
            elif info["direction"] == "OUTPUT" and not is_flop and net is not None \
                    and len(design["nets"].get(net, [])) > 1:
                used.append(f"{name}/{pin}")
    report.item("spares.tied", not loose and not used,
                f"{len(loose)} spare inputs off their island's tie cell {loose[:3]}, "
                f"{len(used)} spare gate outputs in use {used[:3]}")

    registers = [box_of(c, masters) for name, c in design["components"].items()
                 if c["master"].startswith("SDFH") and not name.startswith("spare_") and c["status"] != "UNPLACED"]
    bound = reach_of(points, design["rows"]) + ISLAND_TOLERANCE_UM if points else 0.0
    farthest = 0.0
    for box in registers:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        farthest = max(farthest, nearest)
    report.item("spares.reach", bool(registers) and farthest <= bound,
                f"{len(registers)} registers, the farthest {farthest:.2f} um from an island, bound {bound:.2f} um "
                f"(the farthest point of the rows from the grid, plus {ISLAND_TOLERANCE_UM:g} um)")


# PINS
def check_pins(report, design):
    left, bottom, right, top = design["die"]
    width = right - left
    sides = defaultdict(list)
    wrong = []
    layers = set()
    for name, pin in sorted(design["pins"].items()):
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        layers.add(pin["layer"])
        x, y = pin["at"]
        side = ("west" if x - left < 0.5 else "east" if right - x < 0.5 else
                "south" if y - bottom < 0.5 else "north" if top - y < 0.5 else "inside")
        wanted = next((where for prefix, where in PORT_SIDES if name.startswith(prefix)), None)
        if wanted and side != wanted:
            wrong.append(f"{name} on {side}, wants {wanted}")
        if name in CENTRED_PORTS and abs((x - left) / width - 0.5) > 0.05:
            wrong.append(f"{name} at {(x - left) / width:.2f} of the width, wants the centre")
        sides[side].append(name)
    report.item("pins.side", not wrong, f"{len(design['pins'])} pins, {len(wrong)} misplaced {wrong[:4]}")
    report.item("pins.layers", layers <= PIN_LAYERS, f"pin layers {sorted(str(layer) for layer in layers)}")

    data = [design["pins"][name]["at"][0] for name in design["pins"]
            if re.match(r"axi_[wr]data", name) and design["pins"][name]["at"]]
    address = [(name, design["pins"][name]["at"][0]) for name in design["pins"]
               if re.match(r"axi_a[wr]", name) and design["pins"][name]["at"]]
    if data:
        middle = all(0.15 <= (x - left) / width <= 0.85 for x in data)
        outside = [name for name, x in address if min(data) <= x <= max(data)]
        report.item("pins.axi_data_middle", middle and not outside,
                    f"data pins span {(min(data) - left) / width:.2f} to {(max(data) - left) / width:.2f} of the "
                    f"width, {len(outside)} address pins among them")
    else:
        report.item("pins.axi_data_middle", False, "no AXI data pins")


# ROUTING LAYERS
def check_layers(report, design):
    high = sorted({f"{net} {layer}" for net, layer in design["routed"] if int(layer[1:]) > SIGNAL_TOP})
    report.item("layers.signal", not high, f"{len(high)} signal wires above M{SIGNAL_TOP} {high[:3]}")
    supply_layers = set()
    for net, (use, layers) in design["special"].items():
        if use in ("POWER", "GROUND"):
            supply_layers |= layers & SUPPLY_LAYERS
    others = sorted(net for net, (use, layers) in design["special"].items()
                    if use not in ("POWER", "GROUND") and layers & SUPPLY_LAYERS)
    report.item("layers.supply", supply_layers == SUPPLY_LAYERS and not others,
                f"supply straps on {sorted(supply_layers)}, other nets there {others}")


# SCAN CHAINS
def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "domain": words[2], "scan_in": words[4],
                           "scan_out": words[5], "flops": []})
        elif words[0] == "flop" and chains:
            chains[-1]["flops"].append(words[1])
    return chains


def check_chains(report, design, masters, chains_path):
    chains = read_chains(chains_path)
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    for name, pin in design["pins"].items():
        pin_net[("PIN", name)] = pin["net"]

    def direction(comp, pin):
        if comp == "PIN":
            # A port drives its net when it is an input of the block.
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = masters.get(design["components"].get(comp, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def sinks(net):
        return [(comp, pin) for comp, pin in design["nets"].get(net, []) if direction(comp, pin) != "OUTPUT"]

    def passes(comp, pin):
        return pin == "A" and bool(BUFFER.match(design["components"].get(comp, {}).get("master", "")))

    def reached(net, depth=0):
        """Sink pins on a net, and behind the buffers and inverters that it drives."""
        found = set()
        for comp, pin in sinks(net):
            if passes(comp, pin) and depth < 64:
                found |= reached(pin_net.get((comp, "Y"), ""), depth + 1)
            else:
                found.add((comp, pin))
        return found

    def tree(net, depth=0):
        nets = [net]
        for comp, pin in sinks(net):
            if passes(comp, pin) and depth < 64:
                nets += tree(pin_net.get((comp, "Y"), ""), depth + 1)
        return nets

    def clock_port(net):
        for _ in range(32):
            members = design["nets"].get(net, [])
            ports = [pin for comp, pin in members if comp == "PIN"]
            if ports:
                return ports[0]
            drivers = [(comp, pin) for comp, pin in members if direction(comp, pin) == "OUTPUT"]
            if not drivers:
                return None
            comp = drivers[0][0]
            master = design["components"][comp]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((comp, "CLK"))
            elif BUFFER.match(master):
                net = pin_net.get((comp, "A"))
            else:
                return None
        return None

    report.item("chains.count", len(chains) == CHAIN_COUNT
                and sorted(chain["index"] for chain in chains) == list(range(CHAIN_COUNT)),
                f"{len(chains)} chains in {chains_path}")

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain_flops = sorted(name for name, component in design["components"].items()
                         if re.match(r"^(DFF|DHL|DLL)", component["master"]))
    listed = [flop for chain in chains for flop in chain["flops"]]
    report.item("chains.full_scan", set(listed) == scan_flops and len(listed) == len(scan_flops) and not plain_flops,
                f"{len(listed)} flops in chains, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")

    broken, mixed, ends = [], [], []
    for chain in chains:
        index = chain["index"]
        source = ("PIN", chain["scan_in"])
        for flop in chain["flops"]:
            if (flop, "SI") not in reached(pin_net.get(source, "")):
                broken.append(f"chain {index} at {flop}")
                break
            source = (flop, "QN")
        else:
            if ("PIN", chain["scan_out"]) not in reached(pin_net.get(source, "")):
                broken.append(f"chain {index} at {chain['scan_out']}")
        domains = {clock_port(pin_net.get((flop, "CLK"), "")) for flop in chain["flops"]}
        if domains != {chain["domain"]} or chain["domain"] not in CLOCKS:
            mixed.append(f"chain {index} listed {chain['domain']}, clocked by {sorted(map(str, domains))}")
        if chain["flops"] and "first_stage" in chain["flops"][-1]:
            ends.append(f"chain {index} ends on {chain['flops'][-1]}")
    report.item("chains.stitched", not broken, f"{len(broken)} breaks {broken[:3]}")
    report.item("chains.domain", not mixed, f"{len(mixed)} chains leave one clock domain {mixed[:3]}")
    report.item("chains.ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage {ends[:3]}")

    lengths = defaultdict(list)
    for chain in chains:
        lengths[chain["domain"]].append(len(chain["flops"]))
    spread = {domain: max(values) - min(values) for domain, values in lengths.items()}
    every = [length for values in lengths.values() for length in values]
    balanced = bool(every) and min(every) > 0 and max(every) <= 1.1 * sum(every) / len(every) and \
        all(spread[domain] <= 2 for domain in lengths)
    report.item("chains.balance", balanced,
                "; ".join(f"{domain} {sorted(values)}" for domain, values in sorted(lengths.items())))

    enable_net = pin_net.get(("PIN", "scan_en"), "")
    enabled = reached(enable_net)
    unreached = sorted(flop for flop in scan_flops if (flop, "SE") not in enabled)
    widest = max((len(sinks(net)) for net in tree(enable_net)), default=0)
    report.item("chains.scan_enable", not unreached and 0 < widest <= SCAN_ENABLE_FANOUT,
                f"{len(unreached)} scan flops off the scan_en tree {unreached[:3]}, widest net of the tree {widest} loads, "
                f"limit {SCAN_ENABLE_FANOUT}")

    # The two items above already hold the spare flops, which are scan flops like any other. This one counts them.
    spare_flops = sorted(flop for flop in scan_flops if flop.startswith("spare_"))
    if spare_flops:
        chained = set(listed)
        off = [flop for flop in spare_flops if flop not in chained or flop in unreached]
        report.item("spares.scan", not off, f"{len(spare_flops)} spare flops, {len(off)} off a chain or the "
                    f"scan_en tree {off[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--outline", default="base", choices=sorted(OUTLINES))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef = Path(args.platform) / "lef"
    masters = read_lef([lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] +
                       [lef / "fakeregfile_128x64.lef", lef / "fakeregfile_64x64.lef"])
    design = read_def(args.def_file)
    report = Report()

    die, band = OUTLINES[args.outline]
    outline = outline_settings(Path(args.flow), args.outline)
    halo = check_settings(report, Path(args.flow), outline, die)
    core = check_outline(report, design, masters, die, band)
    lanes = check_macros(report, design, masters, core, halo, outline.get("column_seams"))
    check_lane_logic(report, design, masters, lanes)
    check_spares(report, design, masters, core, halo, outline)
    check_pins(report, design)
    check_layers(report, design)
    check_chains(report, design, masters, args.chains)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
