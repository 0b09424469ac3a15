#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.005
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# The run's power tool reads the register files' internal power tables as energy in pJ a transition.
ENERGY_W = 1e-12


class Fault(Exception):
    pass


def line_of(path, pattern, start=1):
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if number >= start and re.search(pattern, line):
                return number
    raise Fault(f"{path}: nothing matches {pattern!r}")


def clock_pins(lib):
    pins = {}
    lines = Path(lib).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        pin = re.match(r"\s*pin\((\w+)\)", line)
        if not pin:
            continue
        body = []
        depth = 0
        for offset, text in enumerate(lines[number - 1:]):
            body.append((number + offset, text))
            depth += text.count("{") - text.count("}")
            if depth == 0 and offset > 0:
                break
        if not any(re.search(r"\bclock\s*:\s*true", text) for _, text in body):
            continue
        energy = {}
        for kind in ("rise_power", "fall_power"):
            start = next(n for n, text in body if kind in text)
            value_line, values = next((n, text) for n, text in body if n > start and "values" in text)
            numbers = {float(v) for v in re.findall(r"[-\d.]+(?:e[-+]?\d+)?", values.split("(", 1)[1])}
            if len(numbers) != 1:
                raise Fault(f"{lib}:{value_line}: the {kind} of {pin.group(1)} depends on the slew")
            energy[kind] = (numbers.pop(), value_line)
        pins[pin.group(1)] = energy
    return pins


def main():
    parser = argparse.ArgumentParser(description="Full-load power of a sign-off run by group")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits holding [power.macro_mw]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = Path(args.run)
    instances_path = run / "power/instances.tsv"
    groups_path = run / "power/clocks.log"
    report_path = run / "report.json"
    activity_path = run / "activity/activity.tcl"

    try:
        # SIGN-OFF FIGURES
        report = json.loads(report_path.read_text())["figures"]
        stated = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
        stated_line = line_of(args.limits, r"^\[power\.macro_mw\]")

        # GROUPS OF THE POWER TOOL
        clock, sequential = set(), set()
        for line in groups_path.read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["GROUP"]:
                (clock if fields[1] == "clock" else sequential).add(fields[2])

        # INSTANCES
        sums = {name: 0.0 for name in ("clock", "sequential", "combinational")}
        macros = []
        with open(instances_path) as table:
            for number, row in enumerate(csv.DictReader(table, delimiter="\t"), 2):
                total = float(row["total_w"]) * 1e3
                if row["cell"] in stated:
                    macros.append((number, row))
                elif row["instance"] in clock:
                    sums["clock"] += total
                elif row["instance"] in sequential:
                    sums["sequential"] += total
                else:
                    sums["combinational"] += total
        if not macros:
            raise Fault(f"{instances_path}: no instance of {', '.join(stated)}")

        # CLOCK PINS OF THE REGISTER FILES
        libs = {}
        for lib in sorted((run / "power").glob("macro*.lib")):
            cell = re.search(r"library\((\w+)\)", Path(lib).read_text()).group(1)
            libs[cell] = (lib, clock_pins(lib))
        density = {}
        with open(activity_path) as activity:
            for number, line in enumerate(activity, 1):
                match = ACTIVITY.match(line.strip())
                if match and ".u_macro." in match.group(1):
                    density[match.group(1).replace("\\", "")] = (float(match.group(2)), number)

        rows = []
        for number, row in macros:
            lib, pins = libs[row["cell"]]
            pin_mw = 0.0
            sources = []
            for pin, energy in pins.items():
                rate, activity_line = density[f"{row['instance']}.{pin}"]
                rise, rise_line = energy["rise_power"]
                fall, fall_line = energy["fall_power"]
                pin_mw += rate * (rise + fall) / 2 * ENERGY_W * 1e3
                sources.append(f"{pin} {rate:.3g}/s (activity.tcl:{activity_line}), "
                               f"{rise}+{fall} pJ ({lib.name}:{rise_line},{fall_line})")
            internal = float(row["internal_w"]) * 1e3
            if pin_mw > internal * (1 + 1e-6):
                raise Fault(f"{row['instance']}: clock pins give {pin_mw:.4f} mW, above the run's internal "
                            f"{internal:.4f} mW")
            rows.append({
                "instance": row["instance"], "cell": row["cell"], "line": number, "sources": sources,
                "stated": stated[row["cell"]], "clock_pins": pin_mw, "other_internal": internal - pin_mw,
                "switching": float(row["switching_w"]) * 1e3, "leakage": float(row["leakage_w"]) * 1e3,
            })
    except (Fault, KeyError, OSError) as fault:
        print(f"power_groups: {fault}", file=sys.stderr)
        return 1

    total = lambda key: sum(row[key] for row in rows)
    macro_mw = sum(total(key) for key in ("stated", "clock_pins", "other_internal", "switching", "leakage"))
    cells_mw = sum(sums.values())

    # AGREEMENT WITH THE RUN
    faults = []
    for name, mine, figure in (("register files", macro_mw, "macro_power_mw"), ("clock tree", sums["clock"], "clock_power_mw"),
                               ("flops", sums["sequential"], "sequential_power_mw"),
                               ("other logic", sums["combinational"], "combinational_power_mw"),
                               ("total", macro_mw + cells_mw, "power_mw")):
        if abs(mine - report[figure]) > TOLERANCE_MW:
            faults.append(f"{name}: the groups give {mine:.3f} mW, the run's {figure} is {report[figure]:.3f} mW")

    report_line = lambda figure: line_of(report_path, rf'^  "{figure}"')
    lines = [f"run {run}", ""]
    lines.append(f"{'group':44} {'mW':>8}  source")
    table = [
        ("register files, stated (power.macro_mw)", total("stated"),
         f"{args.limits}:{stated_line}, " + ", ".join(f"{cell} {mw} mW" for cell, mw in stated.items())
         + f", x{len(rows) // len(stated)} each"),
        ("register files, clock pins (rclk, wclk)", total("clock_pins"),
         "Liberty energy x clock activity, per instance below"),
        ("register files, other pins, internal", total("other_internal"),
         "instances.tsv internal_w less the clock pins"),
        ("register files, other pins, output switching", total("switching"), "instances.tsv switching_w"),
        ("register files, Liberty leakage", total("leakage"), "instances.tsv leakage_w (cell_leakage_power)"),
        ("register files", macro_mw, f"report.json:{report_line('macro_power_mw')} macro_power_mw"),
        ("standard cells, clock tree", sums["clock"], f"report.json:{report_line('clock_power_mw')}, clocks.log GROUP clock"),
        ("standard cells, flops", sums["sequential"],
         f"report.json:{report_line('sequential_power_mw')}, clocks.log GROUP sequential"),
        ("standard cells, other logic", sums["combinational"],
         f"report.json:{report_line('combinational_power_mw')}, the rest of instances.tsv"),
        ("standard cells", cells_mw, "instances.tsv"),
        ("total", macro_mw + cells_mw, f"report.json:{report_line('power_mw')} power_mw"),
    ]
    for name, mw, source in table:
        lines.append(f"{name:44} {mw:8.3f}  {source}")
    lines.append("")
    lines.append(f"{'instance (instances.tsv line)':50} {'stated':>7} {'clock':>7} {'other':>7} {'switch':>7} {'leak':>7}")
    for row in rows:
        lines.append(f"{row['instance'] + ' (' + str(row['line']) + ')':50} {row['stated']:7.3f} {row['clock_pins']:7.3f} "
                     f"{row['other_internal']:7.4f} {row['switching']:7.4f} {row['leakage']:7.4f}")
        for source in row["sources"]:
            lines.append(f"    {source}")
    lines.extend([""] + faults)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print("power_groups: the groups do not add up to the run's figures", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
