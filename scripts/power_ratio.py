#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
POWER_UNITS = {"mW": 1.0, "uW": 1e-3, "nW": 1e-6, "pW": 1e-9, "fW": 1e-12}


def read_power(path):
    """Total power of each group of a power report, in mW."""
    groups = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in GROUPS:
            groups[words[0]] = float(words[4]) * 1000.0
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        sys.exit(f"power_ratio: {path} has no row for {', '.join(missing)}")
    return groups


def read_leakage(listing):
    """Largest leakage of each cell of the listed libraries, in mW."""
    largest = {}
    for library in Path(listing).read_text().split("\n"):
        if not library or library.startswith("#"):
            continue
        opener = gzip.open if library.endswith(".gz") else open
        scale = 1e-9
        cell = None
        group = None
        with opener(library, "rt", errors="replace") as text:
            for line in text:
                line = line.strip()
                unit = re.match(r'leakage_power_unit\s*:\s*"?(\d+)\s*(\w)W"?', line)
                if unit:
                    scale = int(unit.group(1)) * POWER_UNITS[unit.group(2) + "W"]
                    continue
                name = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if name:
                    cell = name.group(1)
                    largest[cell] = {"": 0.0}
                    continue
                if cell is None:
                    continue
                total = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
                if total:
                    largest[cell][""] = max(largest[cell][""], float(total.group(1)) * scale)
                elif line.startswith("leakage_power"):
                    group = {"value": 0.0, "pin": "VDD"}
                elif group is not None:
                    value = re.match(r"value\s*:\s*([-\d.eE+]+)", line)
                    pin = re.match(r"related_pg_pin\s*:\s*\"?(\w+)", line)
                    if value:
                        group["value"] = float(value.group(1)) * scale
                    elif pin:
                        group["pin"] = pin.group(1)
                    elif line.startswith("}"):
                        supply = group["pin"]
                        largest[cell][supply] = max(largest[cell].get(supply, 0.0), group["value"])
                        group = None
    # Each supply pin is taken at its own largest state, which no one state of the inputs can exceed.
    return {cell: max(states[""], sum(value for supply, value in states.items() if supply))
            for cell, states in largest.items()}


def read_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and not line.startswith("#"):
            cells[words[0]] = int(words[1])
    return cells


def read_annotation(path):
    annotated = unannotated = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            if words[0] == "unannotated":
                unannotated += int(words[1])
            else:
                annotated += int(words[1])
    return annotated, unannotated


def main():
    parser = argparse.ArgumentParser(description="Compare standard-cell power in the idle and load windows.")
    parser.add_argument("folder", help="folder with the power and annotation reports of both windows")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of load power, percent")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="smallest share of pins with activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--period-ns", type=float, required=True, help="the configuration's core period")
    args = parser.parse_args()

    folder = Path(args.folder)
    failures = []
    rows = {}
    for window in ("load", "load.bound", "idle", "idle.bound"):
        power = folder / f"{window}.power.rpt"
        annotation = folder / f"{window}.annotation.rpt"
        if not power.exists() or not annotation.exists():
            sys.exit(f"power_ratio: no power report for {window} in {folder}")
        groups = read_power(power)
        annotated, unannotated = read_annotation(annotation)
        share = 100.0 * annotated / (annotated + unannotated) if annotated + unannotated else 0.0
        if share < args.min_annotated:
            failures.append(f"only {share:.1f}% of pins have activity in {window}")
        rows[window] = (groups, share)

    # LEAKAGE ON UNKNOWN NETS
    # The power tool takes a cell's state from the time its pins spend at 1 and so misses unknown time. Every cell
    # on an unknown net is given its largest leakage, which is added to idle and taken off load.
    leakage = read_leakage(folder / "libraries.txt")
    margins = {}
    for window in ("load", "idle"):
        listing = folder / f"{window}.unknown_cells.txt"
        if not listing.exists():
            sys.exit(f"power_ratio: no list of the cells on unknown nets of the {window} window in {folder}")
        cells = read_cells(listing)
        absent = sorted(master for master in cells if master not in leakage)
        if absent:
            failures.append(f"no leakage for {', '.join(absent[:3])} on the unknown nets of the {window} window")
        margins[window] = (sum(cells.values()), sum(count * leakage.get(master, 0.0)
                                                    for master, count in cells.items()))

    log = Path(args.log).read_text(errors="replace").splitlines()
    figures = {line.split()[1]: line.split()[2] for line in log if line.startswith("FIGURE ") and len(line.split()) == 3}
    bench = "BENCH PASS" if any(line.startswith("BENCH PASS") for line in log) else "did not pass"
    windows = (folder / "windows.txt").read_text() if (folder / "windows.txt").exists() else ""
    period = next((float(match.group(1)) for line in log
                   for match in [re.search(r"core period ([\d.]+) ns", line)] if match), None)
    if period is None or abs(period - args.period_ns) > 0.0005:
        failures.append(f"the workload ran at a core period of {period} ns, not the configuration's "
                        f"{args.period_ns:.3f} ns")

    cells = {window: groups["Total"] - groups["Macro"] for window, (groups, share) in rows.items()}
    load = cells["load"] - margins["load"][1]
    idle = cells["idle.bound"] + margins["idle"][1]
    if load <= 0.0:
        failures.append("no standard-cell power under load")
    ratio = 100.0 * cells["idle"] / cells["load"] if cells["load"] > 0.0 else float("inf")
    bound = 100.0 * idle / load if load > 0.0 else float("inf")
    if bound > args.limit:
        failures.append(f"idle standard-cell power is up to {bound:.1f}% of full load with the unknown nets "
                        f"bounded, over {args.limit:.0f}%")

    lines = [
        f"netlist     {args.netlist}",
        f"parasitics  {args.spef or 'none (wire capacitance not counted)'}",
        f"workload    test=workload seed=1, core period {args.period_ns:.3f} ns, {bench}",
        f"load window {figures.get('load_start_ns', '?')} to {figures.get('load_end_ns', '?')} ns",
        f"idle window {figures.get('idle_start_ns', '?')} to {figures.get('idle_end_ns', '?')} ns",
        "",
        "window       sequential  combinational   clock   macro  standard cells  pins with activity",
    ]
    for window, (groups, share) in rows.items():
        lines.append(f"{window.replace('.', ' '):11s}  {groups['Sequential']:10.3f}  {groups['Combinational']:13.3f}  "
                     f"{groups['Clock']:6.3f}  {groups['Macro']:6.3f}  {cells[window]:14.3f}  {share:17.1f}%")
    lines += [
        "",
        "power in mW at the typical corner",
        "",
        "The plain rows count no activity on a net while the trace shows it unknown. The bound rows give every",
        "unknown net a transition at each time step at which an input of its driver changed or may have changed,",
        "and split its unknown time evenly between 0 and 1. Every standard cell on an unknown net is also given its",
        "largest leakage, which is added to idle and taken off load.",
        "",
        f"leakage margin  load {margins['load'][1]:.4f} mW on {margins['load'][0]} cells, "
        f"idle {margins['idle'][1]:.4f} mW on {margins['idle'][0]} cells",
        f"idle at most    {idle:.3f} mW, load at least {load:.3f} mW",
        "",
        windows.rstrip(),
        "",
    ]
    if failures:
        lines += [f"power FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"power PASS: idle standard-cell power is {ratio:.1f}% of full load, and at most {bound:.1f}% "
                     f"with the unknown nets bounded, within {args.limit:.0f}%")
    report = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
