#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, Netlist, NetlistError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--min-percent", type=float, required=True)
parser.add_argument("--spares", default="", help="names of spare flops, whose clocks are tied, left out")
args = parser.parse_args()

try:
    netlist = Netlist(args.netlist)
except (OSError, NetlistError) as error:
    sys.exit(str(error))
problems = []


# the first clock gate or clock port behind a clock pin, through the tree's buffers
def clock_source(net):
    for _ in range(200):
        if net in netlist.ports:
            return None, net
        if net not in netlist.drivers:
            raise NetlistError(f"net {net} has no driver")
        cell, pin = netlist.drivers[net]
        master = netlist.cells[cell]
        if CLOCK_GATE.match(master):
            return cell, clock_source(netlist.net(cell, "CLK"))[1]
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(cell, "A")
            continue
        raise NetlistError(f"clock net {net} is driven by {master} {cell}")
    raise NetlistError(f"clock net {net} has no source within 200 cells")


gates = [name for name, master in netlist.cells.items() if CLOCK_GATE.match(master)]
flops = [name for name, master in netlist.cells.items() if FLOP.match(master)]
spares = [name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spares.split())]
flops = [name for name in flops if name not in spares]
if not flops or not gates:
    sys.exit(f"{args.netlist}: {len(flops)} flops and {len(gates)} clock gates")

behind = Counter()
per_clock = Counter()
ungated_groups = Counter()
for flop in flops:
    try:
        gate, port = clock_source(netlist.net(flop, "CLK"))
    except NetlistError as error:
        sys.exit(f"{flop}: {error}")
    per_clock[port, gate is not None] += 1
    if gate is None:
        ungated_groups[re.sub(r"\[\d+\]|\$.*$", "", flop)] += 1
    else:
        behind[gate] += 1

idle = sorted(set(gates) - set(behind))
for gate in idle:
    problems.append(f"clock gate {gate} clocks no flop")

gated = sum(behind.values())
share = 100.0 * gated / len(flops)
print(f"{'clock':<8} {'gated':>7} {'ungated':>8}")
for port in sorted({port for port, _ in per_clock}):
    print(f"{port:<8} {per_clock[port, True]:>7} {per_clock[port, False]:>8}")
print(f"clock gates: {len(gates)}, flops per gate: {gated / len(gates):.1f}")
print("ungated registers:")
for group, count in ungated_groups.most_common():
    print(f"  {count:>5}  {group}")
if spares:
    print(f"spare flops left out: {len(spares)}")
print(f"gated flops: {gated} of {len(flops)}, {share:.1f}% (limit at least {args.min_percent:g}%)")
if share < args.min_percent:
    problems.append(f"{share:.1f}% of flops are behind clock gates, below {args.min_percent:g}%")

for problem in problems:
    print("FAIL", problem)
if problems:
    sys.exit(1)
print(f"GATED PASS {share:.1f}%")
