#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from itertools import combinations
from pathlib import Path

# TOLERANCES
# The model's error is its slack less the flat slack without clock reconvergence credit, in ps, and optimistic
# above zero. Every port may differ by table interpolation. An input may also differ by its port wire, which
# the model lumps into the pin's capacitance: a driver outside is timed into all of it rather than into the
# RC line, which delays the data, so setup reads pessimistic and hold optimistic, the more so the longer the
# wire. The allowance per femtofarad covers the 0.49 ps/fF seen on the longest wires of this layout.
BASE_PS = 2.0
WIRE_PS_PER_FF = 0.6
PERIOD_PS = 1.0

BLOCKED_LAYERS = [f"M{level}" for level in range(1, 9)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP")}
WORST_ROWS = 5
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail, misses=()):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.lines += [f"  {miss}" for miss in misses]
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def text(self, line=""):
        self.lines.append(line)


def microns(nanometres):
    return f"{nanometres / 1000:.3f}"


def rect_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def side(rect, size):
    sides = [name for name, touches in (("west", rect[0] == 0), ("east", rect[2] == size[0]),
                                        ("south", rect[1] == 0), ("north", rect[3] == size[1])) if touches]
    return "+".join(sides) or "inside"


# LEF
def read_abstract(path):
    design = {"size": None, "pins": {}, "obstructions": defaultdict(list)}
    section = None
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            design["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            design["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obstructions"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section:
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            else:
                design["obstructions"][layer].append(rect)
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] != ";":
            section = None
        elif key == "END" and section == "obstructions":
            section = None
    return design


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["CLASS"]:
                classes[master] = tuple(words[1:3])
                master = None
    return classes


# DEF
def read_layout(path):
    text = Path(path).read_text()
    scale = 1000.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [round(int(value) * scale) for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": tuple(die), "pins": {}, "components": Counter(), "straps": defaultdict(list)}

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"^\s*- (\S+) (\S+)", entry)
        if found:
            design["components"][found.group(2)] += 1

    for entry in section("PINS").split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        design["pins"][tokens[1].replace("\\", "")] = pin
        ports = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT" or (word in ("LAYER", "PLACED", "FIXED", "COVER") and not ports):
                ports.append({"shapes": [], "at": (0, 0), "orient": "N"})
            if word == "LAYER":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                ports[-1]["shapes"].append((tokens[index + 1], values))
                index += 5
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (int(tokens[index + 1]), int(tokens[index + 2]))
                ports[-1]["orient"] = tokens[index + 3]
                index += 3
            index += 1
        for port in ports:
            turn = ORIENTATIONS[port["orient"]]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(port["at"][0] + x for x, _ in corners)
                ys = sorted(port["at"][1] + y for _, y in corners)
                pin["shapes"].append((layer, tuple(round(value * scale) for value in (xs[0], ys[0], xs[1], ys[1]))))

    nets = re.split(r"^\s*- ", section("SPECIALNETS"), flags=re.M)
    for net in nets:
        name = net.split(maxsplit=1)[0] if net.strip() else ""
        pattern = rf"(?:ROUTED|NEW) {SUPPLY_LAYER} (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, net):
            x0, y0, half = int(x0), int(y0), int(width) / 2
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            design["straps"][name].append(tuple(round(value * scale) for value in rect))
    return design


# PINS AND OUTLINE
def where(shapes, size):
    return ", ".join(f"{side(rect, size)} {layer} {rect_text(rect)}" for layer, rect in shapes) or "nothing"


def check_pins(report, abstract, layout):
    size = abstract["size"] or (0, 0)
    die = layout["die"]
    report.item("outline.size", die[:2] == (0, 0) and size == die[2:],
                f"LEF {microns(size[0])} x {microns(size[1])} um, DEF die {rect_text(die)}")

    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in SUPPLIES.values()}
    missing = sorted(set(layout["pins"]) - set(signals))
    extra = sorted(set(signals) - set(layout["pins"]))
    report.item("pins.names", not missing and not extra,
                f"{len(signals)} signal pins in the LEF, {len(layout['pins'])} in the DEF",
                [f"{name} is in the DEF only" for name in missing] + [f"{name} is in the LEF only" for name in extra])

    wrong_direction = []
    wrong_shape = []
    common = sorted(set(signals) & set(layout["pins"]))
    for name in common:
        lef = signals[name]
        placed = layout["pins"][name]
        if lef["direction"] != placed["direction"]:
            wrong_direction.append(f"{name} is {lef['direction']} in the LEF, {placed['direction']} in the DEF")
        lef_shapes = sorted(lef["shapes"])
        def_shapes = sorted(placed["shapes"])
        if lef_shapes != def_shapes:
            wrong_shape.append(f"{name} on {where(lef_shapes, size)} in the LEF, "
                               f"on {where(def_shapes, size)} in the DEF")
    report.item("pins.directions", not wrong_direction, f"{len(common)} pins compared", wrong_direction)
    report.item("pins.shapes", not wrong_shape, f"{len(common)} pins compared on side, layer and rectangle",
                wrong_shape)
    sides = Counter(side(rect, size) for name in common for _, rect in signals[name]["shapes"])
    layers = Counter(layer for name in common for layer, _ in signals[name]["shapes"])
    report.text("  sides " + ", ".join(f"{name} {count}" for name, count in sorted(sides.items()))
                + "; layers " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))


# OBSTRUCTIONS AND SUPPLY PINS
def check_obstructions(report, abstract):
    die = (0, 0) + abstract["size"]
    obstructions = abstract["obstructions"]
    open_layers = [layer for layer in BLOCKED_LAYERS if not any(inside(die, rect) for rect in obstructions[layer])]
    report.item("obstructions.whole", not open_layers, f"{', '.join(BLOCKED_LAYERS)} blocked over the whole die",
                [f"{layer} is not blocked whole" for layer in open_layers])

    pins = [rect for name in SUPPLIES for layer, rect in abstract["pins"].get(name, {"shapes": []})["shapes"]
            if layer == SUPPLY_LAYER]
    blocked = obstructions[SUPPLY_LAYER]
    on_pins = [rect for rect in blocked if any(overlaps(rect, pin) for pin in pins)]
    crossing = [(a, b) for a, b in combinations(blocked, 2) if overlaps(a, b)]
    covered = sum(area(rect) for rect in blocked) + sum(area(rect) for rect in pins)
    report.item("obstructions.top", not on_pins and not crossing and covered == area(die),
                f"{SUPPLY_LAYER} blocked outside its {len(pins)} supply pins by {len(blocked)} rectangles, "
                f"{covered / area(die):.4f} of the die covered",
                [f"{rect_text(rect)} covers a supply pin" for rect in on_pins[:5]])


def read_sources(path):
    sources = {}
    for net in SUPPLIES:
        found = re.search(rf"^sources\.{net} = (.*)$", Path(path).read_text(), re.M)
        sources[net] = [(round(float(x) * 1000), round(float(y) * 1000))
                        for layer, x, y in re.findall(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]', found.group(1))
                        if layer == SUPPLY_LAYER] if found else []
    return sources


def check_strap_pins(report, abstract, layout):
    straps = {net: Counter(layout["straps"][net]) for net in SUPPLIES}
    for net, use in SUPPLIES.items():
        pin = abstract["pins"].get(net)
        if pin is None:
            report.item(f"supply.{net}", False, "no pin in the LEF")
            continue
        pins = Counter(rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER)
        misses = [f"{net} pin on {layer}" for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
        for rect in sorted((pins - straps[net]).elements()):
            owner = next((other for other in SUPPLIES if other != net and rect in straps[other]), None)
            misses.append(f"{net} pin {rect_text(rect)} is no {SUPPLY_LAYER} strap of {net}"
                          + (f", but a strap of {owner}" if owner else ""))
        misses += [f"{net} strap {rect_text(rect)} is no pin" for rect in sorted((straps[net] - pins).elements())]
        report.item(f"supply.{net}", pin["use"] == use and not misses,
                    f"USE {pin['use']}, {sum(pins.values())} rectangles against the DEF's "
                    f"{sum(straps[net].values())} {net} straps of {SUPPLY_LAYER}, each strap a pin", misses[:10])


def check_supplies(report, abstract, layout, sources):
    for net, use in SUPPLIES.items():
        pin = abstract["pins"].get(net)
        if pin is None:
            report.item(f"supply.{net}", False, "no pin in the LEF")
            continue
        rects = [rect for layer, rect in pin["shapes"]]
        off_layer = [layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
        off_strap = [rect for rect in rects if not any(inside(rect, strap) for strap in layout["straps"][net])]
        points = sources.get(net, []) if sources is not None else []
        unfed = [point for point in points
                 if not any(rect[0] < point[0] < rect[2] and rect[1] < point[1] < rect[3] for rect in rects)]
        empty = [rect for rect in rects if sources is not None
                 and not any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for x, y in points)]
        misses = [f"{net} pin on {layer}" for layer in off_layer]
        misses += [f"{net} pin {rect_text(rect)} lies on no {SUPPLY_LAYER} strap of {net}" for rect in off_strap]
        misses += [f"{net} feed point ({microns(x)} {microns(y)}) lies in no pin" for x, y in unfed[:5]]
        misses += [f"{net} pin {rect_text(rect)} holds no feed point" for rect in empty[:5]]
        fed = f", {len(points)} feed points of the drop analysis inside them" if sources is not None else ""
        report.item(f"supply.{net}", pin["use"] == use and not misses,
                    f"USE {pin['use']}, {len(rects)} rectangles on the {net} straps of {SUPPLY_LAYER}{fed}", misses)


def settings_text(path):
    """A settings file with the files that it sources ahead of its own lines, as Tcl reads them."""
    text = path.read_text()
    return re.sub(r"^source \[file dirname \[info script\]\]/(\S+)$",
                  lambda found: settings_text(path.parent / found.group(1)), text, flags=re.M)


def outline_setting(outline, name):
    path = Path(__file__).resolve().parent.parent / "flow" / "outlines" / f"{outline}.tcl"
    found = re.findall(rf"^set {name} (\S+)$", settings_text(path), re.M)
    if not found:
        sys.exit(f"compare_views: no {name} in {path}")
    return found[-1]


# NETLISTS AND PARASITICS
def read_netlist(path):
    cells = Counter()
    ports = set()
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^ (\w+) (\\\S+|\S+)\s*\(", line)
        if found and found.group(1) not in VERILOG_WORDS:
            cells[found.group(1)] += 1
        found = re.match(r"^ (input|output|inout) (?:\[\d+:\d+\] )?(\S+);", line)
        if found:
            ports.add((found.group(1), found.group(2)))
    return cells, ports


def check_netlists(report, layout, classes, netlist, pg_netlist):
    physical = {master for master, kind in classes.items() if kind in PHYSICAL_CLASSES or master.startswith("DECAP")}
    logical = Counter({master: count for master, count in layout["components"].items() if master not in physical})
    dropped = sum(count for master, count in layout["components"].items() if master in physical)
    for name, path in (("netlist", netlist), ("netlist.power", pg_netlist)):
        cells, ports = read_netlist(path)
        stray = sorted(master for master in cells if master in physical)
        differ = sorted(master for master in set(cells) | set(logical) if cells[master] != logical[master])
        misses = [f"{master} in the netlist" for master in stray]
        misses += [f"{master}: {cells[master]} in the netlist, {logical[master]} in the DEF" for master in differ[:5]]
        supplies = {port for direction, port in ports if port in SUPPLIES}
        if name == "netlist.power" and supplies != set(SUPPLIES):
            misses.append(f"supply ports {sorted(supplies)}, wants {sorted(SUPPLIES)}")
        report.item(name, not misses, f"{Path(path).name}: {sum(cells.values())} instances, as the DEF's "
                    f"{sum(logical.values())} without its {dropped} fillers, decap and taps", misses)


def undated(path):
    return re.sub(rb"^\*DATE .*$", b"", Path(path).read_bytes(), count=1, flags=re.M)


def check_parasitics(report, spefs, signoff):
    texts = [undated(path) for path in spefs]
    nets = texts[0].count(b"\n*D_NET ")
    same = all(text == texts[0] for text in texts)
    report.item("parasitics", same and nets > 0,
                f"{nets} nets; the platform's rules hold one RC model, so "
                f"{' and '.join(Path(path).name for path in spefs)} are the same extraction"
                if same else "the corners' parasitics differ, though the rules hold one RC model")
    if signoff is None:
        report.text("NOTE parasitics.signoff: no sign-off run to compare with")
        return
    theirs = sorted(Path(signoff).glob("*.spef"))
    differ = [path.name for path in theirs if undated(path) != texts[0]]
    report.item("parasitics.signoff", bool(theirs) and not differ,
                f"the same as sign-off's {', '.join(path.name for path in theirs) or 'parasitics (none found)'}"
                + (f", except {', '.join(differ)}" if differ else ""))


# TIMING
def read_slacks(path):
    clocks = {}
    ports = {}
    periods = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "port":
            ports[fields[1]] = (fields[2], [float(value) for value in fields[3:]])
        elif fields[0] == "period":
            periods[fields[1]] = (float(fields[2]), float(fields[3]))
    return clocks, ports, periods


def input_capacitances(path):
    text = Path(path).read_text()
    return {pin.group(1): float(pin.group(2)) for pin in
            re.finditer(r'pin\("([^"]+)"\) \{\s*direction : input;[^}]*?\n      capacitance : ([0-9.]+);', text)}


def limits(check, capacitance):
    wire = WIRE_PS_PER_FF * capacitance
    return (-(BASE_PS + wire), BASE_PS if check == "setup" else BASE_PS + wire)


def minimum_periods(path):
    periods = {}
    text = Path(path).read_text()
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        found = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)',
                          pin.group(2))
        if found:
            periods[pin.group(1)] = float(found.group(1))
    return periods


def row_text(check, row):
    port, signed, bare, modelled, error, credit, low, high = row
    return (f"  {port:<20} {check:<6} {signed:>8.1f} {bare:>16.1f} {modelled:>8.1f} {error:>+13.1f}  "
            f"{low:>+5.1f} .. {high:>+4.1f}")


def check_timing(report, directory, library, mode, corner):
    clocks, flat, periods = read_slacks(Path(directory) / f"flat_{mode}_{corner}.tsv")
    _, model, _ = read_slacks(Path(directory) / f"chip_{mode}_{corner}.tsv")
    report.text()
    report.text(f"TIMING {mode} {corner}")
    for clock, (pin, early, late) in sorted(clocks.items()):
        report.text(f"  {clock} budgets count from {pin}, early {early:.1f} ps, late {late:.1f} ps")

    modelled_periods = minimum_periods(library)
    wrong_periods = []
    for clock, (period, slack) in sorted(periods.items()):
        wanted = period - slack
        found = modelled_periods.get(clock)
        if found is None or abs(found - wanted) > PERIOD_PS:
            wrong_periods.append(f"{clock}: {found} ps in the model, {wanted:.1f} ps from the flat slack")
    report.item(f"period.{mode}.{corner}", bool(periods) and not wrong_periods,
                ", ".join(f"{clock} {modelled_periods.get(clock, math.nan):.1f} ps" for clock in sorted(periods))
                + f" in {Path(library).name}, as the flat worst slack between registers gives", wrong_periods)

    capacitances = input_capacitances(library)
    rows = {"setup": [], "hold": []}
    misses = []
    for port, (direction, (setup, hold, setup_bare, hold_bare)) in sorted(flat.items()):
        if port in clocks:
            continue
        if port not in model:
            misses.append(f"{port} is missing from the top")
            continue
        for check, signed, bare, modelled in (("setup", setup, setup_bare, model[port][1][0]),
                                              ("hold", hold, hold_bare, model[port][1][1])):
            if math.isinf(bare) and math.isinf(modelled):
                continue
            if math.isinf(bare) or math.isinf(modelled):
                misses.append(f"{port} {check}: {bare} flat, {modelled} in the model")
                continue
            low, high = limits(check, capacitances.get(port, 0.0) if direction == "input" else 0.0)
            rows[check].append((port, signed, bare, modelled, modelled - bare, signed - bare, low, high))

    report.text("  check  ports  worst flat  worst model  model - flat, no credit  credit  widest tolerance")
    for check, found in rows.items():
        if not found:
            misses.append(f"no port has a {check} figure")
            continue
        errors = [row[4] for row in found]
        credits = [row[5] for row in found]
        report.text(f"  {check:<6} {len(found):>5}  {min(row[1] for row in found):>10.1f}  "
                    f"{min(row[3] for row in found):>11.1f}  {min(errors):>13.1f} .. {max(errors):>+6.1f}  "
                    f"{max(credits):>6.1f}  {min(row[6] for row in found):>+7.1f} .. "
                    f"{max(row[7] for row in found):>+5.1f}")
        for port, signed, bare, modelled, error, credit, low, high in found:
            if not low <= error <= high:
                misses.append(f"{port} {check}: model {modelled:.1f} ps against flat {bare:.1f} ps, {error:+.1f}, "
                              f"tolerance {low:+.1f} .. {high:+.1f}")
    outside = len(misses)

    heading = "check     flat  flat, no credit    model  model - flat    tolerance"
    report.text(f"  worst differences    {heading}")
    for check, found in rows.items():
        for row in sorted(found, key=lambda row: -abs(row[4]))[:WORST_ROWS]:
            report.text(row_text(check, row))
    report.text(f"  worst flat slack     {heading}")
    for check, found in rows.items():
        for row in sorted(found, key=lambda row: row[1])[:3]:
            report.text(row_text(check, row))
    report.item(f"timing.{mode}.{corner}", not misses,
                f"{len(rows['setup'])} setup and {len(rows['hold'])} hold figures, {outside} outside the tolerance",
                misses[:20])


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the final layout and its flat timing.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--sources", help="feed points of the drop analysis")
    parser.add_argument("--netlist", help="netlist without fillers, decap and taps")
    parser.add_argument("--pg-netlist", help="the same with supply ports")
    parser.add_argument("--spef", nargs="+", help="parasitics of each corner")
    parser.add_argument("--signoff-parasitics", help="folder of the sign-off run's parasitics")
    parser.add_argument("--timing", help="folder with the flat and model figures")
    parser.add_argument("--libraries", help="folder with the Liberty models")
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--outline", default="base", help="outline whose settings say what the supply pins are")
    parser.add_argument("--out", help="report file, beside the printed report")
    args = parser.parse_args()
    supply_pins = outline_setting(args.outline, "supply_pins")
    if supply_pins not in ("bumps", "straps"):
        sys.exit(f"compare_views: supply_pins of {args.outline} is {supply_pins}, not bumps or straps")

    abstract = read_abstract(args.lef)
    layout = read_layout(args.def_file)
    report = Report()
    report.text(f"VIEWS {Path(args.lef).name} against {Path(args.def_file).name}")
    check_pins(report, abstract, layout)
    if supply_pins == "straps":
        check_obstructions(report, abstract)
        check_strap_pins(report, abstract, layout)
    elif args.sources:
        check_obstructions(report, abstract)
        check_supplies(report, abstract, layout, read_sources(args.sources))
    if args.netlist and args.pg_netlist:
        lef = Path(args.platform) / "lef"
        classes = read_classes([lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")])
        check_netlists(report, layout, classes, args.netlist, args.pg_netlist)
    if args.spef:
        check_parasitics(report, args.spef, args.signoff_parasitics)
    if args.timing:
        report.text()
        report.text("Flat is the final netlist with its parasitics under the project's SDC, as sign-off times it,")
        report.text("with and without the clock reconvergence credit that a top can't take. Model is the Liberty")
        report.text("model in a top of the same ports under the same budgets. Slacks in ps, clocked paths only.")
        for mode in args.modes:
            for corner in args.corners:
                name = f"corinna_zc_{corner}.lib" if mode == "func" else f"corinna_zc_{mode}_{corner}.lib"
                check_timing(report, args.timing, Path(args.libraries or args.timing) / name, mode, corner)

    report.text()
    report.text(f"compare_views: {report.passed} passed, {report.failed} failed")
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
