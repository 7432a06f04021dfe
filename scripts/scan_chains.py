#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import BUFFER, INVERTER, Netlist, NetlistError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="chain report of the layout flow")
parser.add_argument("--bench", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chains", type=int, default=10)
parser.add_argument("--spares", default="", help="names of spare flops, which no chain holds")
parser.add_argument("--max-spread", type=int,
                    help="most flops by which chains may differ, by default what the report asks")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
problems = []

# expected lengths
expected = {}
spread = args.max_spread
with open(args.report) as report:
    header = report.readline().split()
    if header[:3] != ["chain", "clock", "length"]:
        sys.exit(f"{args.report}: unexpected header {header}")
    for line in report:
        if not line.strip():
            continue
        balance = re.fullmatch(r"balanced within (\d+) flops?", line.strip())
        if balance:
            if spread is None:
                spread = int(balance.group(1))
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"{args.report}: unparsed line: {line.rstrip()}")
        expected[int(fields[0])] = (fields[1], int(fields[2]))
if sorted(expected) != list(range(args.chains)):
    sys.exit(f"{args.report} lists chains {sorted(expected)}, not 0 to {args.chains - 1}")

try:
    netlist = Netlist(args.netlist)
except (OSError, NetlistError) as error:
    sys.exit(str(error))
scan_flops = {name for name, master in netlist.cells.items() if master.startswith("SDF")}
spares = {name for name in scan_flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spares.split())}
scan_flops -= spares
if spares:
    print(f"spare flops left out: {len(spares)}")
if not scan_flops:
    sys.exit(f"{args.netlist} holds no scan flop")


# next link: the scan inputs that a net reaches through buffers and inverters
def scan_successors(net):
    found = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.cells[cell]
            if pin == "SI" and cell in scan_flops:
                found.append(cell)
            elif BUFFER.match(master) or INVERTER.match(master):
                output = netlist.net(cell, "Y")
                if output is not None:
                    pending.append(output)
    return found, visited


# trace of each chain
owner = {}
traced = {}
for chain in range(args.chains):
    net = netlist.resolve(f"scan_in[{chain}]")
    end = netlist.resolve(f"scan_out[{chain}]")
    members = []
    while True:
        successors, reached = scan_successors(net)
        if successors and end in reached:
            problems.append(f"scan_out[{chain}] taps chain {chain} after {len(members)} flops, before its end")
        if len(successors) > 1:
            problems.append(f"chain {chain} forks after {len(members)} flops into "
                            + ", ".join(successors[:4]))
            break
        if not successors:
            if end not in reached:
                problems.append(f"chain {chain} stops after {len(members)} flops, "
                                f"short of scan_out[{chain}]")
            break
        flop = successors[0]
        if flop in owner:
            problems.append(f"chain {chain} reaches {flop} a second time "
                            f"(already flop {owner[flop][1]} of chain {owner[flop][0]})")
            break
        owner[flop] = (chain, len(members))
        members.append(flop)
        net = netlist.net(flop, "QN")
    traced[chain] = members

orphans = sorted(scan_flops - set(owner))
if orphans:
    problems.append(f"{len(orphans)} scan flops are in no chain, for example {orphans[0]}")

print(f"{'chain':>5} {'clock':>8} {'report':>7} {'traced':>7}")
for chain in range(args.chains):
    clock, length = expected[chain]
    print(f"{chain:>5} {clock:>8} {length:>7} {len(traced[chain]):>7}")
    if len(traced[chain]) != length:
        problems.append(f"chain {chain} holds {len(traced[chain])} flops, the report says {length}")
print(f"scan flops: {len(scan_flops)}, in chains: {len(owner)}")

# balance
if spread is not None:
    for source, lengths in (("report", [length for _, length in expected.values()]),
                            ("trace", [len(members) for members in traced.values()])):
        if max(lengths) - min(lengths) > spread:
            problems.append(f"the chains of the {source} differ by {max(lengths) - min(lengths)} flops "
                            f"({min(lengths)} to {max(lengths)}), more than {spread}")

# shift simulation
# the lengths come from the report, so a netlist whose links differ from it
# shows at the scan outputs even where the trace above could be fooled
plusargs = [f"+chains={args.chains}"] + [f"+length{chain}={expected[chain][1]}" for chain in range(args.chains)]
simulator = os.environ.get("NETSIM", "tools/netsim.sh")
log = out / "shift.log"
command = [simulator, str(log), "scan_shift_tb", *args.models, args.netlist, args.bench, *plusargs]
result = subprocess.run(command)
text = log.read_text() if log.exists() else ""
shifted = re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits out, (\d+) wrong", text, re.M)
for chain, length, bits, wrong in shifted:
    if int(wrong):
        problems.append(f"shift: chain {chain} of {length} flops gave {wrong} of {bits} bits wrong")
if result.returncode != 0:
    problems.append(f"shift simulation exited with {result.returncode}, see {log}")
elif len(shifted) != args.chains or "SCAN SHIFT PASS" not in text:
    problems.append(f"shift simulation reported {len(shifted)} of {args.chains} chains and no pass, see {log}")

for problem in problems:
    print("FAIL", problem)
if problems:
    sys.exit(1)
longest = max(length for _, length in expected.values())
shortest = "" if spread is None else f", shortest {min(length for _, length in expected.values())}"
print(f"SCAN PASS {args.chains} chains, {len(owner)} flops, longest {longest}{shortest}")
