#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# BUMPS AND PADS
# These repeat the grid stage's bump rule value for value, so that a file written here for a phase is the one
# that the grid stage writes for it.
BUMP_PITCH = 40.0
PAD_HALF = 10.0
POINT_PITCH = 1.6
RAILS = ("VDD", "VSS")
RAIL_OFFSET = {"VDD": 0.0, "VSS": BUMP_PITCH / 2}   # each rail's first bump from the phase, in x and y

# An envelope keeps its points closer than the pitch, so that the squares which sign-off draws around them still
# overlap after rounding to 0.1 um.
ENVELOPE_PITCH = 1.5


def read_grid(def_file):
    """Die corner and each rail's M9 straps (centre x, half width, y range) from the grid stage's DEF."""
    text = Path(def_file).read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"feed_phases: no DIEAREA in {def_file}")
    if int(die.group(1)) or int(die.group(2)):
        sys.exit(f"feed_phases: the die of {def_file} does not start at the origin")
    die_right, die_top = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"feed_phases: no SPECIALNETS in {def_file}")

    straps = defaultdict(list)
    net = None
    for line in section.group(1).splitlines():
        name = re.match(r"\s*- (\S+)", line)
        if name:
            net = name.group(1)
            continue
        wire = re.match(r"\s*(?:\+ ROUTED|NEW) M9 (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$", line)
        if not wire or net not in RAILS:
            continue
        width, x1, y1 = (int(value) for value in wire.group(1, 2, 3))
        x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
        y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
        if x1 != x2:
            sys.exit(f"feed_phases: an M9 wire of {net} is not vertical: {line.strip()}")
        x_min, x_max = x1 - width // 2, x1 + width // 2
        straps[net].append(((x_min + x_max) / 2.0 / dbu, (x_max - x_min) / 2.0 / dbu,
                            min(y1, y2) / dbu, max(y1, y2) / dbu))
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"feed_phases: no M9 straps of {rail} in {def_file}")
    return die_right, die_top, straps


# GRID STAGE RULE
def bump_sites(first_x, first_y, die_right, die_top):
    start_x = first_x - math.floor(first_x / BUMP_PITCH) * BUMP_PITCH
    start_y = first_y - math.floor(first_y / BUMP_PITCH) * BUMP_PITCH
    bumps = []
    x = start_x
    while x <= die_right:
        y = start_y
        while y <= die_top:
            bumps.append((x, y))
            y = y + BUMP_PITCH
        x = x + BUMP_PITCH
    return bumps


def feed_points(straps, bumps):
    """Points as pairs of printed coordinates, in the grid stage's order."""
    count = int(2 * PAD_HALF / POINT_PITCH)
    points = []
    for bump_x, bump_y in bumps:
        for x, half_width, y_min, y_max in straps:
            if abs(x - bump_x) + half_width > PAD_HALF:
                continue
            for index in range(count):
                y = bump_y + (index - (count - 1) / 2.0) * POINT_PITCH
                if y - POINT_PITCH / 2 < y_min or y + POINT_PITCH / 2 > y_max:
                    continue
                points.append(("%.1f" % x, "%.1f" % y))
    return sort_points(points)


def sort_points(points):
    # Tcl's lsort -dictionary: runs of digits compare as integers, letters without case.
    def key(point):
        text = '["M9", %s, %s]' % point
        return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", text)]
    return sorted(points, key=key)


def rail_points(grid, rail, phase_x, phase_y):
    die_right, die_top, straps = grid
    offset = RAIL_OFFSET[rail]
    return feed_points(straps[rail], bump_sites(phase_x + offset, phase_y + offset, die_right, die_top))


def sources_text(points):
    lines = ["[power]"]
    for rail in RAILS:
        listed = ", ".join('["M9", %s, %s]' % point for point in points[rail])
        lines.append(f"sources.{rail} = [{listed}]")
    return "\n".join(lines) + "\n"


# ENVELOPE
# Sign-off holds every M9 node under a feed point's square at the supply, and the squares of one pad row overlap,
# so a row holds a whole stretch of its strap. M9 carries no load, so a point inside that stretch adds nothing,
# and the drop of a row depends only on where its stretch begins and ends. Over a range of phase_y that keeps
# the pattern, the stretch common to every phase is fed here, so the drop of this file bounds that of every
# phase in the range. The solver breaks this a little where a point's square is centred on an M8 to M9 via, which
# reads a few thousandths of a point higher.
def rows_of(points):
    rows = defaultdict(list)
    for x, y in points:
        column = rows[x]
        if column and float(y) - column[-1][-1] > BUMP_PITCH / 2:
            column.append([])
        if not column:
            column.append([])
        column[-1].append(float(y))
    return {x: [(row[0], row[-1], len(row)) for row in column] for x, column in rows.items()}


def envelope_points(grid, rail, phase_x, y_low, y_high):
    # The ends of a cell belong to its neighbours, so the samples stay just inside it.
    steps = round((y_high - y_low) / 0.01)
    samples = [y_low + 1e-6] + [y_low + index * 0.01 for index in range(1, steps)] + [y_high - 1e-6]
    common = None
    for phase_y in samples:
        rows = rows_of(sorted(rail_points(grid, rail, phase_x, phase_y), key=lambda point: float(point[1])))
        shape = {x: [count for _, _, count in column] for x, column in rows.items()}
        if common is None:
            common, first_shape = rows, shape
            continue
        if shape != first_shape:
            sys.exit(f"feed_phases: {rail} changes pattern between phase_y {y_low} and {y_high}")
        common = {x: [(max(first, other[0]), min(last, other[1]), count)
                      for (first, last, count), other in zip(column, rows[x])] for x, column in common.items()}
    points = []
    for x, column in common.items():
        for first, last, _ in column:
            if last < first:
                sys.exit(f"feed_phases: a {rail} row on {x} has no stretch common to phase_y {y_low} to {y_high}")
            count = max(1, math.ceil((last - first) / ENVELOPE_PITCH - 1e-9) + 1)
            step = (last - first) / (count - 1) if count > 1 else 0.0
            points += [(x, "%.1f" % (first + index * step)) for index in range(count)]
    return sort_points(points)


# FEED SPECIFICATIONS
# A rail is fed as at phase X,Y, or as the envelope of X,Y1:Y2 with Y2 left out of the range.
def parse_feed(text):
    match = re.fullmatch(r"(-?[\d.]+),(-?[\d.]+)(?::(-?[\d.]+))?", text)
    if not match:
        raise argparse.ArgumentTypeError(f"a feed is X,Y or X,Y1:Y2 in um, not {text}")
    return tuple(float(value) for value in match.groups() if value is not None)


def feed_points_of(grid, rail, feed):
    if len(feed) == 2:
        return rail_points(grid, rail, *feed)
    return envelope_points(grid, rail, *feed)


def feed_name(feed):
    text = "%05.2f_%05.2f" % feed[:2]
    return text + ("-%05.2f" % feed[2] if len(feed) == 3 else "")


def file_name(feeds):
    if feeds["VDD"] == feeds["VSS"] and len(feeds["VDD"]) == 2:
        return "phase_" + feed_name(feeds["VDD"])
    return "vdd_%s_vss_%s" % (feed_name(feeds["VDD"]), feed_name(feeds["VSS"]))


def write_feeds(grid, feeds, out):
    points = {rail: feed_points_of(grid, rail, feeds[rail]) for rail in RAILS}
    path = Path(out) / f"{file_name(feeds)}.toml"
    path.parent.mkdir(parents=True, exist_ok=True)
    text = f"# written by scripts/feed_phases.py write, {file_name(feeds)}\n" + sources_text(points)
    # An unchanged file keeps its time, so that make does not run sign-off on it again.
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    print(f"feed_phases: {path} with {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
    return path


# PATTERNS
# A rail's points are the straps under its pads, which change with phase_x alone, times the points of each pad
# row, which change with phase_y alone. Both change only where a strap edge, a strap end or the die edge meets a
# pad, so each axis falls into cells between those places.
def cells(breaks):
    edges = sorted({round(value % BUMP_PITCH, 6) for value in breaks} | {0.0, BUMP_PITCH})
    return [(low, high) for low, high in zip(edges, edges[1:]) if high > low]


def x_patterns(grid, rail):
    die_right, _, straps = grid
    offset = RAIL_OFFSET[rail]
    breaks = [x + sign * (PAD_HALF - half) - offset for x, half, _, _ in straps[rail] for sign in (-1, 1)]
    found = []
    for low, high in cells(breaks + [die_right - offset]):
        columns = tuple(sorted({float(x) for x, _ in rail_points(grid, rail, (low + high) / 2, 20.0)}))
        if found and found[-1][2] == columns:
            found[-1][1] = high
        else:
            found.append([low, high, columns])
    sets = [set(columns) for _, _, columns in found]
    return [(low, high, columns, not any(other < set(columns) for other in sets)) for low, high, columns in found]


def y_patterns(grid, rail):
    _, die_top, straps = grid
    offset = RAIL_OFFSET[rail]
    count = int(2 * PAD_HALF / POINT_PITCH)
    breaks = [die_top - offset]
    for _, _, y_min, y_max in straps[rail]:
        for index in range(count):
            shift = (index - (count - 1) / 2.0) * POINT_PITCH
            breaks += [y_min + POINT_PITCH / 2 - shift - offset, y_max - POINT_PITCH / 2 - shift - offset]
    found = []
    for low, high in cells(breaks):
        points = rail_points(grid, rail, 20.0, (low + high) / 2)
        rows = tuple(count for _, _, count in rows_of(sorted(points, key=lambda p: float(p[1])))[points[0][0]])
        if found and found[-1][2] == rows:
            found[-1][1] = high
        else:
            found.append([low, high, rows])
    return found


def patterns(args, grid):
    lines = ["# written by scripts/feed_phases.py patterns",
             "# x cells: rail phase_x_low phase_x_high straps minimal strap_x",
             "# y cells: rail phase_y_low phase_y_high points row_points",
             "# phases are those of the first VDD bump, as the grid stage names them"]
    for rail in RAILS:
        for low, high, columns, minimal in x_patterns(grid, rail):
            lines.append(f"x {rail} {low:6.2f} {high:6.2f} {len(columns):2d} {'yes' if minimal else 'no ':3s} "
                         + " ".join("%.1f" % x for x in columns))
    for rail in RAILS:
        for low, high, rows in y_patterns(grid, rail):
            lines.append(f"y {rail} {low:6.2f} {high:6.2f} {sum(rows):2d} " + " ".join(str(row) for row in rows))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"feed_phases: {args.out}")


# PLAN
# Fewer straps under the pads can only raise the drop, so each rail needs only its minimal strap sets, and these
# are fed at the envelope of the rail's y cell with the fewest points. The two rails are analysed apart, so one
# file carries one cell of each.
def plan(args, grid):
    feeds = {}
    for rail in RAILS:
        low, high, _ = min(y_patterns(grid, rail), key=lambda cell: sum(cell[2]))
        minimal = {}
        for x_low, x_high, columns, keep in x_patterns(grid, rail):
            if keep and columns not in minimal:
                minimal[columns] = round((x_low + x_high) / 2, 2)
        feeds[rail] = [(phase_x, low, high) for (_, phase_x) in sorted((len(columns), phase_x)
                                                                        for columns, phase_x in minimal.items())]
    runs = max(len(feeds[rail]) for rail in RAILS)
    names = []
    for index in range(runs):
        pair = {rail: feeds[rail][index % len(feeds[rail])] for rail in RAILS}
        names.append(write_feeds(grid, pair, args.out).stem)
    (Path(args.out) / "plan.txt").write_text("# written by scripts/feed_phases.py plan\n" + "\n".join(names) + "\n")


# COMPARE
# Every file that the grid stage wrote is written again from its name and compared byte for byte.
def compare(args, grid):
    files = sorted(Path(args.phases).glob("phase_*.toml"))
    if not files:
        print(f"feed_phases: no phase files in {args.phases}")
        return 1
    misses = 0
    for path in files:
        name = re.fullmatch(r"phase_(\d+)_(\d+)\.toml", path.name)
        if not name:
            print(f"feed_phases: {path.name} is not named as the grid stage names a phase")
            misses += 1
            continue
        phase = float(name.group(1)), float(name.group(2))
        text = sources_text({rail: rail_points(grid, rail, *phase) for rail in RAILS})
        if text != path.read_text():
            print(f"feed_phases: differs from the grid stage: {path.name}")
            misses += 1
    print(f"feed_phases: {len(files) - misses} of {len(files)} phase files the same as the grid stage's")
    return 1 if misses else 0


# TABLE
def table(args, grid):
    print(f"{'feeds':44s} {'VDD %':>7s} {'VSS %':>7s} {'VDD points':>10s} {'VSS points':>10s}")
    missing = 0
    for name in args.names:
        report = Path(args.runs) / f"ir-{name}" / "report.json"
        check = json.loads(report.read_text())["checks"].get("ir", {}) if report.exists() else {}
        drops = {item["name"].split("/")[-1]: item["text"].split(" %")[0] for item in check.get("items", [])}
        counts = dict(re.findall(r"(\w+) at the (\d+) points", " ".join(check.get("notes", []))))
        if set(drops) != set(RAILS):
            print(f"{name:44s} no drop of both rails in {report}")
            missing += 1
            continue
        print(f"{name:44s} {drops['VDD']:>7s} {drops['VSS']:>7s} {counts.get('VDD', '?'):>10s} "
              f"{counts.get('VSS', '?'):>10s}")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description="Write sign-off feed points for any bump phase of the chip.")
    parser.add_argument("--def", dest="def_file", required=True, help="the grid stage's DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="write one feed-point file")
    command.add_argument("--phase", type=parse_feed, help="both rails as at phase X,Y")
    command.add_argument("--vdd", type=parse_feed, help="VDD as at X,Y or as the envelope of X,Y1:Y2")
    command.add_argument("--vss", type=parse_feed, help="VSS likewise")
    command.add_argument("--out", required=True, help="folder for the file")
    command = commands.add_parser("compare", help="compare with the grid stage's phase files")
    command.add_argument("--phases", required=True, help="the grid stage's phase folder")
    command = commands.add_parser("patterns", help="list each rail's cells of phase_x and phase_y")
    command.add_argument("--out", required=True)
    command = commands.add_parser("plan", help="write the envelope files of every minimal strap set")
    command.add_argument("--out", required=True)
    command = commands.add_parser("table", help="tabulate the drop of sign-off's runs")
    command.add_argument("--runs", required=True, help="folder of the runs, each in ir-NAME")
    command.add_argument("names", nargs="+")
    args = parser.parse_args()

    grid = read_grid(args.def_file)
    if args.command == "write":
        feeds = {"VDD": args.vdd or args.phase, "VSS": args.vss or args.phase}
        if None in feeds.values():
            parser.error("write needs --phase, or --vdd and --vss")
        write_feeds(grid, feeds, args.out)
        return 0
    return {"compare": compare, "patterns": patterns, "plan": plan, "table": table}[args.command](args, grid)


if __name__ == "__main__":
    sys.exit(main())
