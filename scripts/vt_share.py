#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import PHYSICAL_ONLY, Netlist, NetlistError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--max-percent", type=float, required=True)
parser.add_argument("--macros", nargs="*", default=[])
args = parser.parse_args()

try:
    netlist = Netlist(args.netlist)
except (OSError, NetlistError) as error:
    sys.exit(str(error))

# taps, fill and decap cells have no logic and are left out, and so are macros
flavours = Counter()
left_out = Counter()
unknown = []
for name, master in netlist.cells.items():
    if PHYSICAL_ONLY.match(master):
        left_out[master] += 1
        continue
    if master in args.macros:
        left_out[master] += 1
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        unknown.append(f"{name} ({master})")
        continue
    flavours[match.group(1)] += 1
if unknown:
    sys.exit(f"{len(unknown)} cells of no known flavour, for example {unknown[0]}")

total = sum(flavours.values())
if total == 0:
    sys.exit(f"{args.netlist} holds no standard cell")
names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
for tag in ("L", "R", "SL"):
    print(f"{names[tag]:<8} {flavours[tag]:>7} {100.0 * flavours[tag] / total:>6.1f}%")
print(f"{'total':<8} {total:>7}")
for master, count in sorted(left_out.items()):
    print(f"left out: {count} {master}")

share = 100.0 * flavours["SL"] / total
if share > args.max_percent:
    print(f"FAIL {share:.1f}% of cells are SLVT, above {args.max_percent:g}%")
    sys.exit(1)
print(f"SLVT PASS {share:.1f}%")
