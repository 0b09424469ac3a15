#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")
FLOP = re.compile(r"^(SDF|DFF)")
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def plain(name):
    return name.strip().lstrip("\\")


# NETLIST

def read_netlist(path):
    """Leaf instances with the net on each pin bit, the top ports' bits, and assign aliases."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    instances = {}
    ports = []
    aliases = {}
    for statement in text.split(";"):
        port = PORT.match(statement)
        if port:
            if port.group(2) is None:
                ports.append(port.group(4))
            else:
                high, low = int(port.group(2)), int(port.group(3))
                step = 1 if high >= low else -1
                ports += [f"{port.group(4)}[{bit}]" for bit in range(low, high + step, step)]
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(part) for part in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, ports, aliases


# TRACE

def expand(name, width, bits):
    if width == 1:
        return [name]
    match = re.match(r"\[(\d+):(\d+)\]$", bits or "")
    if not match:
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Window:
    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.t0 = []
        self.t1 = []
        self.tx = []
        self.tc = []

    def size(self, count):
        self.t0 = [0.0] * count
        self.t1 = [0.0] * count
        self.tx = [0.0] * count
        self.tc = [0] * count


def read_header(lines, scope):
    """Bit numbers of every dumped net of the scope, and the time unit in ns."""
    header = []
    for line in lines:
        header.append(line)
        if "$enddefinitions" in line:
            break
    words = " ".join(header).split()
    codes = {}
    nets = {}
    stack = []
    timescale = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "$timescale":
            unit = "".join(words[index + 1:words.index("$end", index)])
            match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", unit)
            if not match:
                sys.exit(f"power_windows: cannot read the timescale '{unit}'")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale = int(match.group(1)) * scale
        elif word == "$scope":
            stack.append(words[index + 2])
        elif word == "$upscope":
            stack.pop()
        elif word == "$var":
            end = words.index("$end", index)
            width, code, name = int(words[index + 2]), words[index + 3], plain(words[index + 4])
            bits = words[index + 5] if end > index + 5 else None
            if ".".join(stack) == scope:
                if code not in codes:
                    codes[code] = list(range(len(nets), len(nets) + width))
                    nets.update({net: None for net in expand(name, width, bits)})
                for net, bit in zip(expand(name, width, bits), codes[code]):
                    nets[net] = bit
            index = end
        index += 1
    if timescale is None:
        sys.exit("power_windows: the trace has no timescale")
    if not codes:
        sys.exit(f"power_windows: no signal of scope {scope} in the trace")
    return codes, {net: bit for net, bit in nets.items() if bit is not None}, timescale


def read_trace(path, scope, windows):
    """Time spent at 0, 1 and x, and 0-1 transitions, of every dumped bit in each window."""
    lines = open(path, errors="replace")
    codes, by_net, timescale = read_header(lines, scope)
    count = 1 + max(bit for bits in codes.values() for bit in bits)
    for window in windows:
        window.size(count)
    value = ["x"] * count
    since = [0.0] * count
    now = 0.0

    def charge(bit):
        level = value[bit]
        for window in windows:
            overlap = min(now, window.end) - max(since[bit], window.start)
            if overlap > 0:
                (window.t0 if level == "0" else window.t1 if level == "1" else window.tx)[bit] += overlap
        since[bit] = now

    def change(bit, level):
        old = value[bit]
        if level == old:
            return
        charge(bit)
        if old != "x" and level != "x":
            for window in windows:
                if window.start < now <= window.end:
                    window.tc[bit] += 1
        value[bit] = level

    # CHANGES
    for line in lines:
        head = line[:1]
        if head == "#":
            now = int(line[1:]) * timescale
        elif head in ("0", "1", "x", "X", "z", "Z"):
            bits = codes.get(line[1:].strip())
            if bits:
                change(bits[0], head if head in "01" else "x")
        elif head in ("b", "B"):
            levels, code = line[1:].split()
            bits = codes.get(code)
            if bits:
                levels = levels.lower().replace("z", "x")
                levels = levels.rjust(len(bits), "x" if levels[0] == "x" else "0")
                for bit, level in zip(bits, levels):
                    change(bit, level)
    lines.close()

    last = max(window.end for window in windows)
    if now < last:
        sys.exit(f"power_windows: the trace ends at {now:.1f} ns, before the last window ends")
    now = last
    for bit in range(count):
        charge(bit)
    return by_net


# SAIF

def saif_record(window, bit):
    return (f"(T0 {round(window.t0[bit] * 1000.0)}) (T1 {round(window.t1[bit] * 1000.0)}) "
            f"(TX {round(window.tx[bit] * 1000.0)}) (TC {window.tc[bit]})")


def write_saif(path, window, instances, ports, aliases, by_net):
    def source(net):
        seen = set()
        while net in aliases and net not in by_net and net not in seen:
            seen.add(net)
            net = aliases[net]
        return by_net.get(net)

    duration = round((window.end - window.start) * 1000.0)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE dut", "(NET"]
    pins = 0
    missing = []
    for port in ports:
        key = source(port)
        if key is None:
            missing.append(port)
            continue
        lines.append(f"({port} {saif_record(window, key)})")
        pins += 1
    lines.append(")")
    for name, (master, connections) in sorted(instances.items()):
        entries = []
        for pin, net in sorted(connections.items()):
            if "'" in net:
                continue
            key = source(net)
            if key is None:
                missing.append(f"{name}/{pin}")
                continue
            entries.append(f"({pin} {saif_record(window, key)})")
        if entries:
            lines += [f"(INSTANCE {name}", "(NET", *entries, ")", ")"]
            pins += len(entries)
    lines += [")", ")", ""]
    Path(path).write_text("\n".join(lines))
    return pins, missing


def read_figures(log):
    figures = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Cut the load and idle windows out of a gate-level trace as SAIF.")
    parser.add_argument("netlist")
    parser.add_argument("--trace", required=True, help="VCD of the design's own nets")
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines of the windows")
    parser.add_argument("--scope", default="power_trace.bench.dut", help="the design's scope in the trace")
    parser.add_argument("--out", required=True, help="folder for load.saif, idle.saif and windows.txt")
    args = parser.parse_args()

    figures = read_figures(args.log)
    needed = [name for pair in WINDOWS.values() for name in pair]
    absent = [name for name in needed if name not in figures]
    if absent:
        sys.exit(f"power_windows: the run printed no {', '.join(absent)}")
    windows = {kind: Window(figures[start], figures[end]) for kind, (start, end) in WINDOWS.items()}
    for kind, window in windows.items():
        if window.end <= window.start:
            sys.exit(f"power_windows: the {kind} window is empty ({window.start} to {window.end} ns)")

    instances, ports, aliases = read_netlist(args.netlist)
    if any(re.search(r"[/()\s]", name) for name in instances):
        sys.exit("power_windows: an instance name holds '/', a bracket or a space, which SAIF readers break on")
    by_net = read_trace(args.trace, args.scope, list(windows.values()))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    for kind, window in windows.items():
        pins, missing = write_saif(out / f"{kind}.saif", window, instances, ports, aliases, by_net)
        unknown = sum(1 for bit in set(by_net.values()) if window.tx[bit] > 0)
        summary.append(f"{kind}  {window.start:.1f} to {window.end:.1f} ns  {pins} pins  "
                       f"{len(missing)} without trace  {unknown} nets unknown for part of the window")
        if missing:
            summary.append(f"{kind}  first pins without trace: {', '.join(missing[:5])}")

    # Flops whose clock pin toggles in each window, by unit, show where the clock is not gated.
    units = collections.defaultdict(lambda: [0, 0, 0])
    for name, (master, connections) in instances.items():
        if not FLOP.match(master) or connections.get("CLK") not in by_net:
            continue
        unit = ".".join(part for part in name.split(".")[:-1] if not part.startswith("g_entry")) or "top"
        units[unit][0] += 1
        for column, window in enumerate(windows.values(), start=1):
            units[unit][column] += window.tc[by_net[connections["CLK"]]] > 0
    summary += ["", f"{'unit':40s} flops  clocked under load  clocked while idle"]
    for unit, (flops, load, idle) in sorted(units.items(), key=lambda item: (-item[1][2], item[0])):
        if idle:
            summary.append(f"{unit:40s} {flops:5d}  {load:18d}  {idle:18d}")
    totals = [sum(column) for column in zip(*units.values())] or [0, 0, 0]
    summary.append(f"{'all flops':40s} {totals[0]:5d}  {totals[1]:18d}  {totals[2]:18d}")
    (out / "windows.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
