#!/usr/bin/env python3

import re
import sys

source, target = sys.argv[1:3]
renames = [pair.split("=", 1) for pair in sys.argv[3:]]
text = open(source).read()

# PORT LIST
header = re.search(r"\bmodule\s+corinna_zc\s*\((.*?)\)\s*;", text, re.DOTALL)
if not header:
    sys.exit(f"{source}: no module corinna_zc")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: corinna_zc has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATION
# The chains' last flops still drive the nets, which stay as plain wires.
text, count = re.subn(r"\boutput\s*(\[15:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text)
if count != 1:
    sys.exit(f"{source}: expected one declaration of scan_out, found {count}")

# REGISTER NAMES
# A register that an ECO built from a spare or new flop takes its name in the RTL, which guides the search only:
# the proof leaves registers free to pair by their behaviour.
for old, new in renames:
    text, count = re.subn(rf"(?<=\s){re.escape(old)}(?=\s*\()", lambda match: "\\" + new + " ", text)
    if count != 1:
        sys.exit(f"{source}: expected one instance {old}, found {count}")

open(target, "w").write(text)
