#!/usr/bin/env python3
import re
import sys

STAGE = re.compile(r"^\s*((?:-?[\d.]+\s+){3,5})([v^])\s+(\S+)\s+\((\S+)\)")
NET = re.compile(r"^\s+(\S+) \(net\)$")


def read_path(name):
    slack = None
    ends = {}
    section = "launch clock"
    stages = []
    nets = {}
    with open(name) as stream:
        for line in stream:
            if line.startswith("slack "):
                slack = float(line.split()[1])
            elif line.startswith(("Startpoint:", "Endpoint:")):
                ends[line.split()[0]] = line.split()[1]
            elif "input external delay" in line:
                section = "data"
            elif "data arrival time" in line:
                section = "capture clock"
            elif "slack (" in line:
                break
            elif match := NET.match(line):
                nets[match.group(1)] = stages[-1]
            elif match := STAGE.match(line):
                numbers = [float(word) for word in match.group(1).split()]
                cap = numbers[-4] if len(numbers) >= 4 else None
                stages.append({"section": section, "pin": match.group(3), "cell": match.group(4), "cap": cap,
                               "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1]})
    return slack, ends, stages, nets


def signoff_slack(run, ends):
    with open(f"{run}/timing/func/SS/sta.tsv") as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[:3] == ["slack", "max", "setup"] and words[6] == ends["Startpoint:"] \
                    and words[5].startswith(ends["Endpoint:"] + "/"):
                return float(words[4])
    sys.exit(f"{run}: no setup slack from {ends['Startpoint:']} to {ends['Endpoint:']}")


def read_spef(name, wanted):
    names = {}
    owner = {}
    blocks = {}
    pairs = {net: [] for net in wanted}
    net = None
    section = None
    with open(name) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if line.startswith("*D_NET"):
                net = names[words[1]]
                blocks[net] = {"total": float(words[2]) * 1000, "ground": 0.0, "coupling": {}}
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif net is None:
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif words[0] == "*I" or words[0] == "*P":
                owner[words[1]] = net
            elif section != "*CAP":
                continue
            elif len(words) == 3:
                blocks[net]["ground"] += float(words[2]) * 1000
            elif len(words) == 4 and net in pairs:
                pairs[net].append((words[1], words[2], float(words[3]) * 1000))

    def node_net(node):
        head = node.split(":")[0]
        if node in owner:
            return owner[node]
        return names.get(head, head)

    for net in wanted:
        if net not in blocks:
            continue
        partners = {}
        for first, second, cap in pairs[net]:
            other = second if node_net(first) == net else first
            partner = node_net(other)
            partners[partner] = partners.get(partner, 0.0) + cap
        blocks[net]["coupling"] = partners
    return {net: blocks[net] for net in wanted if net in blocks}, set(blocks)


def main():
    released_report, eco_report, released_run, eco_run, changed_file = sys.argv[1:6]
    released_slack, released_ends, released_stages, released_nets = read_path(released_report)
    eco_slack, eco_ends, eco_stages, eco_nets = read_path(eco_report)
    changed = set(open(changed_file).read().split())

    # SLACKS
    # The comparison means nothing unless both sessions time the path exactly as sign-off did.
    for run, ends, slack in ((released_run, released_ends, released_slack), (eco_run, eco_ends, eco_slack)):
        expected = signoff_slack(run, ends)
        if abs(slack - expected) > 5e-7:
            sys.exit(f"{run}: slack {slack:.6f} ns, sign-off has {expected:.6f} ns")
    print(f"slack released {released_slack:.6f} ns, ECO {eco_slack:.6f} ns (both as in sign-off), "
          f"difference {(eco_slack - released_slack) * 1000:+.3f} ps\n")

    # STAGES
    print(f"{'section':<14} {'pin':<50} {'released ps':>11} {'ECO ps':>8} {'diff ps':>8}")
    eco_by_key = {(stage["section"], stage["pin"]): stage for stage in eco_stages}
    for stage in released_stages:
        other = eco_by_key.get((stage["section"], stage["pin"]))
        if other is None:
            print(f"{stage['section']:<14} {stage['pin']:<50} {stage['delay'] * 1000:11.1f}   absent")
            continue
        print(f"{stage['section']:<14} {stage['pin']:<50} {stage['delay'] * 1000:11.1f} {other['delay'] * 1000:8.1f} "
              f"{(other['delay'] - stage['delay']) * 1000:+8.1f}")
    print()

    # NETS WHOSE LOAD CHANGED
    moved = [net for net in released_nets if net in eco_nets and released_nets[net]["cap"] is not None
             and abs(eco_nets[net]["cap"] - released_nets[net]["cap"]) >= 0.001]
    before, released_all = read_spef(f"{released_run}/parasitics/SS.spef", moved)
    after, eco_all = read_spef(f"{eco_run}/parasitics/SS.spef", moved)
    for net in moved:
        print(f"net {net}: load {released_nets[net]['cap']:.4f} -> {eco_nets[net]['cap']:.4f} fF (timer), "
              f"wire {before[net]['total']:.4f} -> {after[net]['total']:.4f} fF (SPEF total), "
              f"ground {before[net]['ground']:.4f} -> {after[net]['ground']:.4f} fF"
              f"{', rerouted by the ECO' if net in changed else ''}")
        partners = set(before[net]["coupling"]) | set(after[net]["coupling"])
        for partner in sorted(partners, key=lambda name: (-abs(after[net]["coupling"].get(name, 0.0)
                                                               - before[net]["coupling"].get(name, 0.0)), name)):
            old = before[net]["coupling"].get(partner, 0.0)
            new = after[net]["coupling"].get(partner, 0.0)
            if abs(new - old) < 0.0005:
                continue
            notes = []
            if partner in changed:
                notes.append("ECO net")
            if partner not in released_all:
                notes.append("new net")
            elif partner not in before[net]["coupling"]:
                notes.append("new coupling")
            print(f"    {partner:<40} {old:8.4f} -> {new:8.4f} fF  {' '.join(notes)}")
    print()


main()
