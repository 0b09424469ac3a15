#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer", "real",
    "specify", "endspecify", "initial", "always", "function", "endfunction", "task", "endtask",
}


# NETLIST READER

def tokens(text):
    pattern = re.compile(
        r"""
        (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"(?:[^"\\]|\\.)*")
      | (?P<escaped>\\\S+)
      | (?P<word>[A-Za-z_][\w$]*)
      | (?P<number>\d[\w']*|'[\w]+)
      | (?P<mark>.)
        """,
        re.VERBOSE | re.DOTALL,
    )
    for match in pattern.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        yield value[1:] if kind == "escaped" else value


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endspecify") and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def read_netlist(path):
    """Cells of each module by master, and the spare cells (named spare_) among them."""
    modules = {}
    spares = {}
    current = None
    for statement in statements(Path(path).read_text(errors="replace")):
        head = statement[0]
        if head == "module":
            current = statement[1]
            modules[current] = collections.Counter()
            spares[current] = collections.Counter()
            continue
        if head == "endmodule":
            current = None
            continue
        if current is None or head in KEYWORDS or not re.match(r"[A-Za-z_\\]", head):
            continue
        rest = statement[1:]
        if rest[:1] == ["#"]:
            depth = 0
            for index, token in enumerate(rest[1:], start=1):
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) >= 2 and rest[1] in ("(", "["):
            modules[current][head] += 1
            if rest[0].startswith("spare_"):
                spares[current][head] += 1
    return modules, spares


def flatten(modules, top):
    counts = collections.Counter()
    for master, number in modules[top].items():
        if master in modules:
            for leaf, leaf_number in flatten(modules, master).items():
                counts[leaf] += number * leaf_number
        else:
            counts[master] += number
    return counts


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            sys.exit(f"census: no module {requested} in the netlist")
        return requested
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"census: cannot tell the top module among {sorted(tops)}; name it with --top")
    return tops[0]


# CENSUS

def threshold(master):
    _, marker, suffix = master.partition("_ASAP7_75t_")
    return THRESHOLDS.get(suffix) if marker else None


def read_list(path):
    return set(Path(path).read_text().split())


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by master and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--excluded", default="build/cell_list/excluded.txt")
    parser.add_argument("--kept", default="build/cell_list/kept.txt")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share of instances, percent")
    parser.add_argument("--masters", type=int, default=30, help="masters listed, most used first")
    args = parser.parse_args()

    excluded = read_list(args.excluded)
    kept = read_list(args.kept)
    if not excluded or not kept:
        sys.exit("census: the cell list is empty; build it with scripts/cell_list.py")

    modules, spare_cells = read_netlist(args.netlist)
    if not modules:
        sys.exit(f"census: {args.netlist} holds no module")
    top = top_module(modules, args.top)
    counts = flatten(modules, top)

    # Cells outside the Liberty lists (macros, taps, fill) are reported but left out of the shares.
    library = {master: number for master, number in counts.items() if master in excluded or master in kept}
    other = {master: number for master, number in counts.items() if master not in library}
    cells = sum(library.values())
    by_threshold = collections.Counter()
    for master, number in library.items():
        by_threshold[threshold(master) or "other"] += number
    found = {master: number for master, number in library.items() if master in excluded}
    # Layout netlists are flat, so the spares are counted in the top module alone.
    spares = spare_cells[top]
    spares_found = sum(number for master, number in spares.items() if master in excluded)
    slvt_share = 100.0 * by_threshold["SLVT"] / cells if cells else 0.0

    print(f"census of {args.netlist} (top {top})")
    print(f"  standard cells  {cells:8d}")
    print(f"  other cells     {sum(other.values()):8d}")
    print(f"  spare cells     {sum(spares.values()):8d}" +
          (f"  ({', '.join(f'{number} {master}' for master, number in sorted(spares.items()))})" if spares else ""))
    print()
    print("  threshold    cells   share")
    for name in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if by_threshold[name]:
            print(f"  {name:8s} {by_threshold[name]:9d} {100.0 * by_threshold[name] / cells:6.1f}%")
    print()
    print("  master                              cells")
    for master, number in sorted(library.items(), key=lambda item: (-item[1], item[0]))[:args.masters]:
        print(f"  {master:34s} {number:6d}")
    if len(library) > args.masters:
        print(f"  ... {len(library) - args.masters} more masters")
    for master, number in sorted(other.items()):
        print(f"  {master:34s} {number:6d}  (not in the cell list)")
    print()

    failures = []
    if found:
        for master, number in sorted(found.items()):
            print(f"  EXCLUDED {master} x {number}")
        failures.append(f"{sum(found.values())} excluded cells of {len(found)} masters"
                        + (f", {spares_found} of them spares" if spares_found else ""))
    if slvt_share > args.slvt_limit:
        failures.append(f"SLVT share {slvt_share:.1f}% over {args.slvt_limit:.0f}%")
    if not cells:
        failures.append("no standard cells found")
    if failures:
        print("census FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"census PASS: no excluded cell, SLVT {slvt_share:.1f}% of {cells} instances")


if __name__ == "__main__":
    main()
