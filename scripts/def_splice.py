#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


# DEF SECTIONS

def section(lines, name):
    """Start and end line of a section, the END line included."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    if start is None:
        raise SystemExit(f"def_splice: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def statements(lines, start, end):
    """The statements of a section by name, each as its list of lines."""
    found = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            if current in found:
                raise SystemExit(f"def_splice: {current} appears twice")
            found[current] = []
        if current is None:
            raise SystemExit(f"def_splice: unparsed line: {line.rstrip()}")
        found[current].append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description="Replace the named nets of a DEF with their wiring from another.")
    parser.add_argument("--into", required=True, type=Path, help="the DEF that keeps every other net")
    parser.add_argument("--from", dest="source", required=True, type=Path, help="the DEF that routed the nets")
    parser.add_argument("--nets", required=True, type=Path, help="the nets to take, one a line")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    into = args.into.read_text().splitlines(keepends=True)
    source = args.source.read_text().splitlines(keepends=True)
    nets = args.nets.read_text().split()

    # NETS
    start, end = section(into, "NETS")
    target = statements(into, start, end)
    routed = statements(source, *section(source, "NETS"))
    missing = [net for net in nets if net not in routed or net not in target]
    if missing:
        raise SystemExit(f"def_splice: not in both DEFs: {' '.join(missing)}")
    unrouted = [net for net in nets if not any("ROUTED" in line for line in routed[net])]
    if unrouted:
        raise SystemExit(f"def_splice: no wiring for {' '.join(unrouted)}")

    # VIAS
    # The router may define vias of its own, which the spliced wiring then needs.
    via_start, via_end = section(into, "VIAS")
    vias = statements(into, via_start, via_end)
    source_vias = statements(source, *section(source, "VIAS"))
    used = set()
    for net in nets:
        used.update(re.findall(r"\)\s+(\S+)", "".join(routed[net])))
    added = [name for name in sorted(used) if name in source_vias and name not in vias]
    for name in added:
        if name in vias and vias[name] != source_vias[name]:
            raise SystemExit(f"def_splice: via {name} differs between the DEFs")

    output = []
    for index, line in enumerate(into):
        if index == via_start:
            output.append(re.sub(r"\d+", str(len(vias) + len(added)), line, count=1))
        elif index == via_end:
            for name in added:
                output.extend(source_vias[name])
            output.append(line)
        elif start < index < end:
            continue
        elif index == end:
            for name, block in target.items():
                output.extend(routed[name] if name in nets else block)
            output.append(line)
        else:
            output.append(line)
    args.out.write_text("".join(output))
    print(f"def_splice: {len(nets)} nets and {len(added)} vias taken from {args.source.name}")


if __name__ == "__main__":
    sys.exit(main())
