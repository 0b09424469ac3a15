#!/usr/bin/env python3

import argparse
import concurrent.futures
import functools
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
WEAKEST_DRIVE = 0.33
MAX_STACK = 2

REASONS = {
    "drive": "drive x0.33 or weaker",
    "stack": "complex gate with a series stack of three or more",
    "slvt_sequential": "SLVT flop, latch or clock gate",
}


# LIBERTY READER

TOKEN = re.compile(
    r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*|\\\n)
  | (?P<close>\})
  | (?P<open>\{)
  | (?P<end>;)
  | (?P<colon>:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;)
  | (?P<args>\((?P<inside>(?:[^()"]|"(?:[^"\\]|\\.)*")*)\))
  | (?P<word>[A-Za-z_][\w.\[\]]*)
  | (?P<other>.)
    """,
    re.VERBOSE | re.DOTALL,
)


TABLE = re.compile(r"\b(?:values|index_\d)\s*\([^()]*\)\s*;")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()

    # Table bodies are most of the text and carry nothing that the rules read.
    return TABLE.sub(";", text)


def parse_groups(text):
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    word = None
    args = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "value":
            kind = "colon"
        if kind == "space":
            continue
        if kind == "word":
            word, args = match.group("word"), None
        elif kind == "args":
            args = match.group("inside").strip().strip('"')
        elif kind == "colon":
            if word is not None:
                stack[-1]["attrs"][word] = match.group("value").strip().strip('"')
            word, args = None, None
        elif kind == "open":
            group = {"type": word or "", "name": args or "", "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            word, args = None, None
        elif kind == "close":
            if len(stack) > 1:
                stack.pop()
            word, args = None, None
        else:
            word, args = None, None
    return root


def cells_of(path):
    root = parse_groups(read_text(path))
    for library in root["groups"]:
        for group in library["groups"]:
            if group["type"] == "cell":
                yield group["name"], group


# BOOLEAN FUNCTIONS

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.variables = sorted({t for t in self.tokens if re.match(r"[A-Za-z_]", t)})
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_not()])
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token!r}")
        return ("var", token)

    def evaluate(self, values, node=None):
        kind, body = node if node is not None else self.tree
        if kind == "const":
            return body
        if kind == "var":
            return values[body]
        results = [self.evaluate(values, child) for child in body]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


def minterms(expression):
    names = expression.variables
    ones = set()
    for row in range(1 << len(names)):
        values = {name: (row >> index) & 1 for index, name in enumerate(names)}
        if expression.evaluate(values):
            ones.add(row)
    return names, ones


def prime_implicants(ones, width):
    # Quine-McCluskey; an implicant is (value, care mask).
    full = (1 << width) - 1
    current = {(term, full) for term in ones}
    primes = set()
    while current:
        merged = set()
        used = set()
        for (value_a, mask_a), (value_b, mask_b) in itertools.combinations(current, 2):
            if mask_a != mask_b:
                continue
            difference = (value_a ^ value_b) & mask_a
            if difference and difference & (difference - 1) == 0:
                merged.add((value_a & ~difference, mask_a & ~difference))
                used.add((value_a, mask_a))
                used.add((value_b, mask_b))
        primes |= current - used
        current = merged
    return primes


def literal_counts(ones, width):
    return sorted(bin(mask).count("1") for _, mask in prime_implicants(ones, width))


# STACK RULE
# A series-parallel network that conducts for a function f needs, on its longest path, as many transistors
# in series as the largest prime implicant of f has literals, and the sum of products reaches that bound.
# The pull-down network of the inverting stage conducts for the complement of the stage output and the
# pull-up network for the stage output, so the two depths are the largest prime implicants of Y and of !Y,
# whichever polarity the cell drives at its pin. Inverted inputs count as literals, which is how XOR gates
# and the adder's sum stage see them. A gate is simple (NAND, NOR, AND, OR, inverter, buffer) when Y or !Y
# is a single product term. A complex gate is excluded when either depth is three or more.
@functools.lru_cache(maxsize=None)
def stage_shape(function):
    expression = Expression(function)
    names, ones = minterms(expression)
    width = len(names)
    zeros = set(range(1 << width)) - ones
    if not ones or not zeros:
        return 0, False
    high = literal_counts(ones, width)
    low = literal_counts(zeros, width)
    depth = max(high[-1], low[-1])
    complex_gate = not (len(high) == 1 or len(low) == 1)
    return depth, complex_gate


# CLASSIFICATION

def split_name(cell):
    base, _, suffix = cell.partition("_ASAP7_75t_")
    threshold = THRESHOLDS.get(suffix)
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    drive = None
    if match and (match.group(1) or match.group(2)):
        whole = int(match.group(1) or 0)
        fraction = match.group(2)
        drive = whole + (int(fraction) / 10 ** len(fraction) if fraction else 0.0)
    return drive, threshold


def sequential_kind(group):
    if "clock_gating_integrated_cell" in group["attrs"]:
        return "clock gate"
    kinds = {child["type"] for child in group["groups"]}
    if "latch" in kinds:
        return "latch"
    if "ff" in kinds or "ff_bank" in kinds:
        return "flop"
    if "statetable" in kinds:
        return "sequential"
    return None


def classify(name, group, threshold_from_file):
    drive, threshold = split_name(name)
    threshold = threshold or threshold_from_file
    reasons = []
    if drive is not None and drive <= WEAKEST_DRIVE + 1e-9:
        reasons.append("drive")
    sequential = sequential_kind(group)
    depth = 0
    if sequential:
        if threshold == "SLVT":
            reasons.append("slvt_sequential")
        return reasons, depth
    for pin in group["groups"]:
        if pin["type"] != "pin" or pin["attrs"].get("direction") != "output":
            continue
        function = pin["attrs"].get("function")
        if not function:
            continue
        pin_depth, complex_gate = stage_shape(function)
        depth = max(depth, pin_depth)
        if complex_gate and pin_depth > MAX_STACK and "stack" not in reasons:
            reasons.append("stack")
    return reasons, depth


def threshold_of_file(path):
    match = re.search(r"_(LVT|RVT|SLVT|SRAM)_", Path(path).name)
    return match.group(1) if match else None


def judge_file(path):
    threshold = threshold_of_file(path)
    return [(name, *classify(name, group, threshold)) for name, group in cells_of(path)]


def liberty_files(directory):
    found = []
    for path in sorted(Path(directory).iterdir()):
        if not re.search(r"\.lib(\.gz)?$", path.name):
            continue
        if not re.search(r"_(SS|TT|FF)_", path.name):
            continue
        found.append(path)
    return found


# MAIN

def main():
    default_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser = argparse.ArgumentParser(description="Derive the restricted cell list from the Liberty files.")
    parser.add_argument("libs", nargs="*", help="Liberty files; default: every SS, TT and FF file of the kit")
    parser.add_argument("--lib-dir", default=str(default_dir))
    parser.add_argument("--out", default="build/cell_list", help="folder for excluded.txt and kept.txt")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    paths = [Path(p) for p in args.libs] or liberty_files(args.lib_dir)
    if not paths:
        sys.exit(f"cell_list: no Liberty files found in {args.lib_dir}")

    verdicts = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for path, judged in zip(paths, pool.map(judge_file, paths)):
            for name, reasons, depth in judged:
                if name in verdicts and set(verdicts[name][0]) != set(reasons):
                    sys.exit(f"cell_list: {name} is judged differently in {path.name}")
                verdicts[name] = (reasons, depth)
    if not verdicts:
        sys.exit("cell_list: the Liberty files hold no cells")

    excluded = sorted(name for name, (reasons, _) in verdicts.items() if reasons)
    kept = sorted(name for name, (reasons, _) in verdicts.items() if not reasons)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "excluded.txt").write_text("".join(f"{name}\n" for name in excluded))
    (out / "kept.txt").write_text("".join(f"{name}\n" for name in kept))
    with open(out / "reasons.tsv", "w") as handle:
        handle.write("cell\tstack_depth\treasons\n")
        for name in excluded:
            reasons, depth = verdicts[name]
            handle.write(f"{name}\t{depth}\t{','.join(reasons)}\n")

    print(f"cell_list: {len(paths)} Liberty files, {len(verdicts)} cells, "
          f"{len(excluded)} excluded, {len(kept)} kept")
    for key, text in REASONS.items():
        count = sum(1 for name in excluded if key in verdicts[name][0])
        print(f"  {count:5d}  {text}")
    print(f"  written to {out}/excluded.txt and {out}/kept.txt")


if __name__ == "__main__":
    main()
