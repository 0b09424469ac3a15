#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import shutil
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from drc_windows import MARGIN_UM, Grid, read_def, read_die, read_run, read_sizes, seed_of

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
# Sections that lay no shape in the GDS, so a difference there is only noted
NO_SHAPES = {"SCANCHAINS", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS"}
# Sections read shape by shape; every other section must be the same in both DEFs.
COMPARED = {"VIAS", "COMPONENTS", "PINS", "NETS"}
SECTION = re.compile(r"^\s*([A-Z]+)\s+\d+\s*;\s*$")
LIST_LINES = {
    "def": re.compile(r"^def (\S+) sha256 ([0-9a-f]{64})$"),
    "start": re.compile(r"^start (\S+) sha256 ([0-9a-f]{64})$"),
    "grid": re.compile(r"^grid (\d+) (\d+)$"),
    "margin": re.compile(r"^margin (\d+(?:\.\d+)?)$"),
    "windows": re.compile(r"^windows (\d+)$"),
    "window": re.compile(r"^window (\d+) (\d+) shapes (\d+) nets (\d+) instances (\d+) pins (\d+)$"),
}


# LEF

def read_tech(paths):
    """Default width of each routing layer and the box and metal layers of each via, in um."""
    widths, vias = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"\bTYPE\s+ROUTING\b", body) and width:
                widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            layers, points = [], []
            for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
                layers.append(layer)
                for values in re.findall(r"RECT\s+([^;]*);", rect):
                    numbers = [float(value) for value in values.split()]
                    points += [numbers[0:2], numbers[2:4]]
            if points:
                vias[name] = (bounds(points), layers)
    return widths, vias


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def bounds(points):
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF

def split_def(path):
    """The statements outside the sections, and each section's body, by name."""
    header, sections = [], {}
    lines = Path(path).read_text(errors="replace").splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        match = SECTION.match(line)
        if not match:
            if line.strip() and not line.strip().startswith("#") and line.split() != ["END", "DESIGN"]:
                header.append(" ".join(line.split()))
            continue
        name, body = match.group(1), []
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise ValueError(f"{path}: section {name} has no END")
        index += 1
        sections[name] = "\n".join(body)
    return header, sections


def statements(body, where):
    """Each '- name ... ;' statement of a section as its words, with parentheses split off."""
    items = {}
    for chunk in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        chunk = chunk.strip()
        if not chunk.endswith(";"):
            raise ValueError(f"{where}: a statement does not end with ';': {chunk[:80]}")
        words = chunk[:-1].replace("(", " ( ").replace(")", " ) ").split()
        if words[0] in items:
            raise ValueError(f"{where}: {words[0]} is defined twice")
        items[words[0]] = words[1:]
    return items


def groups(words):
    """Words split at each '+'."""
    parts = [[]]
    for word in words:
        if word == "+":
            parts.append([])
        else:
            parts[-1].append(word)
    return parts


def numbers_in(words):
    """The points '( x y )' among words."""
    points, index = [], 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            points.append([int(value) for value in words[index + 1:end][:2]])
            index = end
        index += 1
    return points


def def_vias(section, where):
    """Box (DEF units, about the via's origin) and metal layers of each via of the VIAS section."""
    vias = {}
    for name, words in statements(section, where).items():
        parts = {part[0]: part[1:] for part in groups(words)[1:] if part}
        if "VIARULE" in parts:
            cut_x, cut_y = (int(value) for value in parts["CUTSIZE"])
            bottom, _, top = parts["LAYERS"]
            space_x, space_y = (int(value) for value in parts["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in parts["ENCLOSURE"])
            rows, columns = (int(value) for value in parts.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in parts.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in parts.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            corners = []
            for enclosure_x, enclosure_y, offset_x, offset_y in ((bottom_x, bottom_y, *offsets[0:2]),
                                                                 (top_x, top_y, *offsets[2:4])):
                corners += [[origin_x + offset_x - half_x - enclosure_x, origin_y + offset_y - half_y - enclosure_y],
                            [origin_x + offset_x + half_x + enclosure_x, origin_y + offset_y + half_y + enclosure_y]]
            vias[name] = (bounds(corners), [bottom, top])
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
            points = numbers_in(words)
            if not points:
                raise ValueError(f"{where}: via {name} has no shape that is read here")
            vias[name] = (bounds(points), layers)
    return vias


def point_of(values, previous):
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y, int(values[2]) if len(values) > 2 else None)


def piece_shapes(words, vias, where):
    """The wires, vias and patches of one piece of regular wiring, from its layer to the next NEW."""
    layer, shapes, point, mask, index = words[0], [], None, None, 1
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            mask = words[index + 1] if word == "MASK" else mask
            index += 2
        elif word in ("(", "VIRTUAL"):
            start = index + (word == "VIRTUAL")
            end = words.index(")", start)
            if point is None and "*" in words[start + 1:end]:
                raise ValueError(f"{where}: '*' in the first point of a piece")
            new = point_of(words[start + 1:end], point)
            if word == "(" and point is not None:
                ends = sorted((point, new), key=lambda item: item[:2])
                shapes.append(("wire", layer, mask, ends[0], ends[1]))
            point, mask, index = new, None, end + 1
        elif word == "RECT":
            if point is None:
                raise ValueError(f"{where}: RECT before any point")
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append(("rect", layer, mask, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            mask, index = None, index + 7
        else:
            if point is None:
                raise ValueError(f"{where}: via {word} before any point")
            if word not in vias:
                raise ValueError(f"{where}: via {word} is defined in neither the DEF nor the LEF")
            orient = words[index + 1] if index + 1 < len(words) and words[index + 1] in ORIENTS else None
            shapes.append(("via", word, mask, point[0], point[1], orient or "N"))
            metals = [name for name in vias[word][1] if name != layer]
            layer = metals[0] if metals else layer
            mask, index = None, index + (2 if orient else 1)
    return shapes


def net_shapes(words, vias, where):
    """The connections of a net and the shapes of its regular wiring."""
    parts = groups(words)
    connections = frozenset(tuple(pair) for pair in zip(parts[0][1::4], parts[0][2::4]))
    shapes = []
    for part in parts[1:]:
        if part and part[0] in ("SUBNET", "VPIN"):
            raise ValueError(f"{where}: {part[0]} wiring is not read here")
        if part and part[0] in ROUTING:
            piece = []
            for word in part[1:] + ["NEW"]:
                if word == "NEW":
                    if piece:
                        shapes += piece_shapes(piece, vias, where)
                    piece = []
                else:
                    piece.append(word)
    return connections, Counter(shapes)


def pin_boxes(words, vias):
    """Boxes of a pin's placed ports, in DEF units."""
    ports, boxes = [[]], []
    for part in groups(words)[1:]:
        if part and part[0] == "PORT":
            ports.append([])
        elif part:
            ports[-1].append(part)
    for port in ports:
        shapes, place = [], None
        for part in port:
            if part[0] in ("LAYER", "POLYGON"):
                shapes.append(bounds(numbers_in(part)))
            elif part[0] == "VIA":
                x, y = numbers_in(part)[0]
                left, bottom, right, top = vias[part[1]][0]
                shapes.append((x + left, y + bottom, x + right, y + top))
            elif part[0] in PLACEMENT:
                place = (*numbers_in(part)[0], part[-1])
        if not place:
            continue
        x, y, orient = place
        for left, bottom, right, top in shapes:
            if orient != "N":
                # Any other orientation is bounded by the pin's reach about its placement point.
                reach = max(abs(left), abs(bottom), abs(right), abs(top))
                left, bottom, right, top = -reach, -reach, reach, reach
            boxes.append((x + left, y + bottom, x + right, y + top))
    return boxes


def component_key(words):
    for part in groups(words)[1:]:
        if part and part[0] in PLACEMENT:
            x, y = numbers_in(part)[0]
            return (words[0], x, y, part[-1])
    return (words[0], None)


def shape_box(shape, widths, vias):
    """The box of a wire, via or patch in DEF units, with each wire grown by its half width or extension."""
    if shape[0] == "wire":
        _, layer, _, (x1, y1, extension1), (x2, y2, extension2) = shape
        grow = max(widths[layer] / 2, extension1 or 0, extension2 or 0)
        return (min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow)
    if shape[0] == "via":
        _, name, _, x, y, orient = shape
        left, bottom, right, top = vias[name][0]
        if orient != "N":
            reach = max(abs(left), abs(bottom), abs(right), abs(top))
            left, bottom, right, top = -reach, -reach, reach, reach
        return (x + left, y + bottom, x + right, y + top)
    return shape[3:]


class Layout:
    """The sections of one DEF that a metal-only change may alter."""

    def __init__(self, path, sizes, tech_widths, tech_vias):
        self.path = Path(path)
        self.digest = hashlib.sha256(self.path.read_bytes()).hexdigest()
        self.units, self.die = read_die(self.path.read_text(errors="replace"))
        _, instances, _ = read_def(path, sizes)
        self.instance_boxes = {name: box for name, _, box in instances}
        self.header, self.sections = split_def(path)
        for name in COMPARED:
            if name not in self.sections and name != "VIAS":
                raise ValueError(f"{path}: no {name} section")

        self.widths = {layer: width * self.units for layer, width in tech_widths.items()}
        self.vias = {name: ([value * self.units for value in box], layers)
                     for name, (box, layers) in tech_vias.items()}
        self.vias.update(def_vias(self.sections.get("VIAS", ""), f"{path}, VIAS"))
        # A via's layers are kept to its metals, which the wiring after it continues on.
        self.vias = {name: (box, sorted(set(layers) & set(self.widths))) for name, (box, layers) in self.vias.items()}
        for words in statements(self.sections.get("NONDEFAULTRULES", ""), f"{path}, NONDEFAULTRULES").values():
            for part in groups(words)[1:]:
                if part[:1] == ["LAYER"] and "WIDTH" in part:
                    width = int(part[part.index("WIDTH") + 1])
                    self.widths[part[1]] = max(self.widths.get(part[1], 0), width)

        self.components = {name: component_key(words)
                           for name, words in statements(self.sections["COMPONENTS"], f"{path}, COMPONENTS").items()}
        self.pins = statements(self.sections["PINS"], f"{path}, PINS")
        self.nets = {}
        for name, words in statements(self.sections["NETS"], f"{path}, NETS").items():
            self.nets[name] = net_shapes(words, self.vias, f"{path}, net {name}")

    def box_um(self, box):
        return tuple(value / self.units for value in box)


# CHANGES

def changes(eco, start):
    """Boxes in um of every shape that differs between the layouts, with what they belong to; problems raise."""
    if eco.units != start.units or eco.die != start.die:
        raise ValueError("the DEFs differ in units or die")
    if eco.header != start.header:
        differ = sorted(set(eco.header) ^ set(start.header)) or ["the same statements, in another order"]
        raise ValueError(f"statements outside the sections differ: {differ[0]}")
    notes = []
    for name in sorted(set(eco.sections) | set(start.sections)):
        if name in COMPARED or eco.sections.get(name) == start.sections.get(name):
            continue
        if name in NO_SHAPES:
            notes.append(f"section {name} differs, which lays no shape")
        else:
            raise ValueError(f"section {name} differs, and its shapes are not mapped here")
    for name in sorted(set(eco.vias) & set(start.vias)):
        if eco.vias[name] != start.vias[name]:
            raise ValueError(f"via {name} is defined otherwise in the two DEFs")

    found = []
    for name in sorted(set(eco.nets) | set(start.nets)):
        new_connections, new_shapes = eco.nets.get(name, (frozenset(), Counter()))
        old_connections, old_shapes = start.nets.get(name, (frozenset(), Counter()))
        if new_shapes == old_shapes:
            if new_connections != old_connections:
                notes.append(f"net {name}: connections differ, wiring is the same")
            continue
        for layout, shapes in ((eco, new_shapes - old_shapes), (start, old_shapes - new_shapes)):
            for shape in shapes:
                try:
                    box = shape_box(shape, layout.widths, layout.vias)
                except KeyError as error:
                    raise ValueError(f"net {name}: no width or via for {error} in {layout.path}")
                found.append(("net", name, layout.box_um(box)))

    for name in sorted(set(eco.components) | set(start.components)):
        if eco.components.get(name) == start.components.get(name):
            continue
        for layout in (eco, start):
            if name in layout.instance_boxes:
                found.append(("instance", name, layout.instance_boxes[name]))

    for name in sorted(set(eco.pins) | set(start.pins)):
        if eco.pins.get(name) == start.pins.get(name):
            continue
        for layout in (eco, start):
            if name in layout.pins:
                try:
                    boxes = pin_boxes(layout.pins[name], layout.vias)
                except (KeyError, ValueError, IndexError) as error:
                    raise ValueError(f"pin {name} of {layout.path}: {error}")
                found += [("pin", name, layout.box_um(box)) for box in boxes]
    return found, notes


def list_windows(args):
    sizes = read_sizes(args.lef)
    widths, vias = read_tech(args.lef)
    try:
        eco = Layout(args.def_file, sizes, widths, vias)
        start = Layout(args.start, sizes, widths, vias)
        found, notes = changes(eco, start)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for note in notes:
        print(f"note: {note}")
    if not found:
        print(f"error: no shape of {args.def_file} differs from {args.start}", file=sys.stderr)
        return 1

    grid = Grid(eco.die)
    windows = defaultdict(lambda: {"shapes": 0, "net": set(), "instance": set(), "pin": set()})
    for kind, name, box in found:
        for square in grid.touching(box):
            windows[square]["shapes"] += 1
            windows[square][kind].add(name)

    lines = [f"# Written by scripts/eco_windows.py list: the DRC windows whose clip of {MARGIN_UM} um touches a shape",
             "# that the first DEF adds, moves or removes against the second.",
             f"def {args.def_file} sha256 {eco.digest}",
             f"start {args.start} sha256 {start.digest}",
             f"grid {grid.columns} {grid.rows}",
             f"margin {MARGIN_UM}",
             f"windows {len(windows)}"]
    for square in sorted(windows):
        window = windows[square]
        lines.append(f"window {square[0]} {square[1]} shapes {window['shapes']} nets {len(window['net'])} "
                     f"instances {len(window['instance'])} pins {len(window['pin'])}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    names = {kind: {name for other, name, _ in found if other == kind} for kind in ("net", "instance", "pin")}
    wiring = sum(1 for kind, _, _ in found if kind == "net")
    print(f"changed: {count(wiring, 'wire or via shape')} of {count(len(names['net']), 'net')}, "
          f"{count(len(names['instance']), 'instance')}, {count(len(names['pin']), 'pin')}; "
          f"{len(windows)} of {grid.columns * grid.rows} windows hold them, written to {args.out}")
    for square in sorted(windows):
        left, bottom, right, top = grid.box(square)
        window = windows[square]
        what = sorted(window["net"]) + sorted(window["instance"]) + [f"pin {name}" for name in sorted(window["pin"])]
        print(f"  {square} at x {left:.1f} to {right:.1f}, y {bottom:.1f} to {top:.1f} um: "
              f"{window['shapes']} shapes of {', '.join(what[:6])}{' ...' if len(what) > 6 else ''}")
    return 0


# LIST AND RUNS

def read_list(path, def_file):
    """The listed squares and the grid of the ECO DEF, or the problems that stop the check."""
    try:
        text = path.read_text()
        digest = hashlib.sha256(def_file.read_bytes()).hexdigest()
        _, die = read_die(def_file.read_text(errors="replace"))
    except (OSError, AttributeError) as error:
        return None, [], None, [f"cannot read the list or the DEF: {error}"]
    grid = Grid(die)
    entries, squares, problems = {}, [], []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        for key, pattern in LIST_LINES.items():
            if match := pattern.match(line):
                if key == "window":
                    squares.append((int(match.group(1)), int(match.group(2))))
                elif key in entries:
                    problems.append(f"{path}:{number}: a second '{key}' line")
                else:
                    entries[key] = match.groups()
                break
        else:
            problems.append(f"{path}:{number}: unparsed line: {line}")

    missing = [key for key in LIST_LINES if key not in ("window", "start") and key not in entries]
    if missing:
        problems.append(f"{path}: no {', '.join(missing)} line")
        return grid, squares, digest, problems
    if entries["def"][1] != digest:
        problems.append(f"{path} lists the windows of another DEF (sha256 {entries['def'][1][:12]}), "
                        f"not {def_file} ({digest[:12]})")
    if tuple(int(value) for value in entries["grid"]) != (grid.columns, grid.rows):
        problems.append(f"{path} is on a grid of {' x '.join(entries['grid'])}, the DEF's is "
                        f"{grid.columns} x {grid.rows}")
    if float(entries["margin"][0]) != MARGIN_UM:
        problems.append(f"{path} took a clip margin of {entries['margin'][0]} um, the deck's is {MARGIN_UM} um")
    if int(entries["windows"][0]) != len(squares):
        problems.append(f"{path} says {entries['windows'][0]} windows and lists {len(squares)}")
    if not squares:
        problems.append(f"{path} lists no window")
    if len(set(squares)) != len(squares):
        problems.append(f"{path} lists a window twice")
    for column, row in squares:
        if column >= grid.columns or row >= grid.rows:
            problems.append(f"{path}: window ({column}, {row}) is off the grid")
    return grid, sorted(set(squares)), digest, problems


def describe(grid, square):
    left, bottom, right, top = grid.box(square)
    return f"window {square} at x {left:.1f} to {right:.1f}, y {bottom:.1f} to {top:.1f} um"


def check(args):
    grid, squares, digest, problems = read_list(args.list, args.def_file)
    drawn = defaultdict(list)
    runs = 0
    for folder in sorted(args.runs, key=lambda folder: (seed_of(folder) or 0, folder.name)):
        if not folder.is_dir():
            problems.append(f"{folder}: no such run folder")
            continue
        if grid is None:
            continue
        report, run_squares, found = read_run(folder, grid, digest)
        problems += found
        if report is None or found:
            continue
        runs += 1
        for square in run_squares:
            drawn[square].append(seed_of(folder) if seed_of(folder) is not None else folder.name)

    for square in squares:
        if drawn[square]:
            print(f"{describe(grid, square)}: seeds {', '.join(str(seed) for seed in drawn[square])}")
    undrawn = [square for square in squares if not drawn[square]]
    for square in undrawn:
        problems.append(f"{describe(grid, square)}: drawn by no passing run")
    print(f"{len(squares) - len(undrawn)} of {len(squares)} listed windows drawn by "
          f"{count(runs, 'passing run')} of {len(args.runs)} given")
    for problem in problems:
        print(f"error: {problem}")
    return 1 if problems else 0


def finished(folder):
    """The sha256 of the DEF that a finished run read, or None."""
    try:
        report = json.loads((folder / "report.json").read_text())
        if report["checks"]["drc"]["status"]:
            return next((digest for path, digest in report["inputs"].items() if path.endswith(".def")), "")
    except (OSError, ValueError, KeyError, TypeError, AttributeError):
        pass
    return None


def seeds(args):
    """Print the next seeds to run, none once every listed window is drawn, a run has a problem or the seeds end."""
    grid, squares, digest, problems = read_list(args.list, args.def_file)
    try:
        config_def = Path(tomllib.loads(args.config.read_text())["files"]["def"])
        if hashlib.sha256(config_def.read_bytes()).hexdigest() != digest:
            problems.append(f"{args.config} has the deck read {config_def}, which is not {args.def_file}")
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{args.config} names no DEF that can be read ({error})")
    if problems:
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        return 1

    # With the configuration on the ECO DEF, a run that read another DEF is left from an earlier one.
    if args.remove_stale:
        for folder in sorted(args.runs.glob("seed_*")):
            if finished(folder) not in (None, digest):
                print(f"removing {folder}, a run of another DEF", file=sys.stderr)
                shutil.rmtree(folder)

    covered = set()
    done = [seed for seed in range(1, args.limit + 1) if finished(args.runs / f"seed_{seed}") is not None]
    for seed in done:
        _, run_squares, found = read_run(args.runs / f"seed_{seed}", grid, digest)
        if found:
            print(f"seed {seed} has a problem, left to the check: {found[0]}", file=sys.stderr)
            return 0
        covered |= set(run_squares)
    wanted = set(squares) - covered
    pool = [seed for seed in range(1, args.limit + 1) if seed not in done]
    print(f"{len(squares) - len(wanted)} of {len(squares)} listed windows drawn, "
          f"{'by the runs of seeds ' + ', '.join(str(seed) for seed in done) if done else 'with no run yet'}",
          file=sys.stderr)
    if wanted and not pool:
        print(f"seeds 1 to {args.limit} have all run, and {count(len(wanted), 'window')} are still undrawn",
              file=sys.stderr)
    if not wanted or not pool:
        return 0

    # Runs of the start DEF only order the seeds, since the draw follows the wiring and the ECO changes it.
    hinted = {}
    start_digest = hashlib.sha256(args.start.read_bytes()).hexdigest() if args.hint else None
    for folder in args.hint:
        _, run_squares, found = read_run(folder, grid, start_digest)
        if found or seed_of(folder) is None:
            print(f"hint {folder} not used: {found[0] if found else 'no seed in its name'}", file=sys.stderr)
            continue
        hinted[seed_of(folder)] = set(run_squares)
    chosen = []
    for _ in range(min(args.count, len(pool))):
        best = max(pool, key=lambda seed: (len(hinted.get(seed, set()) & wanted), -seed))
        if hinted.get(best, set()) & wanted:
            print(f"seed {best} drew {', '.join(map(str, sorted(hinted[best] & wanted)))} on the start DEF",
                  file=sys.stderr)
        chosen.append(best)
        pool.remove(best)
        wanted -= hinted.get(best, set())
    print(" ".join(str(seed) for seed in chosen))
    return 0


def main():
    parser = argparse.ArgumentParser(description="DRC windows of a metal-only ECO and the seeded runs that draw them.")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="list the windows holding shapes that the ECO DEF changes")
    listing.add_argument("--def", dest="def_file", required=True, type=Path, help="the ECO DEF")
    listing.add_argument("--start", required=True, type=Path, help="the DEF that the ECO started from")
    listing.add_argument("--lef", action="append", default=[], help="the technology LEF, cell and macro abstracts")
    listing.add_argument("--out", required=True, type=Path)

    checking = commands.add_parser("check", help="fail unless passing runs drew every listed window")
    checking.add_argument("list", type=Path)
    checking.add_argument("runs", nargs="+", type=Path, help="output folders of signoff run --only drc --seed N")
    checking.add_argument("--def", dest="def_file", required=True, type=Path, help="the ECO DEF that the runs read")

    planning = commands.add_parser("seeds", help="print the next seeds to run")
    planning.add_argument("list", type=Path)
    planning.add_argument("--def", dest="def_file", required=True, type=Path, help="the ECO DEF")
    planning.add_argument("--config", required=True, type=Path, help="the sign-off configuration of the runs")
    planning.add_argument("--runs", required=True, type=Path, help="folder of the seed_N run folders")
    planning.add_argument("--limit", type=int, default=60)
    planning.add_argument("--count", type=int, default=2)
    planning.add_argument("--remove-stale", action="store_true", help="remove the runs of another DEF first")
    planning.add_argument("--start", type=Path, help="the start DEF, which the hint runs read")
    planning.add_argument("--hint", action="append", default=[], type=Path, help="a run of the start DEF")

    args = parser.parse_args()
    if args.command == "seeds" and args.hint and not args.start:
        parser.error("--hint needs --start, the DEF that the hint runs read")
    return {"list": list_windows, "check": check, "seeds": seeds}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
