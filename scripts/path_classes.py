#!/usr/bin/env python3
"""Counts the slow endpoints of a timing report by class of startpoint and of endpoint."""
import argparse
import re
import sys
from collections import defaultdict

START_CLASSES = [                          # first match wins
    ("register files", r"u_(record|overflow)_ram\.u_macro(/|$)"),
    ("S4 registers", r"\.s4_"),
    ("S2 registers", r"\.s2_"),
    ("S3 registers", r"\.s3_"),
    ("fill and evict", r"^u_fill_evict\."),
    ("crossing FIFOs", r"^u_bridge\."),
    ("result stage", r"^u_result\."),
    ("input ports", r"^[^./]+$"),
    ("other registers", r""),
]
END_CLASSES = [
    ("S3 registers", r"\.s3_"),
    ("crossing FIFOs", r"^u_bridge\."),
    ("output ports", r"^[^./]+$"),
    ("register files", r"u_(record|overflow)_ram\.u_macro(/|$)"),
    ("clock gates", r"u_icg/"),
    ("tag lookup", r"^u_tag\.u_lookup\."),
    ("input stage", r"^u_input\."),
    ("other registers", r""),
]
LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s*$")


def classify(name, classes):
    for label, pattern in classes:
        if re.search(pattern, name):
            return label
    raise ValueError(name)


def table(title, rows, order):
    print(f"{title:<18} {'endpoints':>9} {'failing':>8} {'worst ps':>9}  worst path")
    for label, _ in order:
        if label not in rows:
            continue
        slacks = rows[label]
        worst = min(slacks, key=lambda item: item[0])
        failing = sum(1 for slack, _ in slacks if slack < 0)
        print(f"{label:<18} {len(slacks):9d} {failing:8d} {worst[0]:9.1f}  {worst[1]}")


def read_summary(path):
    """report_checks -format summary: startpoint, endpoint and slack in ps on each line."""
    paths = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith(("Startpoint", "---")):
                continue
            match = LINE.match(line.rstrip())
            if not match:
                sys.exit(f"path_classes: unparsed line: {line.rstrip()}")
            start, end, slack = match.groups()
            paths.append((start, end, float(slack)))
    return paths


def read_signoff(path, slack_max):
    """Sign-off's table of every endpoint's worst setup slack in ns, with its startpoint."""
    paths = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) != 7:
                sys.exit(f"path_classes: unparsed line: {line.rstrip()}")
            slack = 1000.0 * float(fields[4])
            if slack < slack_max:
                paths.append((fields[6], fields[5], slack))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format summary of one path group, or sign-off's sta.tsv")
    parser.add_argument("--period", type=float, required=True, help="core period in ps, for the heading")
    parser.add_argument("--signoff", action="store_true", help="the report is sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--slack-max", type=float, default=91.0, help="with --signoff, the slack in ps below which an endpoint counts")
    args = parser.parse_args()

    paths = read_signoff(args.report, args.slack_max) if args.signoff else read_summary(args.report)
    if not paths:
        sys.exit(f"path_classes: no path in {args.report}")

    by_start = defaultdict(list)
    by_end = defaultdict(list)
    for start, end, slack in paths:
        path = f"{start} -> {end}"
        by_start[classify(start, START_CLASSES)].append((slack, path))
        by_end[classify(end, END_CLASSES)].append((slack, path))
    print(f"{len(paths)} endpoints listed, at a core period of {args.period:.0f} ps")
    table("startpoint class", by_start, START_CLASSES)
    print()
    table("endpoint class", by_end, END_CLASSES)


if __name__ == "__main__":
    main()
