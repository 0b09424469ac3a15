#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# V1 to V9 in the platform's GDS layer map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
# The deck divides the die evenly into windows of at most 10 um a side.
WINDOW_UM = 10
# The deck clips the GDS to each window with this much around it, and keeps every shape that it touches whole.
MARGIN_UM = 0.6
# A via that crosses the clip edge sticks out of it by its own size, up to 0.28 um for the grid's V5 cuts.
SLACK_UM = 0.5
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
MACRO_SIZE = re.compile(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)
PIECE = re.compile(r"(?:ROUTED|NEW)\s+\w+\s+" + POINT + r"(?:\s+" + POINT + ")?")


# LAYOUT

def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in MACRO_SIZE.findall(text):
            sizes[name] = (float(width), float(height))
    return sizes


def read_die(text):
    """The DEF's database units per um and its die box in um."""
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+" + POINT + r"\s*" + POINT, text).groups()
    return units, [float(value) / units for value in corners]


def read_def(path, sizes):
    """The die, the placed instances (name, master, box in um) and the midpoints of the signal wire segments."""
    text = Path(path).read_text(errors="replace")
    units, die = read_die(text)

    instances = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    unsized = set()
    for name, master, x, y, orient in placed.findall(components):
        if master not in sizes:
            unsized.add(master)
            continue
        x, y = float(x) / units, float(y) / units
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        instances.append((name, master, (x, y, x + width, y + height)))
    if unsized:
        examples = ", ".join(sorted(unsized)[:3])
        raise ValueError(f"no size for {len(unsized)} masters of {path} ({examples}); give their LEF")

    wires = []
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for x1, y1, x2, y2 in PIECE.findall(nets):
        if not x2:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        wires.append(((float(x1) + float(x2)) / 2 / units, (float(y1) + float(y2)) / 2 / units))
    return die, instances, wires


class Grid:
    def __init__(self, die):
        self.left, self.bottom, right, top = die
        self.columns = math.ceil((right - self.left) / WINDOW_UM)
        self.rows = math.ceil((top - self.bottom) / WINDOW_UM)
        self.width = (right - self.left) / self.columns
        self.height = (top - self.bottom) / self.rows

    def box(self, square):
        column, row = square
        x, y = self.left + column * self.width, self.bottom + row * self.height
        return (x, y, x + self.width, y + self.height)

    def at(self, x, y):
        column = min(int((x - self.left) // self.width), self.columns - 1)
        row = min(int((y - self.bottom) // self.height), self.rows - 1)
        return (column, row)

    def inside(self, x, y):
        return 0 <= (x - self.left) / self.width < self.columns and 0 <= (y - self.bottom) / self.height < self.rows

    def touching(self, box, margin=MARGIN_UM):
        """The squares whose clip, the square grown by margin, touches box (left, bottom, right, top in um)."""
        left, bottom, right, top = box
        first_column = max(math.floor((left - margin - self.left) / self.width), 0)
        last_column = min(math.floor((right + margin - self.left) / self.width), self.columns - 1)
        first_row = max(math.floor((bottom - margin - self.bottom) / self.height), 0)
        last_row = min(math.floor((top + margin - self.bottom) / self.height), self.rows - 1)
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]


# WINDOW FILES

def via_box(path):
    layout = db.Layout()
    layout.read(str(path))
    box = db.DBox()
    for cell in layout.top_cells():
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += cell.dbbox_per_layer(index)
    return box


def place_window(grid, path):
    """The grid square that a window file was cut from, read from the bounding box of its vias."""
    box = via_box(path)
    if box.empty():
        raise ValueError(f"{path} holds no via, so its window cannot be placed")
    center = box.center()
    if not grid.inside(center.x, center.y):
        raise ValueError(f"{path}: vias centred at ({center.x:.3f}, {center.y:.3f}), off the die")
    square = grid.at(center.x, center.y)
    left, bottom, right, top = grid.box(square)
    reach = MARGIN_UM + SLACK_UM
    if box.left < left - reach or box.bottom < bottom - reach or box.right > right + reach or box.top > top + reach:
        raise ValueError(f"{path}: vias over {box} reach beyond window {square} and its margin")
    # A sparse window could leave its vias to one side, and its centre in the next square.
    if box.width() < grid.width / 2 or box.height() < grid.height / 2:
        raise ValueError(f"{path}: vias over {box} cover too little of a window to place it")
    return square


# RUNS

def seed_of(folder):
    match = re.search(r"(\d+)$", folder.name)
    return int(match.group(1)) if match else None


def read_run(folder, grid, def_hash):
    """The drc check of a run and the squares of its window files; problems are returned, not raised."""
    problems = []
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        return None, [], [f"{folder}: no drc check in report.json ({error})"]

    inputs = {Path(path).suffix: digest for path, digest in report.get("inputs", {}).items()}
    if inputs.get(".def") != def_hash:
        problems.append(f"{folder}: the run read another DEF (sha256 {str(inputs.get('.def'))[:12]})")
    if check["status"] != "pass":
        failed = "; ".join(f"{item['name']}: {item['text']}" for item in check["items"] if item["status"] != "pass")
        problems.append(f"{folder}: drc {check['status']}: {failed}")

    drawn = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
            if total != grid.columns * grid.rows:
                problems.append(f"{folder}: the deck counts {total} windows, the grid {grid.columns} x {grid.rows}")
    if drawn is None:
        problems.append(f"{folder}: the drc check does not say how many windows it ran on")

    files = {}
    for path in (folder / "drc").glob("window*.gds"):
        if match := re.fullmatch(r"window(\d+)\.gds", path.name):
            files[int(match.group(1))] = path
    if drawn is not None and sorted(files) != list(range(drawn)):
        missing = ", ".join(f"window{number}.gds" for number in sorted(set(range(drawn)) - set(files)))
        problems.append(f"{folder}: {len(files)} window files for the deck's {drawn}; missing {missing or 'none'}")

    squares = {}
    for number in sorted(files):
        try:
            square = place_window(grid, files[number])
        except (ValueError, RuntimeError) as error:
            problems.append(str(error))
            continue
        if square in squares:
            problems.append(f"{folder}: {squares[square].name} and {files[number].name} both lie on window {square}")
        squares[square] = files[number]
    return check, sorted(squares), problems


# REPORT

def census(grid, instances, wires):
    """Logic cells, signal wire segments and macros in every window."""
    windows = {(column, row): [0, 0, set()] for column in range(grid.columns) for row in range(grid.rows)}
    for _, master, (left, bottom, right, top) in instances:
        if right - left >= WINDOW_UM or top - bottom >= WINDOW_UM:
            for square, window in windows.items():
                x1, y1, x2, y2 = grid.box(square)
                if left < x2 and right > x1 and bottom < y2 and top > y1:
                    window[2].add(master)
        elif not NOT_LOGIC.match(master) and grid.inside((left + right) / 2, (bottom + top) / 2):
            windows[grid.at((left + right) / 2, (bottom + top) / 2)][0] += 1
    for x, y in wires:
        if grid.inside(x, y):
            windows[grid.at(x, y)][1] += 1
    return windows


def main():
    parser = argparse.ArgumentParser(description="Coverage of the die's DRC windows by sign-off runs of several seeds.")
    parser.add_argument("runs", nargs="+", type=Path, help="output folders of signoff run --only drc --seed N")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the final DEF that the runs read")
    parser.add_argument("--lef", action="append", default=[], help="abstracts for cell and macro sizes")
    args = parser.parse_args()

    def_hash = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
    try:
        die, instances, wires = read_def(args.def_file, read_sizes(args.lef))
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    grid = Grid(die)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {grid.columns} x {grid.rows} windows "
          f"of {grid.width:.3f} x {grid.height:.3f} um, DEF sha256 {def_hash[:12]}")

    runs = sorted(args.runs, key=lambda folder: (seed_of(folder) is None, seed_of(folder) or 0, folder.name))
    covered, problems = set(), []
    print(f"{'seed':>6}  {'drc':<5}  {'time (s)':>8}  {'stock markers':>13}  {'windows':>7}  {'new':>4}  "
          f"{'covered':>11}")
    for folder in runs:
        check, squares, found = read_run(folder, grid, def_hash)
        problems += found
        if check is None:
            continue
        new = set(squares) - covered
        covered |= new
        stock = check.get("figures", {}).get("drc_stock_markers", {}).get("value", "-")
        label = folder.name if seed_of(folder) is None else seed_of(folder)
        print(f"{label:>6}  {check['status']:<5}  "
              f"{check['seconds']:>8.0f}  {stock:>13}  {len(squares):>7}  {len(new):>4}  "
              f"{len(covered):>4} of {grid.columns * grid.rows}")

    squares = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
    never = [square for square in squares if square not in covered]
    windows = census(grid, instances, wires)
    logic_median = sorted(logic for logic, _, _ in windows.values())[len(windows) // 2]
    wire_median = sorted(wire for _, wire, _ in windows.values())[len(windows) // 2]
    print(f"\nnever drawn: {len(never)} of {grid.columns * grid.rows} (median window: {logic_median} logic cells, "
          f"{wire_median} wire segments)")
    print(f"{'window':>9}  {'x (um)':>15}  {'y (um)':>13}  {'logic cells':>11}  {'wires':>6}  macros")
    for square in never:
        left, bottom, right, top = grid.box(square)
        logic, wire, macros = windows[square]
        print(f"{str(square):>9}  {left:>6.1f} to {right:>5.1f}  {bottom:>5.1f} to {top:>4.1f}  {logic:>11}  "
              f"{wire:>6}  {', '.join(sorted(macros)) or '-'}")

    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
