#!/usr/bin/env python3
import argparse
import itertools
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Netlist, NetlistError
from logic_sim import MASK, PATTERN_BITS, Simulation, read_functions

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--layout", required=True, help="netlist of the routed layout")
parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for the places of the cells")
parser.add_argument("--platform", required=True)
parser.add_argument("--arrivals", required=True, help="arrivals at the slow corner of the start's nets and clocks")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--commands", required=True, help="commands for the patch stage")
parser.add_argument("--report", required=True)
parser.add_argument("--avoid", nargs="*", default=[], help="spare cells that the change may not take")
parser.add_argument("--repeat-um", type=float, default=0.0,
                    help="longest run of a group register's output before a spare buffer repeats it; 0 for none")
parser.add_argument("--join-pairs", nargs="*", default=[],
                    help="AO22 cells whose tied pins A2 and B2 join A1 and B1 instead, so that no tie lies beside them")
args = parser.parse_args()

SPARE = re.compile(r"^spare_(\w+?)_(flop|xor2|mux2|ao21|nand2|nor2|buf|inv|tiehi|tielo)$")
GROUP_REGISTER = re.compile(r"^u_coefficient_bank\.limit_groups\[(\d+)\]\$")
FLAG = "u_axi_regs.saturated$_SDFF_PP0_"
PHASE = "u_axi_regs.read_phase$_SDFF_PP0_"
RESET = "u_reset_sync.second_stage$_DFF_P_"
RDATA = "u_axi_regs.s_axi_rdata[{}]$_SDFF_PP0_"

# random values put an accumulator next to a bound about once in a thousand
# patterns, so that a rare half of a limit condition is told from other rare
# functions by chance alone. The accumulators are given values next to either
# bound in two thirds of the patterns, in both netlists alike
ACCUMULATOR = re.compile(r"^u_coefficient_bank\.g_sub_adc\[\d\]\.g_term\[\d\]\.value\[(\d+)\]")
BOUND_BITS = range(20, 31)


class BoundSimulation(Simulation):
    def evaluate(self, net):
        driver = self.netlist.drivers.get(net)
        if driver and driver[1] == "QN":
            match = ACCUMULATOR.match(driver[0])
            if match:
                self.values[net] = MASK ^ accumulator_bit(driver[0], int(match.group(1)))
                return None
        return super().evaluate(net)


def accumulator_bit(cell, bit):
    register = cell.split(".value[")[0]
    modes = random.Random(register)
    near_upper = modes.getrandbits(PATTERN_BITS)
    near_lower = modes.getrandbits(PATTERN_BITS) & ~near_upper
    free = MASK & ~near_upper & ~near_lower
    value = random.Random(f"{register} {bit}").getrandbits(PATTERN_BITS)
    if bit == 31:
        return (value & free) | near_lower
    if bit in BOUND_BITS:
        return (value & free) | near_upper
    return value


functions = read_functions(args.platform)
new = Netlist(args.new)
layout = Netlist(args.layout)
new_simulation = BoundSimulation(new, functions, args.macros)
layout_simulation = BoundSimulation(layout, functions, args.macros)


def ones(value):
    return bin(value).count("1")


# places of the cells
places = {}
with open(args.def_file) as source:
    for line in source:
        match = re.match(r"\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)


# latest arrival of each net, and the leaves of the clk tree that clock flops
# directly: a leaf that feeds clock gates comes about 90 ps before the flops'
# clocks, which the new registers would lose from their cycle
arrivals = {}
leaf_sinks = {}
with open(args.arrivals) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "net":
            arrivals[fields[1]] = float(fields[2])
        elif fields[0] == "clock" and re.match(r"^clknet_leaf_\d+_clk$", fields[1]):
            leaf_sinks.setdefault(fields[1], []).append((fields[2].replace("\\", ""), fields[3]))
flop_leaves = [net for net, sinks in leaf_sinks.items()
               if all(master.startswith("SDFH") for _, master in sinks)]
flop_leaf_places = [places[instance] for net in flop_leaves for instance, _ in leaf_sinks[net]
                    if instance in places]


def clock_reach(point):
    return min(abs(x - point[0]) + abs(y - point[1]) for x, y in flop_leaf_places)


def place_of_net(net):
    driver = layout.drivers.get(layout.resolve(net))
    if driver and driver[0] in places:
        return places[driver[0]]
    return None


# spare groups and their free cells
spares = {}
for cell in layout.cells:
    match = SPARE.match(cell)
    if match:
        group, kind = match.groups()
        spares.setdefault(group, {})[kind] = cell
for group, cells in spares.items():
    for kind, cell in cells.items():
        if cell not in places:
            raise NetlistError(f"spare cell {cell} has no place in {args.def_file}")
used = set(args.avoid)


# a flop takes its data from within this reach where it can, and a wire of the
# clock counts half as much as one of the data
FLOP_REACH_UM = 20.0
CLOCK_WEIGHT = 0.5


def take_flop(near):
    """The free spare flop nearest both to its data and to a leaf of the clk
    tree that clocks flops."""
    best = None
    for cells in spares.values():
        cell = cells.get("flop")
        if cell is None or cell in used:
            continue
        reach = abs(places[cell][0] - near[0]) + abs(places[cell][1] - near[1])
        cost = reach + CLOCK_WEIGHT * clock_reach(places[cell]) + (1000.0 if reach > FLOP_REACH_UM else 0.0)
        if best is None or cost < best[0]:
            best = (cost, cell)
    if best is None:
        raise NetlistError("no free spare flop is left")
    used.add(best[1])
    return best[1]


def take(kind, near):
    best = None
    for group, cells in spares.items():
        cell = cells.get(kind)
        if cell is None or cell in used:
            continue
        x, y = places[cell]
        distance = abs(x - near[0]) + abs(y - near[1])
        if best is None or distance < best[0]:
            best = (distance, cell)
    if best is None:
        raise NetlistError(f"no free spare cell of the kind {kind} is left")
    used.add(best[1])
    return best[1]


# register inputs of the new netlist that differ from the layout's
new_registers = []
changed = []
for cell in sorted(new.cells):
    kind = new_simulation.kind(cell)
    if kind not in ("register", "gate", "macro"):
        continue
    if cell not in layout.cells:
        if kind != "register":
            raise NetlistError(f"new {kind} {cell} cannot be made from spare cells")
        new_registers.append(cell)
        continue
    for pin in new_simulation.inputs(cell):
        if pin in ("SE", "SI"):
            continue
        net = new.net(cell, pin)
        before = layout.net(cell, pin)
        if net is None:
            continue
        if before is None or new_simulation.value(net) != layout_simulation.value(before):
            changed.append((cell, pin))
removed = sorted(cell for cell in layout.cells
                 if layout_simulation.kind(cell) in ("register", "gate", "macro")
                 and cell not in new.cells and not SPARE.match(cell))
if removed:
    raise NetlistError(f"registers removed, which a change on spare cells does not support: {removed[:5]}")
for port, direction in sorted(new.ports.items()):
    if direction == "output" and not port.startswith("scan_out") \
            and new_simulation.value(port) != layout_simulation.value(port):
        raise NetlistError(f"output {port} changed outside a register")

group_registers = {}
for cell in new_registers:
    match = GROUP_REGISTER.match(cell)
    if match:
        group_registers[int(match.group(1))] = cell
expected = set(group_registers.values()) | {FLAG, PHASE}
if set(new_registers) != expected:
    raise NetlistError(f"new registers {sorted(set(new_registers) ^ expected)} are not those of the change")
expected_changed = {(RDATA.format(bit), "D") for bit in (2, 9, 12)}
if set(changed) != expected_changed:
    raise NetlistError(f"changed inputs {sorted(set(changed) ^ expected_changed)} are not those of the change")

# nets of the layout by their patterns
values = {}
for net, (cell, pin) in layout.drivers.items():
    if layout_simulation.kind(cell) in ("logic", "register"):
        values[net] = layout_simulation.value(net)
by_value = {}
for net, value in values.items():
    by_value.setdefault(value, []).append(net)


def nets_of(value):
    """Every net that carries the function, in either polarity."""
    found = [(net, "+") for net in by_value.get(value, [])]
    found += [(net, "-") for net in by_value.get(MASK ^ value, [])]
    return found


def register_output(netlist, simulation, cell):
    # the scan flops and the flops of synthesis have only an inverted output
    return MASK ^ simulation.value(netlist.net(cell, "QN"))


def require(value, what):
    found = nets_of(value)
    if not found:
        raise NetlistError(f"the layout has no net that carries {what}")
    return found


core_reset = MASK ^ register_output(layout, layout_simulation, RESET)
read_pending = register_output(layout, layout_simulation, "u_axi_regs.read_pending$_SDFF_PP0_")
access_core = register_output(layout, layout_simulation, "u_axi_regs.access_core$_SDFF_PP0_")
access_unmapped = register_output(layout, layout_simulation, "u_axi_regs.access_unmapped$_SDFF_PP0_")
address = [register_output(layout, layout_simulation, f"u_axi_regs.access_address[{bit}]$_SDFF_PP0_")
           for bit in range(3)]
literals = {
    "access_core_n": MASK ^ access_core,
    "access_unmapped_n": MASK ^ access_unmapped,
}
for bit in range(3):
    literals[f"address_{bit}"] = address[bit]
    literals[f"address_{bit}_n"] = MASK ^ address[bit]
literals["read_pending"] = read_pending
literals["core_running"] = MASK ^ core_reset
literals["axi_running"] = layout_simulation.value("axi_rst_n")

# a read of STATUS clears the flag at a1, and the read data of addresses 6
# and 7, which the register multiplexer shares, take the flag outside both resets
CLEAR_LITERALS = ["access_core_n", "access_unmapped_n", "address_2", "address_1", "address_0_n", "read_pending"]
STATUS_LITERALS = ["access_core_n", "access_unmapped_n", "address_2", "address_1", "axi_running", "core_running"]
ID_LITERALS = ["access_core_n", "access_unmapped_n", "address_2_n", "address_1_n", "address_0_n", "axi_running"]

# the limit conditions of each group, as the nets of the layout that together
# give the group register's function. Synthesis split each adder's limit into
# a limit at the upper and one at the lower bound, on nets of their own
limit_leaves = {}
bank_nets = [net for net in values
             if net.startswith("u_coefficient_bank.") or not net.startswith(("u_", "g_"))]
for group, cell in sorted(group_registers.items()):
    target = new_simulation.value(new.net(cell, "D"))
    subsets = {}
    for net in bank_nets:
        value = values[net]
        for pattern in (value, MASK ^ value):
            if pattern and not pattern & ~target & MASK:
                subsets.setdefault(pattern, True)
    cover = 0
    leaves = []
    for pattern in sorted(subsets, key=ones, reverse=True):
        if pattern & ~cover & MASK:
            leaves.append(pattern)
            cover |= pattern
        if cover == target:
            break
    if cover != target:
        raise NetlistError(f"the nets of the layout do not give the function of {cell}")
    for leaf in list(reversed(leaves)):
        others = 0
        for other in leaves:
            if other != leaf:
                others |= other
        if others == target:
            leaves.remove(leaf)
    limit_leaves[group] = leaves


# patch, gate by gate
commands = []
mapping = []
new_nets = {}


class Signal:
    """A function that the layout carries, on existing nets or on a new one."""

    def __init__(self, value, name, nets=None, net=None, polarity="+", arrival=0.0):
        self.value = value
        self.name = name
        self.nets = nets or []
        self.net = net
        self.polarity = polarity
        self.at = arrival

    def arrival(self, polarity=None):
        if self.net:
            return self.at
        times = [arrivals.get(net, 0.0) for net, found in self.nets if polarity in (None, found)]
        return min(times) if times else 0.0

    def polarities(self):
        if self.net:
            return {self.polarity}
        return {polarity for _, polarity in self.nets}

    def place(self):
        if self.net:
            return new_nets[self.net]
        points = [place_of_net(net) for net, _ in self.nets]
        points = [point for point in points if point]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def source(self, polarity):
        if self.net:
            if polarity != self.polarity:
                raise NetlistError(f"{self.name} is only on {self.net} in polarity {self.polarity}")
            return self.net
        names = [net for net, found in self.nets if found == polarity]
        if not names:
            raise NetlistError(f"{self.name} has no net in polarity {polarity}")
        return "{" + " ".join(names) + "}"


# rough delays at the slow corner of the spare cells with one load, for the
# order of a tree
GATE_PS = {"inv": 15.0, "buf": 25.0, "nand2": 25.0, "nor2": 35.0, "xor2": 50.0, "ao21": 55.0, "mux2": 55.0}
WIRE_PS_PER_UM = 1.0


def existing(value, name):
    return Signal(value, name, nets=require(value, name))


def middle(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def gate(kind, connections, name, function, near, polarity="+", inputs=()):
    cell = take(kind, near)
    net = f"metal_{name}"
    if net in new_nets:
        raise NetlistError(f"net {net} is made twice")
    new_nets[net] = places[cell]
    commands.append(f"metal_net {net}")
    for pin, source in connections:
        commands.append(f"metal_connect {cell} {pin} {source}")
    if kind == "mux2" and cell in args.join_pairs:
        pins = [pin for pin, _ in connections]
        for first, second in (("A1", "A2"), ("B1", "B2")):
            if first in pins and second not in pins:
                commands.append(f"metal_join {cell} {second} {first}")
    commands.append(f"metal_connect {cell} Y {net}")
    mapping.append((name, cell, kind, connections))
    arrival = 0.0
    for signal, signal_polarity in inputs:
        reach = sum(abs(a - b) for a, b in zip(signal.place(), places[cell]))
        arrival = max(arrival, signal.arrival(signal_polarity) + WIRE_PS_PER_UM * reach)
    return Signal(function, name, net=net, polarity=polarity, arrival=arrival + GATE_PS[kind])


def tie_low(near):
    cell = min((cells["tielo"] for cells in spares.values()),
               key=lambda cell: abs(places[cell][0] - near[0]) + abs(places[cell][1] - near[1]))
    return f"spare_{SPARE.match(cell).group(1)}_lo"


inverters = {}


def inverted(signal, near):
    if signal.name in inverters:
        return inverters[signal.name]
    polarity = signal.polarities().pop()
    inverters[signal.name] = gate("inv", [("A", signal.source(polarity))], f"{signal.name}_inverted",
                                  signal.value, near, "-" if polarity == "+" else "+", [(signal, polarity)])
    return inverters[signal.name]


def as_polarity(signal, polarity, near):
    if polarity in signal.polarities():
        return signal
    return inverted(signal, near)


def either(first, second, name, near):
    """OR of two functions with the cell that their polarities suit best."""
    function = first.value | second.value
    options = []
    if not first.value & second.value:
        for polarity in ("+", "-"):
            if polarity in first.polarities() and polarity in second.polarities():
                options.append(("xor2", polarity, polarity, "+"))
    if "-" in first.polarities() and "-" in second.polarities():
        options.append(("nand2", "-", "-", "+"))
    if "+" in first.polarities() and "+" in second.polarities():
        options += [("ao21", "+", "+", "+"), ("mux2", "+", "+", "+"), ("nor2", "+", "+", "-")]
    if not options:
        first = as_polarity(first, "+", near)
        second = as_polarity(second, "+", near)
        options = [("ao21", "+", "+", "+"), ("mux2", "+", "+", "+"), ("nor2", "+", "+", "-")]
    best = None
    for rank, (kind, first_polarity, second_polarity, output) in enumerate(options):
        free = [cells[kind] for cells in spares.values() if kind in cells and cells[kind] not in used]
        if not free:
            continue
        distance = min(abs(places[cell][0] - near[0]) + abs(places[cell][1] - near[1]) for cell in free)
        estimate = max(first.arrival(first_polarity), second.arrival(second_polarity)) + GATE_PS[kind] \
            + WIRE_PS_PER_UM * distance
        if best is None or (estimate, rank) < best[0]:
            best = ((estimate, rank), kind, first_polarity, second_polarity, output)
    if best is None:
        raise NetlistError(f"no spare cell is left to make {name}")
    _, kind, first_polarity, second_polarity, output = best
    a = first.source(first_polarity)
    b = second.source(second_polarity)
    if kind == "xor2":
        connections = [("A", a), ("B", b)]
        output = "+" if first_polarity == second_polarity else "-"
    elif kind == "nand2" or kind == "nor2":
        connections = [("A", a), ("B", b)]
    elif kind == "ao21":
        connections = [("A1", a), ("B", b)]
    else:
        connections = [("A1", a), ("B1", b)]
    return gate(kind, connections, name, function, near, output,
                [(first, first_polarity), (second, second_polarity)])


def both(first, second, name, near):
    """AND of two functions with the cell that their polarities suit best."""
    function = first.value & second.value
    options = []
    if "-" in first.polarities() and "-" in second.polarities():
        options.append(("nor2", "-", "-", "+"))
    if "+" in first.polarities() and "+" in second.polarities():
        options += [("ao21", "+", "+", "+"), ("mux2", "+", "+", "+"), ("nand2", "+", "+", "-")]
    if not options:
        first = as_polarity(first, "+", near)
        second = as_polarity(second, "+", near)
        options = [("ao21", "+", "+", "+"), ("mux2", "+", "+", "+"), ("nand2", "+", "+", "-")]
    best = None
    for rank, (kind, first_polarity, second_polarity, output) in enumerate(options):
        free = [cells[kind] for cells in spares.values() if kind in cells and cells[kind] not in used]
        if not free:
            continue
        distance = min(abs(places[cell][0] - near[0]) + abs(places[cell][1] - near[1]) for cell in free)
        estimate = max(first.arrival(first_polarity), second.arrival(second_polarity)) + GATE_PS[kind] \
            + WIRE_PS_PER_UM * distance
        if best is None or (estimate, rank) < best[0]:
            best = ((estimate, rank), kind, first_polarity, second_polarity, output)
    if best is None:
        raise NetlistError(f"no spare cell is left to make {name}")
    _, kind, first_polarity, second_polarity, output = best
    a = first.source(first_polarity)
    b = second.source(second_polarity)
    low = tie_low(near)
    if kind in ("nor2", "nand2"):
        connections = [("A", a), ("B", b)]
    elif kind == "ao21":
        connections = [("A1", a), ("A2", b), ("B", low)]
    else:
        connections = [("A1", a), ("A2", b), ("B1", low), ("B2", low)]
    return gate(kind, connections, name, function, near, output,
                [(first, first_polarity), (second, second_polarity)])


def product(names, name):
    """AND of literals, from the largest products that the layout already carries."""
    pieces = []
    left = set(names)
    while left:
        best = None
        for size in range(len(left), 0, -1):
            for subset in itertools.combinations(sorted(left), size):
                value = MASK
                for literal in subset:
                    value &= literals[literal]
                if nets_of(value):
                    best = (subset, value)
                    break
            if best:
                break
        if best is None:
            raise NetlistError(f"the layout has no net for any of {sorted(left)}")
        pieces.append(Signal(best[1], "_".join(best[0]), nets=nets_of(best[1])))
        left -= set(best[0])
    near = middle([piece.place() for piece in pieces])
    total = pieces[0]
    for index, piece in enumerate(pieces[1:]):
        total = both(total, piece, f"{name}_{index}", near)
    return total


def either_all(signals, name, near):
    """OR of many functions, the earliest two first, so that the latest
    functions pass the fewest cells."""
    pending = list(signals)
    step = 0
    while len(pending) > 1:
        pending.sort(key=lambda signal: min(signal.arrival(polarity) for polarity in signal.polarities()))
        first = pending.pop(0)
        second = pending.pop(0)
        pending.append(either(first, second, f"{name}_{step}", near))
        step += 1
    return pending[0]


def latest(signal):
    return max(signal.arrival(polarity) for polarity in signal.polarities())


def adder_limit(halves, name, near, kinds):
    """Limit of one adder from its limits at the upper and the lower bound,
    which are disjoint, with the first of the kinds that their polarities take."""
    if len(halves) == 1:
        return halves[0]
    first, second = halves
    for kind in kinds:
        if kind == "nand2" and "-" in first.polarities() and "-" in second.polarities():
            return gate(kind, [("A", first.source("-")), ("B", second.source("-"))], name,
                        first.value | second.value, near, "+", [(first, "-"), (second, "-")])
        if kind == "xor2":
            for polarity in ("-", "+"):
                if polarity in first.polarities() and polarity in second.polarities():
                    return gate(kind, [("A", first.source(polarity)), ("B", second.source(polarity))], name,
                                first.value | second.value, near, "+", [(first, polarity), (second, polarity)])
        if kind in ("ao21", "mux2") and "+" in first.polarities() and "+" in second.polarities():
            pins = ("A1", "B") if kind == "ao21" else ("A1", "B1")
            return gate(kind, [(pins[0], first.source("+")), (pins[1], second.source("+"))], name,
                        first.value | second.value, near, "+", [(first, "+"), (second, "+")])
    return either(first, second, name, near)


PAIR_REACH_UM = 3.0


def group_tree(signals, name, near):
    """OR of a group's limit conditions from the cells of one spare group: the
    adder that limits latest takes the NAND2 and passes three cells, the next
    the XOR2 and the third the AO21, joined by the AO22, the NOR2 and the
    inverter."""
    # the two halves of one adder lie side by side, while the halves of two
    # adders can look disjoint on the patterns and still meet, which an XOR2
    # would get wrong, so halves pair by place, the nearest first
    pending = list(signals)
    pairs = []
    for first, second in itertools.combinations(pending, 2):
        if not first.value & second.value:
            reach = min(sum(abs(a - b) for a, b in zip(place_of_net(one), place_of_net(other)))
                        for one, _ in first.nets for other, _ in second.nets
                        if place_of_net(one) and place_of_net(other))
            pairs.append((reach, pending.index(first), pending.index(second)))
    adders = []
    taken = set()
    for reach, first, second in sorted(pairs):
        if first not in taken and second not in taken and reach <= PAIR_REACH_UM:
            adders.append([pending[first], pending[second]])
            taken |= {first, second}
    adders += [[signal] for index, signal in enumerate(pending) if index not in taken]
    adders.sort(key=lambda halves: max(latest(half) for half in halves), reverse=True)
    if len(adders) > 3:
        raise NetlistError(f"{name} holds {len(adders)} adders, more than one spare group can join")

    # roles: the NAND2 takes both halves inverted, the XOR2 both in one
    # polarity and the AO21 both true. An adder whose limit is one net enters
    # the joining cells directly and needs it true
    def fits(halves, role):
        if len(halves) == 1:
            return "+" in halves[0].polarities()
        first, second = (half.polarities() for half in halves)
        if role == 0:
            return "-" in first and "-" in second
        if role == 1:
            return bool(first & second)
        return "+" in first and "+" in second

    # an adder whose halves share no polarity takes the XOR2, which gives the
    # inverse of its limit, and the join then ANDs the inverses
    mixed = [halves for halves in adders
             if len(halves) == 2 and not halves[0].polarities() & halves[1].polarities()]
    if len(mixed) == 1 and len(adders) == 3:
        others = [halves for halves in adders if halves is not mixed[0]]
        first, second = mixed[0]
        first_polarity = first.polarities().pop()
        second_polarity = second.polarities().pop()
        inverse = gate("xor2", [("A", first.source(first_polarity)), ("B", second.source(second_polarity))],
                       f"{name}_adder_mixed", first.value | second.value, near, "-",
                       [(first, first_polarity), (second, second_polarity)])
        late = adder_limit(others[0], f"{name}_adder_0", near, ["nand2", "ao21", "mux2"])
        early = adder_limit(others[1], f"{name}_adder_1", near, ["ao21", "mux2", "nand2"])
        late = as_polarity(late, "+", near)
        early = as_polarity(early, "+", near)
        neither = gate("nor2", [("A", late.source("+")), ("B", early.source("+"))], f"{name}_neither",
                       late.value | early.value, near, "-", [(late, "+"), (early, "+")])
        none = gate("mux2", [("A1", neither.source("-")), ("A2", inverse.source("-")),
                             ("B1", tie_low(near)), ("B2", tie_low(near))], f"{name}_none",
                    neither.value | inverse.value, near, "-", [(neither, "-"), (inverse, "-")])
        return inverted(none, near)

    order = None
    for roles in itertools.permutations(range(len(adders))):
        if all(fits(adders[index], role) for index, role in enumerate(roles)):
            order = [index for _, index in sorted((role, index) for index, role in enumerate(roles))]
            break
    if order is None:
        order = list(range(len(adders)))
    adders = [adders[index] for index in order]
    kinds = [["nand2", "xor2", "ao21", "mux2"], ["xor2", "ao21", "mux2", "nand2"], ["ao21", "mux2", "xor2", "nand2"]]
    limits = [adder_limit(halves, f"{name}_adder_{index}", near, kinds[index])
              for index, halves in enumerate(adders)]
    if len(limits) == 1:
        return as_polarity(limits[0], "+", near)
    rest = as_polarity(limits[1], "+", near)
    if len(limits) == 3:
        third = as_polarity(limits[2], "+", near)
        rest = gate("mux2", [("A1", rest.source("+")), ("B1", third.source("+"))], f"{name}_rest",
                    rest.value | third.value, near, "+", [(rest, "+"), (third, "+")])
    late = as_polarity(limits[0], "+", near)
    total = gate("nor2", [("A", late.source("+")), ("B", rest.source("+"))], f"{name}_any_n",
                 late.value | rest.value, near, "-", [(late, "+"), (rest, "+")])
    return inverted(total, near)


# group registers beside the adders
flops = {}
group_places = {}
group_signals = {group: [existing(leaf, f"limit_{group}_{index}") for index, leaf in enumerate(leaves)]
                 for group, leaves in limit_leaves.items()}
group_flops = {}
for group, signals in sorted(group_signals.items()):
    group_flops[group] = take_flop(middle([signal.place() for signal in signals]))

# the groups whose limits come latest take their cells first
for group in sorted(group_signals, key=lambda group: -max(latest(signal) for signal in group_signals[group])):
    signals = group_signals[group]
    flop = group_flops[group]
    near = places[flop]
    total = group_tree(signals, f"group_{group}", near)
    flops[group_registers[group]] = (flop, total.source("+"))
    group_places[group] = near

def repeated(signal, start, end):
    """A signal carried from start to end through spare buffers spaced along
    the way, so that no run is longer than the repeat distance."""
    if not args.repeat_um:
        return signal
    reach = abs(end[0] - start[0]) + abs(end[1] - start[1])
    count = math.ceil(reach / args.repeat_um) - 1
    for step in range(1, count + 1):
        point = (start[0] + (end[0] - start[0]) * step / (count + 1), start[1] + (end[1] - start[1]) * step / (count + 1))
        cell = take("buf", point)
        net = f"{signal.net}_{step}"
        commands.append(f"metal_net {net}")
        commands.append(f"metal_connect {cell} A {signal.net}")
        commands.append(f"metal_connect {cell} Y {net}")
        mapping.append((net[len("metal_"):], cell, "buf", [("A", signal.net)]))
        reach = sum(abs(a - b) for a, b in zip(new_nets[signal.net], places[cell]))
        new_nets[net] = places[cell]
        signal = Signal(signal.value, signal.name, net=net, polarity=signal.polarity,
                        arrival=signal.at + WIRE_PS_PER_UM * reach + GATE_PS["buf"])
    return signal


# flag, one edge after the groups
group_states = []
for group in sorted(group_registers):
    flop = flops[group_registers[group]][0]
    net = f"metal_group_{group}_state_n"
    new_nets[net] = places[flop]
    commands.append(f"metal_net {net}")
    commands.append(f"metal_connect {flop} QN {net}")
    state = MASK ^ new_simulation.value(new.net(group_registers[group], "QN"))
    group_states.append(Signal(state, f"group_{group}_state", net=net, polarity="-"))

rdata_place = places[RDATA.format(2)]
flag_near = middle([middle(list(group_places.values())), rdata_place])
flag_flop = take_flop(flag_near)
flag_near = places[flag_flop]
group_states = [repeated(signal, signal.place(), flag_near) for signal in group_states]
flag = MASK ^ new_simulation.value(new.net(FLAG, "QN"))
commands.append("metal_net metal_flag_n")
commands.append(f"metal_connect {flag_flop} QN metal_flag_n")
new_nets["metal_flag_n"] = flag_near
flag_signal = Signal(flag, "flag", net="metal_flag_n", polarity="-")

phase_flop = take_flop(places["u_axi_regs.read_pending$_SDFF_PP0_"])
phase_near = places[phase_flop]
phase = MASK ^ new_simulation.value(new.net(PHASE, "QN"))
commands.append("metal_net metal_phase_n")
commands.append(f"metal_connect {phase_flop} QN metal_phase_n")
new_nets["metal_phase_n"] = phase_near
phase_signal = Signal(phase, "phase", net="metal_phase_n", polarity="-")

reset_signal = existing(core_reset, "core_reset")
pending_signal = existing(read_pending, "read_pending")
status_signal = product(STATUS_LITERALS, "status_read_out")

limits = either_all(group_states, "limits", flag_near)
limits = as_polarity(limits, "+", flag_near)

# read phase: the AXI side's read phase, taken at each clk edge
phase_next = gate("nor2", [("A", as_polarity(pending_signal, "-", phase_near).source("-")),
                           ("B", as_polarity(reset_signal, "+", phase_near).source("+"))],
                  "phase_next", read_pending & ~core_reset & MASK, phase_near)
flops[PHASE] = (phase_flop, phase_next.source("+"))

# clear at a1 of a read of STATUS
status_pending = product(CLEAR_LITERALS, "status_pending")
status_near = status_pending.place()
clear = both(status_pending, phase_signal, "status_clear", status_near)
clear = as_polarity(clear, "+", status_near)
keep = gate("nor2", [("A", flag_signal.source("-")), ("B", clear.source("+"))],
            "flag_keep", flag & ~clear.value & MASK, flag_near)
not_reset = as_polarity(reset_signal, "-", flag_near)
flag_next = gate("mux2", [("A1", limits.source("+")), ("A2", not_reset.source("-")),
                          ("B1", keep.source("+")), ("B2", not_reset.source("-"))],
                 "flag_next", ~core_reset & (limits.value | keep.value) & MASK, flag_near)
flops[FLAG] = (flag_flop, flag_next.source("+"))

# read data of STATUS bit 2, and of the revision field of ID
rewires = []
old = layout_simulation.value(layout.net(RDATA.format(2), "D"))
target = new_simulation.value(new.net(RDATA.format(2), "D"))
status_out = status_signal
flag_positive = inverted(flag_signal, rdata_place)
if old | (flag & status_out.value) != target:
    raise NetlistError("bit 2 of the read data is not the old one with the flag added")
bit2 = gate("ao21", [("A1", flag_positive.source("+")), ("A2", as_polarity(status_out, "+", rdata_place).source("+")),
                     ("B", "{" + layout.net(RDATA.format(2), "D") + "}")], "rdata_2", target, rdata_place)
rewires.append((RDATA.format(2), bit2.net))
id_signal = product(ID_LITERALS, "id_selected")
for bit in (9, 12):
    old = layout_simulation.value(layout.net(RDATA.format(bit), "D"))
    target = new_simulation.value(new.net(RDATA.format(bit), "D"))
    if old | id_signal.value != target:
        raise NetlistError(f"bit {bit} of the read data is not the old one with the revision field added")
    before = Signal(old, f"rdata_{bit}_before", nets=[(layout.net(RDATA.format(bit), "D"), "+")])
    after = as_polarity(either(id_signal, before, f"rdata_{bit}", places[RDATA.format(bit)]), "+",
                        places[RDATA.format(bit)])
    rewires.append((RDATA.format(bit), after.net))

# each new register's input must have the function of the new netlist's
checks = {FLAG: flag_next.value, PHASE: phase_next.value}
for group, cell in group_registers.items():
    checks[cell] = new_simulation.value(new.net(cell, "D"))
for register, value in checks.items():
    if new_simulation.value(new.net(register, "D")) != value:
        raise NetlistError(f"the patch does not give the input of {register}")

for register, (flop, source) in sorted(flops.items()):
    commands.append(f"metal_connect {flop} D {source}")
    commands.append(f"metal_register {flop} {{{register}}}")
for register, net in rewires:
    commands.append(f"metal_rewire {{{register}}} D {net}")

Path(args.commands).write_text("\n".join(commands) + "\n")

with open(args.report, "w") as report:
    report.write(f"registers added: {len(new_registers)}\n")
    for register, (flop, _) in sorted(flops.items()):
        report.write(f"  {register} on {flop}\n")
    report.write(f"inputs changed: {len(changed)}\n")
    for cell, pin in changed:
        report.write(f"  {cell}/{pin}\n")
    report.write(f"limit conditions by group: {', '.join(str(len(leaves)) for _, leaves in sorted(limit_leaves.items()))}\n")
    report.write(f"spare cells used: {len(used)}\n")
    for name, cell, kind, connections in mapping:
        report.write(f"  {name:24} {cell:24} {' '.join(pin + '=' + source for pin, source in connections)}\n")
print(open(args.report).read(), end="")
