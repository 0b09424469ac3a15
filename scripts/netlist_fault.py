#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*\()(.*?)(\)\s*;)", re.M | re.S)


# RECONNECTED PIN

def reconnect(text, args):
    pin = re.compile(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(args.pin))
    changed = []

    def rewrite(match):
        name = match.group(4).strip().lstrip("\\")
        if not fnmatch.fnmatchcase(match.group(2), args.master) or not fnmatch.fnmatchcase(name, args.instance):
            return match.group(0)
        if args.name is not None and name != args.name:
            return match.group(0)
        if args.limit and len(changed) >= args.limit:
            return match.group(0)
        body, count = pin.subn(f".{args.pin}({args.value})", match.group(6), count=1)
        if not count:
            return match.group(0)
        changed.append(f"{name} ({match.group(2)})")
        return match.group(0)[:match.start(6) - match.start(0)] + body + match.group(7)

    text = INSTANCE.sub(rewrite, text)
    if not changed:
        sys.exit(f"netlist_fault: no instance matches {args.name or args.instance} of {args.master} "
                 f"with a pin {args.pin}")
    return text, f"{args.pin} tied to {args.value} on {len(changed)} instances, such as {changed[0]}"


# ADDED FLOPS

def add_flops(text, args):
    module = re.search(r"^\s*module\s+%s\b" % re.escape(args.top), text, re.M)
    if not module:
        sys.exit(f"netlist_fault: no module {args.top}")
    end = text.find("endmodule", module.end())
    cells = [f" {args.flop} fault_flop_{index} (.CLK({args.clock}), .D(1'b0), .SE(1'b0), .SI(1'b0));"
             for index in range(args.add_flops)]
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    return text, f"{args.add_flops} {args.flop} added on {args.clock}, with their data held at 0"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with a planted fault.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", default="*", help="glob on the instance name, without its escape")
    parser.add_argument("--name", help="exact instance name, for names that hold brackets")
    parser.add_argument("--master", default="*", help="glob on the cell name")
    parser.add_argument("--pin", help="pin to reconnect")
    parser.add_argument("--value", help="what the pin is connected to instead, such as 1'b1")
    parser.add_argument("--limit", type=int, default=0, help="change at most this many instances (0: all)")
    parser.add_argument("--add-flops", type=int, default=0, help="flops to add on a free-running clock")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--top", default="corinna_zc")
    args = parser.parse_args()

    text = Path(args.netlist).read_text(errors="replace")
    if args.pin and args.value:
        text, done = reconnect(text, args)
    elif args.add_flops > 0:
        text, done = add_flops(text, args)
    else:
        sys.exit("netlist_fault: give --pin and --value, or --add-flops")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"netlist_fault: {done}")


if __name__ == "__main__":
    main()
