#!/usr/bin/env python3

import argparse
import bisect
import collections
import re
import sys
from array import array
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")
FLOP = re.compile(r"^(SDF|DFF)")
OUTPUT = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L)$")
CONSTANT = re.compile(r"^\d*'[bdh]?[0-9a-f]+$", re.I)
# A flop's output can change only at the active edge of its clock or when an asynchronous pin changes.
FLOP_DATA = {"D", "SE", "SI"}
FALLING_EDGE = re.compile(r"^(DFFL|SDFL)")
# Register files: the read data pins and the clock whose rising edge alone updates them
MACROS = {"fakeregfile_": ("rdata_out", "rclk")}
RISE, FALL = 1, 2
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def plain(name):
    return name.strip().lstrip("\\")


# NETLIST

def read_netlist(path):
    """Leaf instances with the net on each pin bit, the top ports' bits with their direction, and assign aliases."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    instances = {}
    ports = {}
    aliases = {}
    for statement in text.split(";"):
        port = PORT.match(statement)
        if port:
            if port.group(2) is None:
                ports[port.group(4)] = port.group(1)
            else:
                high, low = int(port.group(2)), int(port.group(3))
                step = 1 if high >= low else -1
                ports.update({f"{port.group(4)}[{bit}]": port.group(1) for bit in range(low, high + step, step)})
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
        self.steps = 0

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


class Trace:
    """Every time step inside a window, and for each bit the steps at which it changed and the spans it was unknown."""

    def __init__(self, by_net):
        self.by_net = by_net
        self.times = []
        self.changes = {}
        self.spans = collections.defaultdict(list)


def read_trace(path, scope, windows):
    """Time spent at 0, 1 and x, and 0-1 transitions, of every dumped bit in each window."""
    lines = open(path, errors="replace")
    codes, by_net, timescale = read_header(lines, scope)
    count = 1 + max(bit for bits in codes.values() for bit in bits)
    for window in windows:
        window.size(count)
    trace = Trace(by_net)
    first = min(window.start for window in windows)
    last = max(window.end for window in windows)
    value = ["x"] * count
    since = [0.0] * count
    unknown_since = [0.0] * count
    now = 0.0
    step = None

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
        # A change is kept as four times its step plus the edges that it may be.
        if step is not None:
            edges = RISE | FALL if "x" in (old, level) else RISE if level == "1" else FALL
            trace.changes.setdefault(bit, array("I")).append(4 * step + edges)
        if old == "x":
            if now > first and unknown_since[bit] <= last:
                trace.spans[bit].append((unknown_since[bit], now))
        elif level == "x":
            unknown_since[bit] = now
        value[bit] = level

    # CHANGES
    for line in lines:
        head = line[:1]
        if head == "#":
            now = int(line[1:]) * timescale
            step = None
            if any(window.start < now <= window.end for window in windows):
                step = len(trace.times)
                trace.times.append(now)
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

    if now < last:
        sys.exit(f"power_windows: the trace ends at {now:.1f} ns, before the last window ends")
    now = last
    for bit in range(count):
        charge(bit)
        if value[bit] == "x" and unknown_since[bit] <= last:
            trace.spans[bit].append((unknown_since[bit], last))
    for window in windows:
        low = bisect.bisect_right(trace.times, window.start)
        high = bisect.bisect_right(trace.times, window.end)
        window.steps = (1 << high) - (1 << low)
    return trace


# UNKNOWN NETS
# A net that the trace shows unknown is given, in the bound, a transition at every time step at which an input
# of its driver could have changed. In the simulator's zero-delay terms no net can switch more often, so the
# bound holds whatever values the unknown nets really had.

class Unbounded(Exception):
    pass


class Unknowns:
    def __init__(self, trace, instances, ports, aliases):
        self.trace = trace
        self.instances = instances
        self.aliases = aliases
        self.inputs = {self.bit(port) for port, direction in ports.items() if direction == "input"}
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin) and self.bit(net) is not None:
                    self.driver[self.bit(net)] = name
        self.possible = {}
        self.driven = {}
        self.labels = {}
        self.open = set()

    def bit(self, net):
        seen = set()
        while net in self.aliases and net not in self.trace.by_net and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.trace.by_net.get(net)

    @staticmethod
    def is_output(master, pin):
        for prefix, (read, clock) in MACROS.items():
            if master.startswith(prefix):
                return pin.split("[")[0] == read
        return "_ASAP7_" in master and OUTPUT.match(pin) is not None

    @staticmethod
    def kind(master):
        if any(master.startswith(prefix) for prefix in MACROS):
            return "register file read data"
        if FLOP.match(master):
            return "flop output"
        if master.startswith(("ICG", "DHL", "DLL")):
            return "latch or clock gate"
        return "logic"

    @staticmethod
    def unit(name):
        return ".".join(part for part in name.split(".")[:-1] if not part.startswith("g_entry")) or "top"

    def sources(self, name):
        """The input nets of a driver whose changes alone can change its output, each with the edges that count."""
        master, pins = self.instances[name]
        for prefix, (read, clock) in MACROS.items():
            if master.startswith(prefix):
                return [(pins[clock], RISE)]
        inputs = [(pin, net) for pin, net in pins.items() if not self.is_output(master, pin)]
        if FLOP.match(master):
            edge = FALL if FALLING_EDGE.match(master) else RISE
            return [(net, edge if pin == "CLK" else RISE | FALL) for pin, net in inputs if pin not in FLOP_DATA]
        return [(net, RISE | FALL) for pin, net in inputs]

    def mask(self, bit, edges=RISE | FALL):
        steps = bytearray(len(self.trace.times) // 8 + 1)
        for change in self.trace.changes.get(bit, ()):
            if change & edges:
                step = change >> 2
                steps[step >> 3] |= 1 << (step & 7)
        return int.from_bytes(steps, "little")

    def unknown(self, bit):
        times = self.trace.times
        mask = 0
        for start, end in self.trace.spans.get(bit, ()):
            mask |= (1 << bisect.bisect_right(times, end)) - (1 << bisect.bisect_left(times, start))
        return mask

    def steps(self, bit, edges=RISE | FALL):
        """Steps at which the bit may really have changed, or had one of the given edges."""
        if (bit, edges) not in self.possible:
            unknown = self.unknown(bit)
            if unknown:
                self.possible[(bit, edges)] = self.mask(bit) | (unknown & self.driver_steps(bit))
            else:
                self.possible[(bit, edges)] = self.mask(bit, edges)
        return self.possible[(bit, edges)]

    def driver_steps(self, bit):
        """Steps at which an input of the bit's driver changed or may have changed."""
        if bit in self.driven:
            return self.driven[bit]
        if bit in self.open:
            raise Unbounded("it lies on a loop of unknown nets")
        if bit in self.inputs:
            raise Unbounded("it is an input port")
        if bit not in self.driver:
            raise Unbounded("no cell drives it")
        name = self.driver[bit]
        self.open.add(bit)
        mask = 0
        for net, edges in self.sources(name):
            if CONSTANT.match(net):
                continue
            if "'" in net:
                raise Unbounded(f"{name} has an input tied to {net}")
            source = self.bit(net)
            if source is None:
                raise Unbounded(f"{name} has the input {net}, which is not in the trace")
            mask |= self.steps(source, edges)
        self.open.discard(bit)
        self.driven[bit] = mask
        return mask

    def added(self, bit, window):
        """Transitions that the bound adds to the bit in the window."""
        try:
            return (self.unknown(bit) & self.driver_steps(bit) & window.steps).bit_count()
        except Unbounded:
            self.open.clear()
            raise

    def label(self, bit, window):
        """Kind of the bit's driver, and the units whose unknown outputs reach it in the window."""
        key = (bit, window.start)
        if key in self.labels:
            return self.labels[key]
        self.labels[key] = ("logic", frozenset())
        if bit in self.inputs:
            label = ("input port", frozenset(["top"]))
        elif bit not in self.driver:
            label = ("no driver", frozenset(["top"]))
        else:
            name = self.driver[bit]
            kind = self.kind(self.instances[name][0])
            if kind != "logic":
                label = (kind, frozenset([self.unit(name)]))
            else:
                origins = set()
                for net, edges in self.sources(name):
                    source = self.bit(net)
                    if source is not None and window.tx[source] > 0:
                        origins |= self.label(source, window)[1]
                    elif "'" in net and not CONSTANT.match(net):
                        origins.add(f"{name} tied to {net}")
                label = (kind, frozenset(origins or [self.unit(name)]))
        self.labels[key] = label
        return label


def bound_unknowns(unknowns, window):
    """Transitions added to each unknown bit, rows of the classification, and the bits that cannot be bounded."""
    added = {}
    failed = {}
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    duration = window.end - window.start
    for bit in sorted(set(unknowns.trace.by_net.values())):
        if window.tx[bit] <= 0:
            continue
        kind, origins = unknowns.label(bit, window)
        row = rows[(kind, ", ".join(sorted(origins)))]
        row[0] += 1
        row[1] += window.tx[bit] >= duration * (1.0 - 1e-9)
        row[2] += window.tx[bit] / duration
        try:
            added[bit] = unknowns.added(bit, window)
            row[3] += added[bit]
        except Unbounded as reason:
            failed[bit] = str(reason)
    return added, failed, rows


def unknown_cells(instances, unknowns, window):
    """Standard cells with a pin on a net that is unknown in the window, counted by master."""
    unknown = {bit for bit in unknowns.trace.spans if window.tx[bit] > 0}
    masters = collections.Counter()
    for name, (master, pins) in instances.items():
        if any(master.startswith(prefix) for prefix in MACROS):
            continue
        if any(unknowns.bit(net) in unknown for net in pins.values()):
            masters[master] += 1
    return masters


# SAIF

def saif_record(window, bit, added):
    if added is None:
        return (f"(T0 {round(window.t0[bit] * 1000.0)}) (T1 {round(window.t1[bit] * 1000.0)}) "
                f"(TX {round(window.tx[bit] * 1000.0)}) (TC {window.tc[bit]})")
    # The bound splits unknown time evenly between the levels.
    half = window.tx[bit] / 2.0
    return (f"(T0 {round((window.t0[bit] + half) * 1000.0)}) (T1 {round((window.t1[bit] + half) * 1000.0)}) "
            f"(TX 0) (TC {window.tc[bit] + added.get(bit, 0)})")


def write_saif(path, window, instances, ports, aliases, by_net, added=None):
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
        lines.append(f"({port} {saif_record(window, key, added)})")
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
            entries.append(f"({pin} {saif_record(window, key, added)})")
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
    trace = read_trace(args.trace, args.scope, list(windows.values()))
    by_net = trace.by_net
    unknowns = Unknowns(trace, instances, ports, aliases)
    # The bound follows unknown nets back through cones deeper than the default recursion limit allows.
    sys.setrecursionlimit(10000)

    # WINDOWS AND THEIR UNKNOWN NETS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    tables = []
    failures = []
    for kind, window in windows.items():
        added, failed, rows = bound_unknowns(unknowns, window)
        pins, missing = write_saif(out / f"{kind}.saif", window, instances, ports, aliases, by_net)
        if not failed:
            write_saif(out / f"{kind}.bound.saif", window, instances, ports, aliases, by_net, added)
            cells = unknown_cells(instances, unknowns, window)
            (out / f"{kind}.unknown_cells.txt").write_text(
                f"# cells on the unknown nets of the {kind} window, from power_windows.py\n"
                + "".join(f"{master} {count}\n" for master, count in sorted(cells.items())))
        unknown = sum(1 for bit in set(by_net.values()) if window.tx[bit] > 0)
        summary.append(f"{kind}  {window.start:.1f} to {window.end:.1f} ns  {pins} pins  "
                       f"{len(missing)} without trace  {unknown} nets unknown for part of the window")
        if missing:
            summary.append(f"{kind}  first pins without trace: {', '.join(missing[:5])}")

        duration = window.end - window.start
        tables += ["", f"unknown nets of the {kind} window ({duration:.1f} ns), by driver and source of the unknown",
                   f"{'kind':24s}  {'nets':>5s}  {'whole window':>12s}  {'mean share':>10s}  "
                   f"{'added transitions':>17s}  source"]
        for (driver, origin), (nets, whole, share, transitions) in sorted(rows.items(), key=lambda item: item[0]):
            tables.append(f"{driver:24s}  {nets:5d}  {whole:12d}  {100.0 * share / nets:9.1f}%  "
                          f"{transitions:17d}  {origin}")
        tables.append(f"{'all':24s}  {unknown:5d}  {sum(row[1] for row in rows.values()):12d}  "
                      f"{100.0 * sum(row[2] for row in rows.values()) / max(unknown, 1):9.1f}%  "
                      f"{sum(added.values()):17d}")
        if failed:
            first = min(failed)
            net = min(net for net, bit in by_net.items() if bit == first)
            failures.append(f"power FAIL: the unknown time of {len(failed)} nets in the {kind} window cannot be "
                            f"bounded, such as {net} ({failed[first]})")

    summary += tables

    # CLOCKED FLOPS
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
    if failures:
        summary += [""] + failures
    (out / "windows.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
