#!/usr/bin/env python3

import argparse
import re
import sys

LANES = 4
OWNER_HITS_CYCLES = 1000
PORTS = re.compile(r"^PORTS (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Fault(Exception):
    pass


def read_log(path):
    events = []
    last = ""
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("- "):
                last = line
            ports = PORTS.match(line)
            if ports:
                edge = float(ports.group(1))
                masks = [int(field, 16) for field in ports.groups()[1:]]
                events.append(("edge", edge, masks))
                continue
            figure = FIGURE.match(line)
            if figure:
                events.append(("figure", figure.group(1), figure.group(2)))
    if last != "BENCH PASS":
        raise Fault(f"{path}: the run did not pass (last line: {last!r})")
    if not any(kind == "edge" for kind, *_ in events):
        raise Fault(f"{path}: no PORTS lines, so the bench was built without the monitor or run without +port_activity")
    return events


def figure_index(events, name, path):
    found = [index for index, (kind, key, _) in enumerate(events) if kind == "figure" and key == name]
    if len(found) != 1:
        raise Fault(f"{path}: {len(found)} lines FIGURE {name}, expected exactly one")
    return found[0]


def edge_after(events, index, path, name):
    for kind, edge, masks in events[index + 1:]:
        if kind == "edge":
            return edge
    raise Fault(f"{path}: no core edge after FIGURE {name}")


def load_window(events, path):
    start_index = figure_index(events, "load_start_ns", path)
    end_index = figure_index(events, "load_end_ns", path)
    start = float(events[start_index][2])
    end = float(events[end_index][2])

    # Both markers are printed at a rising edge, so the line that follows each must be that edge.
    for index, name, time in ((start_index, "load_start_ns", start), (end_index, "load_end_ns", end)):
        edge = edge_after(events, index, path, name)
        if abs(edge - time) > 1e-3:
            raise Fault(f"{path}: FIGURE {name} {time:.3f} is followed by the edge at {edge:.3f} ns")

    edges = [(edge, masks) for kind, edge, masks in events if kind == "edge" and start + 1e-3 < edge <= end + 1e-3]
    return edges, f"edges after load_start_ns {start:.3f} up to load_end_ns {end:.3f}"


def owner_hits_window(events, path):
    name = "owner_hits_quads_per_kcycle"
    index = figure_index(events, name, path)
    before = [(edge, masks) for kind, edge, masks in events[:index] if kind == "edge"]
    end = edge_after(events, index, path, name)
    after = [(edge, masks) for kind, edge, masks in events[index + 1:] if kind == "edge"][:1]
    edges = before[-(OWNER_HITS_CYCLES - 1):] + after
    if len(edges) != OWNER_HITS_CYCLES:
        raise Fault(f"{path}: only {len(edges)} core edges up to FIGURE {name}")
    start = edges[0][0]
    return edges, f"the {OWNER_HITS_CYCLES} edges from {start:.3f} to {end:.3f} ns, the last one at FIGURE {name}"


def count(edges):
    cycles = len(edges)
    if cycles == 0:
        raise Fault("the window holds no core edge")
    rows = []
    for lane in range(LANES):
        bit = 1 << lane
        clocked = [masks[0] & bit for _, masks in edges]
        for memory, read_field, write_field in (("record", 1, 2), ("overflow", 3, 4)):
            row = {"file": f"g_lane[{lane}].u_lane.u_{memory}_ram", "lane": lane, "memory": memory}
            row["clock"] = sum(1 for on in clocked if on) / cycles
            for port, field in (("read", read_field), ("write", write_field)):
                high = [masks[field] & bit for _, masks in edges]
                row[port] = sum(1 for on, clock in zip(high, clocked) if on and clock) / cycles
                row[port + "_unclocked"] = sum(1 for on, clock in zip(high, clocked) if on and not clock)
            rows.append(row)
    return cycles, rows


def read_signoff_activity(path):
    duty = {}
    with open(path) as activity:
        for line in activity:
            match = ACTIVITY.match(line.strip())
            if match and ".u_macro." in match.group(1):
                pin = match.group(1).replace("\\", "")
                duty[pin] = float(match.group(3))
    return duty


def main():
    parser = argparse.ArgumentParser(
        description="Fraction of core cycles in which each register file's ports are enabled, per bench window")
    parser.add_argument("--load", required=True, help="log of the workload run, seed 1, with +port_activity")
    parser.add_argument("--owner-hits", required=True, help="log of the expand run, seed 4, with +port_activity")
    parser.add_argument("--signoff-activity", help="activity.tcl of a sign-off run of the same workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        windows = []
        for name, path, find in (("load", args.load, load_window), ("owner_hits", args.owner_hits, owner_hits_window)):
            events = read_log(path)
            edges, how = find(events, path)
            cycles, rows = count(edges)
            figures = {key: value for kind, key, value in events if kind == "figure"}
            windows.append((name, path, how, cycles, rows, figures))
    except Fault as fault:
        print(f"port_activity: {fault}", file=sys.stderr)
        return 1

    duty = read_signoff_activity(args.signoff_activity) if args.signoff_activity else {}

    lines = []
    for name, path, how, cycles, rows, figures in windows:
        lines.append(f"window {name}: {path}")
        lines.append(f"  {how}, {cycles} core cycles")
        for key in ("hit_quads_per_kcycle", "owner_hits_quads_per_kcycle"):
            if key in figures:
                lines.append(f"  bench figure {key} {figures[key]}")
        header = f"  {'register file':34} {'macro':18} {'clock':>7} {'read':>7} {'write':>7}"
        if duty and name == "load":
            header += f" {'signoff ren':>12} {'signoff wen':>12}"
        lines.append(header)
        for row in rows:
            macro = "fakeregfile_128x64" if row["memory"] == "record" else "fakeregfile_64x64"
            text = f"  {row['file']:34} {macro:18} {row['clock']:7.3f} {row['read']:7.3f} {row['write']:7.3f}"
            if duty and name == "load":
                pins = [f"{row['file']}.u_macro.{pin}" for pin in ("ren_in", "wen_in")]
                text += "".join(f" {duty[pin]:12.3f}" if pin in duty else f" {'none':>12}" for pin in pins)
            lines.append(text)
            for port in ("read", "write"):
                if row[port + "_unclocked"]:
                    lines.append(f"    {row[port + '_unclocked']} cycles with the {port} enable high and the lane clock off")
        lines.append("")
    lines.append("clock: fraction of core edges at which the lane clock gate is open")
    lines.append("read, write: fraction of core edges with the wrapper's enable high and the lane clock open")
    if duty:
        lines.append(f"signoff ren, wen: static probability of the macro pin in {args.signoff_activity}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
