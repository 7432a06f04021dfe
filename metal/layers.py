#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed DEF before the change")
parser.add_argument("--final", required=True, help="routed DEF after the change")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def routes(path):
    """Wire segments and vias of every regular net, by layer."""
    nets = {}
    name = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = defaultdict(list)
            if name is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)\s*;?\s*$", line)
            if not match:
                continue
            layer, rest = match.groups()
            via = re.search(r"\b(VIA(\d)(\d)\w*)$", rest)
            if via:
                nets[name][f"V{via.group(2)}"].append(rest)
                rest = rest[:via.start()].strip()
            if rest.count("(") > 1:
                nets[name][layer].append(rest)
    if not nets:
        raise SystemExit(f"{path} has no routed nets")
    return nets


start = routes(args.start)
final = routes(args.final)
changed = defaultdict(set)
for name in set(start) | set(final):
    before = start.get(name, {})
    after = final.get(name, {})
    for layer in set(before) | set(after):
        if sorted(before.get(layer, [])) != sorted(after.get(layer, [])):
            changed[layer].add(name)


def order(layer):
    return (int(layer[1:]), layer[0] == "M")


with open(args.output, "w") as report:
    report.write("layer  nets whose shapes changed\n")
    for layer in sorted(changed, key=order):
        report.write(f"{layer:6} {len(changed[layer])}\n")
    held = [f"{kind}{index}" for index in range(1, 10) for kind in "VM"
            if f"{kind}{index}" not in changed and not (kind == "V" and index == 9)]
    report.write(f"unchanged: {' '.join(sorted(held, key=order))}\n")
print(open(args.output).read(), end="")
