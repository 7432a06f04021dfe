#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

KINDS = ["inv", "buf", "nand2", "nor2", "xor2", "mux2", "ao21", "flop"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the change")
parser.add_argument("--used", required=True, help="spare cells that the change uses, one a line")
parser.add_argument("--output", required=True)
args = parser.parse_args()

places = defaultdict(list)
with open(args.def_file) as source:
    for line in source:
        match = re.match(r"\s*-\s+spare_(\w+?)_(" + "|".join(KINDS) + r")\s+\S+\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)", line)
        if match:
            places[match.group(1)].append((int(match.group(3)) / 1000, int(match.group(4)) / 1000))
if not places:
    raise SystemExit(f"{args.def_file} has no spare cells")

used = defaultdict(list)
for line in open(args.used):
    match = re.match(r"^spare_(\w+?)_(" + "|".join(KINDS) + r")$", line.strip())
    if match:
        used[match.group(1)].append(match.group(2))
    elif line.strip():
        raise SystemExit(f"unparsed line of {args.used}: {line.strip()}")


def order(group):
    region, index = group.rsplit("_", 1)
    return (region, int(index))


with open(args.output, "w") as table:
    table.write(".. list-table:: Spare groups after release 1.2\n")
    table.write("   :header-rows: 1\n   :widths: 16 12 36 36\n\n")
    table.write("   * - Group\n     - x, y um\n     - Used by release 1.2\n     - Left\n")
    for group in sorted(places, key=order):
        points = places[group]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        taken = [kind for kind in KINDS if kind in used[group]]
        left = [kind for kind in KINDS if kind not in used[group]]
        table.write(f"   * - {group}\n     - {x:.1f}, {y:.1f}\n")
        table.write(f"     - {', '.join(taken) or 'none'}\n     - {', '.join(left) or 'none'}\n")
    total = sum(len(kinds) for kinds in used.values())
    table.write(f"\n{total} of {len(KINDS) * len(places)} logic cells and flops used, in "
                f"{sum(1 for kinds in used.values() if kinds)} of {len(places)} groups.\n")
