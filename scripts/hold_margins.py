#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

from compare_views import read_slacks

GROUPS = [
    ("rast inputs", lambda port, direction: direction == "input" and port.startswith("rast_")),
    ("blend_ready", lambda port, direction: port == "blend_ready"),
    ("AXI inputs", lambda port, direction: direction == "input" and port.startswith("axi_")),
    ("scan_in", lambda port, direction: port.startswith("scan_in[")),
    ("scan_en", lambda port, direction: port == "scan_en"),
    ("outputs", lambda port, direction: direction == "output"),
]


def margins(directory, mode, corner):
    clocks, flat, _ = read_slacks(Path(directory) / f"flat_{mode}_{corner}.tsv")
    _, model, _ = read_slacks(Path(directory) / f"chip_{mode}_{corner}.tsv")
    found = {}
    for port, (direction, slacks) in flat.items():
        if port in clocks or port not in model:
            continue
        group = next((name for name, member in GROUPS if member(port, direction)), None)
        bare = slacks[3]
        modelled = model[port][1][1]
        if group is None or math.isinf(bare) or math.isinf(modelled):
            continue
        excess = modelled - bare
        if group not in found or excess > found[group][0]:
            found[group] = (excess, port)
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold margin the chip must keep at each port group when it "
                                                 "times the block with its Liberty models.")
    parser.add_argument("--views", required=True, help="views folder after make views-compare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.views) / "work"
    cases = sorted((found.group(1), found.group(2)) for found in
                   (re.match(r"flat_(.+)_(ss|ff|tt)\.tsv$", path.name) for path in work.glob("flat_*.tsv")) if found)
    if not cases:
        print(f"hold_margins: no flat timing in {work}")
        return 1

    # The excess is the model's hold slack less the flat slack without clock reconvergence credit, the figure
    # that the comparison holds to its tolerance. A group where the model is nowhere optimistic needs no margin.
    lines = ["group         mode        corner  margin (ps)  largest excess (ps)  port"]
    for mode, corner in sorted(cases, key=lambda case: (case[0] != "func", case[0], case[1] != "ss")):
        found = margins(work, mode, corner)
        for name, _ in GROUPS:
            if name not in found:
                lines.append(f"{name:<13} {mode:<11} {corner:<7} {'-':>11}  {'no hold figure':>19}")
                continue
            excess, port = found[name]
            margin = max(0.0, math.ceil(excess * 2) / 2)
            lines.append(f"{name:<13} {mode:<11} {corner:<7} {margin:>11.1f}  {excess:>+19.2f}  {port}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
