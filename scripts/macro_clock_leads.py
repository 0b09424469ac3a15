#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path


def read_leads(paths):
    """Lead of each register-file clock pin by (corner, pin), from the tree report of each corner."""
    leads = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line.strip():
                continue
            corner, pin, registers, mean, arrival, lead = line.split("\t")
            leads[corner, pin] = (int(registers), float(mean), float(arrival), float(lead))
    return leads


def main():
    parser = argparse.ArgumentParser(description="Each register-file clock pin's lead over its lane's registers, "
                                                 "against the reference layout's")
    parser.add_argument("--leads", nargs="+", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--pins", type=int, default=16, help="register-file clock pins in each corner")
    args = parser.parse_args()

    leads = read_leads(args.leads)
    reference = read_leads(args.reference)
    corners = sorted({corner for corner, _ in leads | reference})
    pins = sorted({pin for _, pin in leads | reference})
    misses = []
    passed = 0
    print(f"{'pin':<48} {'corner':<6} {'mean':>7} {'arrival':>8} {'lead':>6} {'1.0 lead':>9}")
    for pin in pins:
        for corner in corners:
            own, base = leads.get((corner, pin)), reference.get((corner, pin))
            if own is None or base is None:
                misses.append(f"{pin} at {corner}: {'no lead' if own is None else 'no reference lead'}")
                continue
            short = own[3] < base[3]
            if short:
                misses.append(f"{pin} at {corner}: lead {own[3]:.1f} ps, {base[3] - own[3]:.1f} ps under the "
                              f"reference's {base[3]:.1f} ps")
            passed += not short
            print(f"{pin:<48} {corner:<6} {own[1]:7.1f} {own[2]:8.1f} {own[3]:6.1f} {base[3]:9.1f}"
                  f"{'  SHORT' if short else ''}")
    for corner in corners:
        count = sum(1 for key in leads if key[0] == corner)
        if count != args.pins:
            misses.append(f"{count} pins at {corner}, not {args.pins}")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"macro clock leads: {passed} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
