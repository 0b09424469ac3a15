#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

REMOVABLE = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", re.M)
MACRO_SIZE = re.compile(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        for name, width, height in MACRO_SIZE.findall(Path(path).read_text(errors="replace")):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = sorted((int(y), int(x), orient, int(count), int(step)) for x, y, orient, count, step in ROW.findall(text))
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = [match.groups() for match in map(COMPONENT.match, body.splitlines()) if match]
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Places new cells on the nearest sites that hold only fill or decap.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="lines of: name master x_um y_um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, rows, components = read_def(args.def_file)
    sizes = read_sizes(args.lef, units)
    height = rows[1][0] - rows[0][0]

    # OCCUPANCY
    # Each row lists the spans of its cells; a cell taller than a row covers every row it crosses.
    spans = {y: [] for y, *_ in rows}
    for name, master, x, y, _ in components:
        if master not in sizes:
            raise SystemExit(f"free_sites: no size for {master}")
        width, tall = sizes[master]
        x, y = int(x), int(y)
        for row_y in spans:
            if row_y < y + tall and y < row_y + height:
                spans[row_y].append((x, x + width, name, bool(REMOVABLE.match(master))))

    taken = {y: [] for y in spans}
    lines = []
    for line in Path(args.cells).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, master, near_x, near_y = line.split()
        width = sizes[master][0]
        target = (float(near_x) * units, float(near_y) * units)
        best = None
        for row_y, row_x, orient, count, step in rows:
            if abs(row_y - target[1]) > 20 * units:
                continue
            first = max(0, math.floor((target[0] - 20 * units - row_x) / step))
            last = min(count - width // step, math.ceil((target[0] + 20 * units - row_x) / step))
            for site in range(first, last + 1):
                x = row_x + site * step
                if any(a < x + width and x < b for a, b in taken[row_y]):
                    continue
                cover = [span for span in spans[row_y] if span[0] < x + width and x < span[1]]
                if any(not removable for *_, removable in cover):
                    continue
                distance = math.hypot(x + width / 2 - target[0], row_y + height / 2 - target[1])
                if best is None or distance < best[0]:
                    best = (distance, x, row_y, orient, sorted({span[2] for span in cover}))
        if best is None:
            raise SystemExit(f"free_sites: no free sites for {name} within 20 um of ({near_x}, {near_y})")
        distance, x, row_y, orient, removed = best
        taken[row_y].append((x, x + width))
        for span in list(spans[row_y]):
            if span[2] in removed:
                for other in spans.values():
                    other[:] = [item for item in other if item[2] != span[2]]
        lines.append(f"{name} {master} {x} {row_y} {orient} {distance / units:.2f} {' '.join(removed)}")
        print(f"free_sites: {name} at ({x / units:.3f}, {row_y / units:.3f}) um, {distance / units:.2f} um from its "
              f"target, in place of {len(removed)} fill and decap cells")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
