#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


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
    args = parser.parse_args()

    folder = Path(args.folder)
    failures = []
    rows = {}
    for window in ("load", "idle"):
        power = folder / f"{window}.power.rpt"
        annotation = folder / f"{window}.annotation.rpt"
        if not power.exists() or not annotation.exists():
            sys.exit(f"power_ratio: no power report for the {window} window in {folder}")
        groups = read_power(power)
        annotated, unannotated = read_annotation(annotation)
        share = 100.0 * annotated / (annotated + unannotated) if annotated + unannotated else 0.0
        if share < args.min_annotated:
            failures.append(f"only {share:.1f}% of pins have activity in the {window} window")
        rows[window] = (groups, share)

    log = Path(args.log).read_text(errors="replace").splitlines()
    figures = {line.split()[1]: line.split()[2] for line in log if line.startswith("FIGURE ") and len(line.split()) == 3}
    bench = "BENCH PASS" if any(line.startswith("BENCH PASS") for line in log) else "did not pass"
    windows = (folder / "windows.txt").read_text() if (folder / "windows.txt").exists() else ""

    load = rows["load"][0]["Total"] - rows["load"][0]["Macro"]
    idle = rows["idle"][0]["Total"] - rows["idle"][0]["Macro"]
    if load <= 0.0:
        failures.append("no standard-cell power under load")
    ratio = 100.0 * idle / load if load > 0.0 else float("inf")
    if ratio > args.limit:
        failures.append(f"idle standard-cell power is {ratio:.1f}% of full load, over {args.limit:.0f}%")

    lines = [
        f"netlist     {args.netlist}",
        f"parasitics  {args.spef or 'none (wire capacitance not counted)'}",
        f"workload    test=workload seed=1, {bench}",
        f"load window {figures.get('load_start_ns', '?')} to {figures.get('load_end_ns', '?')} ns",
        f"idle window {figures.get('idle_start_ns', '?')} to {figures.get('idle_end_ns', '?')} ns",
        "",
        "window  sequential  combinational   clock   macro  standard cells  pins with activity",
    ]
    for window, (groups, share) in rows.items():
        cells = groups["Total"] - groups["Macro"]
        lines.append(f"{window:6s}  {groups['Sequential']:10.3f}  {groups['Combinational']:13.3f}  "
                     f"{groups['Clock']:6.3f}  {groups['Macro']:6.3f}  {cells:14.3f}  {share:17.1f}%")
    lines += ["", "power in mW at the typical corner", "", windows.rstrip(), ""]
    if failures:
        lines += [f"power FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"power PASS: idle standard-cell power is {ratio:.1f}% of full load, "
                     f"within {args.limit:.0f}%")
    report = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
