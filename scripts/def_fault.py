#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with cells taken out or pins cut loose.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove", action="append", default=[], metavar="PREFIX",
                        help="take out every component whose name starts with PREFIX, with its connections")
    parser.add_argument("--disconnect", action="append", nargs=2, default=[], metavar=("COMPONENT", "PIN"),
                        help="take the pin off its net")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"def_fault: no COMPONENTS or NETS in {args.def_file}")

    # COMPONENTS
    kept, removed = [], 0
    for line in components.group(1).splitlines(keepends=True):
        name = re.match(r"\s*- (\S+)", line)
        if name and any(name.group(1).startswith(prefix) for prefix in args.remove):
            removed += 1
        else:
            kept.append(line)
    if args.remove and not removed:
        sys.exit(f"def_fault: no component starts with {args.remove}")
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) - removed

    # CONNECTIONS
    net_text = nets.group(1)
    cut = 0
    for prefix in args.remove:
        net_text, number = re.subn(rf" \( {re.escape(prefix)}\S* \S+ \)", "", net_text)
        cut += number
    for component, pin in args.disconnect:
        net_text, number = re.subn(rf" \( {re.escape(component)} {re.escape(pin)} \)", "", net_text)
        if number != 1:
            sys.exit(f"def_fault: {component} {pin} is on {number} nets")
        cut += number

    text = (text[:components.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[components.end(1):nets.start(1)]
            + net_text + text[nets.end(1):])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"def_fault: {removed} components taken out, {cut} pins cut loose, written to {args.out}")


if __name__ == "__main__":
    main()
