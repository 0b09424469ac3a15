#!/usr/bin/env python3
"""Compares the outline, pins and supply pins of two block LEFs, as a chip sees them in one slot."""
import argparse
import re
import sys
from pathlib import Path


def read_macro(path):
    """SIZE, CLASS and every pin's direction, use and shapes; obstructions follow the layout and are skipped."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\S+) ;", body, re.M)
    if not size or not kind:
        sys.exit(f"compare_lef: {path} gives no SIZE or CLASS for {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in found.groups()))
        if not shapes:
            sys.exit(f"compare_lef: pin {pin} of {path} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1), "pins": pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the LEF of the released slot")
    parser.add_argument("candidate", help="the LEF that must fit the same slot")
    args = parser.parse_args()
    reference, candidate = read_macro(args.reference), read_macro(args.candidate)

    results = []

    def item(name, passed, detail, misses=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        for miss in list(misses)[:5]:
            print(f"     {miss}")

    item("lef.name", reference["name"] == candidate["name"], f"{candidate['name']}, reference {reference['name']}")
    item("lef.size", reference["size"] == candidate["size"],
         f"{candidate['size'][0]} x {candidate['size'][1]} um, reference {reference['size'][0]} x {reference['size'][1]} um")
    item("lef.class", reference["class"] == candidate["class"], f"{candidate['class']}, reference {reference['class']}")

    for group, uses in (("signal", {"SIGNAL", "CLOCK"}), ("supply", {"POWER", "GROUND"})):
        ours = {pin: value for pin, value in candidate["pins"].items() if value[1] in uses}
        theirs = {pin: value for pin, value in reference["pins"].items() if value[1] in uses}
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(set(ours) - set(theirs))
        item(f"pins.{group}.names", not missing and not extra,
             f"{len(ours)} pins, reference {len(theirs)}",
             [f"missing {pin}" for pin in missing] + [f"extra {pin}" for pin in extra])
        moved = [pin for pin in sorted(set(ours) & set(theirs)) if ours[pin] != theirs[pin]]
        shapes = sum(len(value[2]) for value in ours.values())
        item(f"pins.{group}.shapes", not moved, f"{shapes} shapes, {len(moved)} pins differ in direction, use or shape",
             [f"{pin}: {theirs[pin][2][:2]} became {ours[pin][2][:2]}" for pin in moved])

    failed = results.count(False)
    print(f"compare_lef: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
