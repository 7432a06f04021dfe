#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="instance power from power_split.tcl")
parser.add_argument("--netlist", required=True)
parser.add_argument("--loads", nargs="+", default=["full", "half", "idle"])
parser.add_argument("--output", required=True)
args = parser.parse_args()

UNITS = [("input stage", r"u_input_stage\."),
         ("correction lanes", r"g_correction\["),
         ("delay-line logic", r"u_delay_line\."),
         ("update lanes", r"g_update\["),
         ("accumulator bank", r"u_coefficient_bank\."),
         ("error monitors", r"g_monitor\["),
         ("AXI block", r"u_(axi_regs|read_holding)\.")]
KINDS = ["clock tree", "register clock pins", "register data", "combinational", "leakage"]
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|cts|delaybuf)")
MACRO = re.compile(r"^fakeregfile")

try:
    netlist = Netlist(args.netlist)
except (OSError, NetlistError) as error:
    sys.exit(str(error))

# unit of each cell
# cells that the layout added keep no module name, so each takes the unit of
# the nearest named cell that it drives, or else of the cell that drives it
loads = defaultdict(list)
drivers = {}
for cell, pins in netlist.pins.items():
    for pin, nets in pins.items():
        if len(nets) != 1:
            continue
        net = netlist.resolve(nets[0])
        if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"):
            drivers.setdefault(net, cell)
        else:
            loads[net].append(cell)
outputs = defaultdict(list)
inputs = defaultdict(list)
for cell, pins in netlist.pins.items():
    for pin, nets in pins.items():
        if len(nets) == 1:
            net = netlist.resolve(nets[0])
            (outputs if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN") else inputs)[cell].append(net)


def named_unit(cell):
    for unit, pattern in UNITS:
        if re.match(pattern, cell):
            return unit
    return None


unit_of = {}


def find_unit(cell):
    if cell in unit_of:
        return unit_of[cell]
    if CLOCK_TREE_NAME.match(cell):
        unit_of[cell] = "clock tree"
        return "clock tree"
    unit = named_unit(cell)
    if unit:
        unit_of[cell] = unit
        return unit
    for step in (lambda c: [l for n in outputs[c] for l in loads[n]],
                 lambda c: [drivers[n] for n in inputs[c] if n in drivers]):
        seen = {cell}
        frontier = [cell]
        for _ in range(12):
            following = []
            for current in frontier:
                for neighbour in step(current):
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    unit = named_unit(neighbour)
                    if unit:
                        unit_of[cell] = unit
                        return unit
                    following.append(neighbour)
            frontier = following
            if not frontier:
                break
    unit_of[cell] = "ports and other"
    return "ports and other"


# power by window, unit and kind in mW
power = {load: defaultdict(lambda: defaultdict(float)) for load in args.loads}
clock_only = {load: {} for load in args.loads}
rows = {load: [] for load in args.loads}
for line in Path(args.table).read_text().splitlines():
    fields = line.split()
    if len(fields) != 7:
        sys.exit(f"{args.table}: unparsed line '{line}'")
    window, cell, master = fields[:3]
    internal, switching, leakage, total = (float(value) * 1000 for value in fields[3:])
    load, _, part = window.partition("/")
    if load not in power:
        continue
    if part == "clock":
        clock_only[load][cell] = internal
    else:
        rows[load].append((cell, master, internal, switching, leakage))
for load in args.loads:
    if not rows[load]:
        sys.exit(f"{args.table}: no rows for the window {load}")
    for cell, master, internal, switching, leakage in rows[load]:
        if MACRO.match(master):
            continue
        unit = find_unit(cell)
        table = power[load][unit]
        table["leakage"] += leakage
        if master.startswith("ICG") or unit == "clock tree":
            table["clock tree"] += internal + switching
        elif master.startswith(("SDF", "DFF")):
            if cell not in clock_only[load]:
                sys.exit(f"{args.table}: no clock-pin figure for {cell} in {load}")
            table["register clock pins"] += clock_only[load][cell]
            table["register data"] += internal - clock_only[load][cell] + switching
        else:
            table["combinational"] += internal + switching

order = [unit for unit, _ in UNITS] + ["clock tree", "ports and other"]
lines = []
totals = {load: sum(sum(kinds.values()) for kinds in power[load].values()) for load in args.loads}
for load in args.loads:
    lines.append(f"window {load}: cells {totals[load]:.3f} mW")
    lines.append(f"{'unit':<20}" + "".join(f"{kind:>21}" for kind in KINDS) + f"{'total':>10}{'share':>8}")
    for unit in order:
        kinds = power[load][unit]
        total = sum(kinds.values())
        lines.append(f"{unit:<20}" + "".join(f"{kinds[kind]:>21.3f}" for kind in KINDS)
                     + f"{total:>10.3f}{100 * total / totals[load]:>7.1f}%")
    lines.append(f"{'all':<20}" + "".join(f"{sum(power[load][u][kind] for u in order):>21.3f}" for kind in KINDS)
                 + f"{totals[load]:>10.3f}")
    lines.append("")
if "full" in args.loads:
    lines.append("unit share of its full-load power")
    lines.append(f"{'unit':<20}" + "".join(f"{load:>10}" for load in args.loads if load != "full"))
    for unit in order:
        full = sum(power["full"][unit].values())
        lines.append(f"{unit:<20}" + "".join(
            f"{100 * sum(power[load][unit].values()) / full if full else 0:>9.1f}%" for load in args.loads if load != "full"))
Path(args.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
