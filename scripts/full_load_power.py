#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

SCOPE = "full_load_trace/bench/dut"
WINDOW_EDGES = 1000
OWNER_HITS_FIGURE = "owner_hits_quads_per_kcycle"
TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
POWER_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
POWER_SHARES = re.compile(rf"^\s+{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$")
INSTANCE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
HEADER_POWER = re.compile(r"^\s*(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$")
HEADER_UNITS = re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$")
RULE = re.compile(r"^-+$")


class Fault(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"no file {path}")
    return path


# WINDOW

def read_log(path):
    lines = require(path).read_text(errors="replace").splitlines()
    verdict = [line for line in lines if line and not line.startswith(("- ", "EDGE "))]
    if not verdict or verdict[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        raise Fault(f"{path}: the run did not pass (last line: {verdict[-1] if verdict else ''!r})")
    return lines


def figure_line(lines, name, path):
    found = [index for index, line in enumerate(lines) if line.split()[:2] == ["FIGURE", name]]
    if len(found) != 1:
        raise Fault(f"{path}: {len(found)} lines FIGURE {name}, expected exactly one")
    return found[0]


def figure_value(lines, name, path):
    words = lines[figure_line(lines, name, path)].split()
    try:
        return float(words[2])
    except (IndexError, ValueError):
        raise Fault(f"{path}: FIGURE {name} has no number") from None


def next_edge(lines, index, path, name):
    for line in lines[index + 1:]:
        if line.startswith("EDGE "):
            return float(line.split()[1])
    raise Fault(f"{path}: no EDGE line after FIGURE {name}")


def edges(lines):
    return [float(line.split()[1]) for line in lines if line.startswith("EDGE ")]


def trace_header(path):
    """Time step of the trace in ns, the scopes it holds, and its last time in steps."""
    timescale = None
    scopes = []
    stack = []
    with open(require(path), errors="replace") as trace:
        for line in trace:
            words = line.split()
            if words[:1] == ["$timescale"]:
                text = "".join(words[1:-1]) if words[-1] == "$end" else "".join(words[1:])
                if not text:
                    text = "".join(next(trace).split())
                match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", text)
                if not match:
                    raise Fault(f"{path}: cannot read the timescale {text!r}")
                timescale = int(match.group(1)) * TIME_UNITS_NS[match.group(2)]
            elif words[:1] == ["$scope"]:
                stack.append(words[2])
                scopes.append("/".join(stack))
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    with open(path, "rb") as trace:
        trace.seek(0, 2)
        trace.seek(max(0, trace.tell() - (1 << 16)))
        stamps = [line for line in trace.read().decode(errors="replace").splitlines() if line.startswith("#")]
    if timescale is None:
        raise Fault(f"{path}: no timescale")
    if not stamps:
        raise Fault(f"{path}: no time stamp at its end")
    return timescale, scopes, int(stamps[-1][1:])


def find_window(name, lines, log, period_ns):
    """Start and end of the window in ns: the edges after the start, up to and with the end."""
    if name == "load":
        start = figure_value(lines, "load_start_ns", log)
        end = figure_value(lines, "load_end_ns", log)
        how = f"after FIGURE load_start_ns {start:.3f} up to FIGURE load_end_ns {end:.3f}"
    elif name == "owner_hits":
        index = figure_line(lines, OWNER_HITS_FIGURE, log)
        end = next_edge(lines, index, log, OWNER_HITS_FIGURE)
        start = end - WINDOW_EDGES * period_ns
        how = f"the {WINDOW_EDGES} core edges up to {end:.3f} ns, the edge of FIGURE {OWNER_HITS_FIGURE}"
    else:
        raise Fault(f"no window named {name}")
    inside = [edge for edge in edges(lines) if start + 1e-3 < edge <= end + 1e-3]
    if len(inside) != WINDOW_EDGES:
        raise Fault(f"{log}: {len(inside)} EDGE lines from {start:.3f} to {end:.3f} ns, expected {WINDOW_EDGES}")
    return start, end, how


def window_command(args):
    lines = read_log(args.log)
    start, end, how = find_window(args.name, lines, args.log, args.period_ns)
    step_ns, scopes, last = trace_header(args.trace)
    if SCOPE not in scopes:
        raise Fault(f"{args.trace}: no scope {SCOPE}")
    # The edge at the start belongs to the cycle before the window, so reading begins one step after it.
    begin_step = round(start / step_ns) + 1
    end_step = round(end / step_ns)
    if last < end_step:
        raise Fault(f"{args.trace}: the trace ends at {last * step_ns:.3f} ns, before the window ends at {end:.3f} ns")
    text = [
        f"# Generated by scripts/full_load_power.py from {args.log}",
        f"# {how}",
        f"set window_name {args.name}",
        f"set window_trace {Path(args.trace).resolve()}",
        f"set window_scope {SCOPE}",
        f"set window_begin {begin_step}",
        f"set window_end {end_step}",
        f"set window_start_ns {start:.3f}",
        f"set window_end_ns {end:.3f}",
    ]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"window {args.name}: {start:.3f} to {end:.3f} ns, {how}")


# REPORTS

def read_power(path):
    """Internal, switching, leakage and total of each group, in mW; every line must be read by a rule."""
    groups = {}
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        row = POWER_ROW.match(line)
        if row and row.group(1) in POWER_GROUPS:
            if row.group(1) in groups:
                raise Fault(f"{path}:{number}: a second row for {row.group(1)}")
            groups[row.group(1)] = [float(value) * 1e3 for value in row.groups()[1:]]
        elif not (line.strip() == "" or HEADER_POWER.match(line) or HEADER_UNITS.match(line) or RULE.match(line)
                  or POWER_SHARES.match(line)):
            raise Fault(f"{path}:{number}: no rule reads {line.strip()!r}")
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise Fault(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_instances(path):
    rows = {}
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        row = INSTANCE_ROW.match(line)
        if row:
            rows[row.group(5).replace("\\", "")] = [float(value) * 1e3 for value in row.groups()[:4]]
        elif not (line.strip() == "" or HEADER_POWER.match(line) or HEADER_UNITS.match(line) or RULE.match(line)):
            raise Fault(f"{path}:{number}: no rule reads {line.strip()!r}")
    return rows


def read_annotation(path):
    """Pins counted by the source of their activity."""
    counts = {}
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or RULE.match(line.strip()):
            continue
        if len(words) == 2 and re.fullmatch(r"\d+", words[1]):
            counts[words[0]] = int(words[1])
        else:
            raise Fault(f"{path}:{number}: no rule reads {line.strip()!r}")
    return counts


def read_clock_pins(path):
    """Register-file clock pins: instance, cell, pin, transitions a second and the activity's source."""
    pins = []
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise Fault(f"{path}:{number}: no rule reads {line.strip()!r}")
        pins.append((words[0].replace("\\", ""), words[1], words[2], float(words[3]), words[4]))
    return pins


def read_signoff(path, config):
    path = require(path)
    if path.suffix == ".json":
        report = json.loads(path.read_text())
        if report.get("name", config) != config:
            raise Fault(f"{path}: a run of {report.get('name')}, not of {config}")
        figure = report.get("figures", {}).get("power_mw")
    else:
        with open(path) as table:
            found = [row["value"] for row in csv.DictReader(table) if row["name"] == config
                     and row["figure"] == "power_mw"]
        figure = found[0] if len(found) == 1 else None
    if figure is None:
        raise Fault(f"{path}: no power_mw of {config}")
    return float(figure)


def read_window(path):
    settings = {}
    for line in require(path).read_text().splitlines():
        words = line.split(maxsplit=2)
        if words[:1] == ["set"] and len(words) == 3:
            settings[words[1]] = words[2]
    for key in ("window_start_ns", "window_end_ns", "window_trace"):
        if key not in settings:
            raise Fault(f"{path}: no {key}")
    return settings


def window_power(name, folder, stated_mw):
    """Groups of one window in mW, the pin shares, and the register files' clock pins."""
    folder = Path(folder)
    settings = read_window(folder / "window.tcl")
    groups = read_power(folder / "power.rpt")
    macros = read_instances(folder / "macros.rpt")
    without_clocks = read_instances(folder / "macros_without_clocks.rpt")
    clock_pins = read_clock_pins(folder / "macros.txt")
    annotation = read_annotation(folder / "annotation.rpt")
    origins = {}
    for number, line in enumerate(require(folder / "clock_pins.txt").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Fault(f"{folder / 'clock_pins.txt'}:{number}: no rule reads {line.strip()!r}")
        origins[words[1]] = origins.get(words[1], 0) + 1

    cells = {instance: cell for instance, cell, *_ in clock_pins}
    if set(cells) != set(macros) or set(macros) != set(without_clocks):
        raise Fault(f"{folder}: the register files of macros.txt, macros.rpt and macros_without_clocks.rpt differ")
    unknown = sorted({cell for cell in cells.values() if cell not in stated_mw})
    if unknown:
        raise Fault(f"the limits state no power for {', '.join(unknown)}")

    stated = sum(stated_mw[cell] for cell in cells.values())
    clocks = sum(macros[instance][0] - without_clocks[instance][0] for instance in macros)
    other = sum(without_clocks[instance][0] + without_clocks[instance][1] for instance in macros)
    leakage = sum(macros[instance][2] for instance in macros)
    listed = sum(macros[instance][3] for instance in macros)
    faults = []
    if abs(listed - groups["Macro"][3]) > 1e-3:
        faults.append(f"{name}: the register files add up to {listed:.4f} mW, the Macro group to "
                      f"{groups['Macro'][3]:.4f} mW")
    rows = {
        "register files, stated power": stated,
        "register files, clock pins": clocks,
        "register files, other pins": other,
        "register files, leakage": leakage,
        "register files, total": stated + groups["Macro"][3],
        "standard cells, clock tree": groups["Clock"][3],
        "standard cells, flops": groups["Sequential"][3],
        "standard cells, other logic": groups["Combinational"][3] + groups["Pad"][3],
        "total": stated + groups["Total"][3],
    }
    pins = sum(annotation.values())
    if pins == 0:
        raise Fault(f"{folder / 'annotation.rpt'}: no pins counted")
    unread = annotation.get("unannotated", 0) / pins
    # Pins on a free-running clock take the clock's own waveform, which the trace only repeats.
    clock_total = sum(origins.values())
    clock_unread = (clock_total - origins.get("vcd", 0) - origins.get("clock", 0)) / clock_total if clock_total else 1.0
    return {"name": name, "settings": settings, "rows": rows, "pins": pins, "unread": unread,
            "clock_pins": clock_total, "clock_unread": clock_unread, "macro_pins": clock_pins, "faults": faults}


def report_command(args):
    stated_mw = tomllib.loads(require(args.limits).read_text()).get("power", {}).get("macro_mw")
    if not stated_mw:
        raise Fault(f"{args.limits}: no [power.macro_mw]")
    windows = []
    for entry in args.window:
        name, _, folder = entry.partition("=")
        windows.append(window_power(name, folder, stated_mw))
    faults = [fault for window in windows for fault in window["faults"]]
    for window in windows:
        if window["unread"] > 0.05:
            faults.append(f"{window['name']}: {100 * window['unread']:.1f}% of the pins have no activity from the trace")
        if window["clock_unread"] > 0.05:
            faults.append(f"{window['name']}: {100 * window['clock_unread']:.1f}% of the clock pins have no activity "
                          "from the trace")
    load = next((window for window in windows if window["name"] == "load"), None)
    if load is None:
        raise Fault("no load window to compare with sign-off")
    load_mw = load["rows"]["total"]
    try:
        signoff_mw = read_signoff(args.signoff, args.config)
        deviation = 100.0 * (load_mw - signoff_mw) / signoff_mw
        comparison = (f"sign-off power_mw {signoff_mw:.3f} mW ({args.signoff}), load window {load_mw:.3f} mW, "
                      f"{deviation:+.2f}%")
        if abs(deviation) > args.margin_pct:
            faults.append(f"load: {load_mw:.3f} mW is {deviation:+.2f}% from sign-off's power_mw of {signoff_mw:.3f} mW, "
                          f"more than {args.margin_pct:g}%")
    except Fault as fault:
        comparison = "sign-off power_mw: none, so the load window is not compared"
        faults.append(str(fault))

    # REPORT
    lines = [f"full-load power of {args.config} at TT", f"final layout {args.final}", ""]
    for window in windows:
        settings = window["settings"]
        lines.append(f"window {window['name']}: {float(settings['window_start_ns']):.3f} to "
                     f"{float(settings['window_end_ns']):.3f} ns of {settings['window_trace']}")
    lines.append("")
    lines.append(f"{'group':34}" + "".join(f" {window['name'] + ' mW':>15}" for window in windows))
    for key in windows[0]["rows"]:
        lines.append(f"{key:34}" + "".join(f" {window['rows'][key]:15.3f}" for window in windows))
    lines.append(f"{'pins with activity from the trace':34}" + "".join(
        f" {100 * (1 - window['unread']):14.2f}%" for window in windows))
    lines.append(f"{'clock pins with activity':34}" + "".join(
        f" {100 * (1 - window['clock_unread']):14.2f}%" for window in windows))
    lines.append("")
    lines.append(f"{'register-file clock pin, transitions a ns':52}" + "".join(f" {window['name']:>15}" for window in windows))
    densities = [{(instance, pin): density for instance, _, pin, density, _ in window["macro_pins"]}
                 for window in windows]
    for instance, _, pin, _, _ in windows[0]["macro_pins"]:
        lines.append(f"{instance + '/' + pin:52}" + "".join(
            f" {density.get((instance, pin), float('nan')) * 1e-9:15.3f}" for density in densities))
    lines.append("")
    lines.append(comparison)
    lines.append("")
    lines.extend(faults)
    lines.append(f"window-power {'FAIL' if faults else 'PASS'}: {args.config}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Full-load power of a bench window on the final netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="find a window in a run's log and write its settings")
    window.add_argument("--name", required=True, choices=("load", "owner_hits"))
    window.add_argument("--log", required=True)
    window.add_argument("--trace", required=True)
    window.add_argument("--period-ns", type=float, required=True)
    window.add_argument("--out", required=True)
    report = commands.add_parser("report", help="power by group of each window")
    report.add_argument("--config", required=True, help="sign-off name of the configuration")
    report.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    report.add_argument("--signoff", required=True, help="report.json of a sign-off run, or runs/signoff.csv")
    report.add_argument("--margin-pct", type=float, required=True)
    report.add_argument("--final", required=True, help="final folder of the layout measured")
    report.add_argument("--window", action="append", required=True, help="NAME=FOLDER of the power run")
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "window":
            window_command(args)
            return 0
        return report_command(args)
    except Fault as fault:
        print(f"full_load_power: {fault}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
