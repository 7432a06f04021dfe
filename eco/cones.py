#!/usr/bin/env python3
"""Functional patch of a routed netlist from the netlist of the changed RTL.

Every net of both netlists is simulated on the same patterns, with each
register output, clock gate output, macro output and input port given patterns
of its own name. A register, clock gate or macro input whose patterns differ
between the layout and the new netlist has changed, since different patterns
prove different functions. For each changed input the new cone is copied until
it reaches a net that the layout already builds the same way, which is used as
it is. Synthesis of the changed RTL restructures logic far from the change, so
the cones are compared input by input and not as whole netlists. The result is
a list of commands for the patch stage of the layout, and the equivalence check
of the sign-off proves the patched layout equal to the new netlist.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import OUTPUT_PINS, Netlist, NetlistError
from logic_sim import Simulation, read_functions

PREFIX = "eco_"

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--layout", required=True, help="netlist of the routed layout")
parser.add_argument("--platform", required=True, help="platform folder with the cell libraries")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout adds, such as scan outputs")
parser.add_argument("--commands", required=True, help="commands for the patch stage")
parser.add_argument("--report", required=True)
args = parser.parse_args()

MASTER = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)(f|DC)?_ASAP7_75t_(R|L|SL)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")


class Structure:
    """Structural signatures, the same for two nets only where their cones are
    built alike down to register outputs, ports and constants, apart from
    buffers, pairs of inverters, drive strength and the order of the inputs of
    a symmetric gate. Equal signatures are a proof of equal functions."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.cache = {}
        self.negation = {}

    def of(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.cache:
                stack.pop()
                continue
            missing = self.describe(top)
            if missing:
                stack.extend(missing)
            else:
                stack.pop()
        return self.cache[net]

    def keep(self, net, text):
        self.cache[net] = hashlib.sha1(text.encode()).hexdigest()

    def describe(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            self.keep(net, "constant " + net)
            return None
        if netlist.ports.get(net) == "input":
            self.keep(net, "port " + net)
            return None
        cell, pin = netlist.drivers[net]
        kind = self.simulation.kind(cell)
        if kind != "logic":
            self.keep(net, f"{kind} {cell} {pin}")
            return None
        master = netlist.cells[cell]
        match = MASTER.match(master)
        base = match.group(1) if match else master
        if base.startswith("TIE"):
            self.keep(net, "constant " + base)
            return None
        inputs = [(input_pin, netlist.resolve(netlist.pins[cell][input_pin][0]))
                  for input_pin in self.simulation.inputs(cell) if netlist.pins[cell][input_pin]]
        missing = [source for _, source in inputs if source not in self.cache]
        if missing:
            return missing
        if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            self.cache[net] = self.cache[inputs[0][1]]
        elif base == "INV":
            source = self.cache[inputs[0][1]]
            if source in self.negation:
                self.cache[net] = self.negation[source]
            else:
                self.keep(net, "not " + source)
                self.negation[self.cache[net]] = source
        else:
            parts = [f"{input_pin}={self.cache[source]}" for input_pin, source in inputs]
            if SYMMETRIC.match(base):
                parts = sorted(part.split("=", 1)[1] for part in parts)
            self.keep(net, " ".join([base, pin] + parts))
        return None


def odb_name(name, netlist):
    # ports and their bits keep their names; every other name was an escaped
    # identifier, whose brackets the database keeps escaped
    if name in netlist.ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name)


def braced(name):
    return "{" + name + "}"


functions = read_functions(args.platform)
new = Netlist(args.new)
layout = Netlist(args.layout)
new_simulation = Simulation(new, functions, args.macros)
layout_simulation = Simulation(layout, functions, args.macros)
new_structure = Structure(new_simulation)
layout_structure = Structure(layout_simulation)

# cones that the layout already has, with every net that carries one, so that
# the patch stage can take the nearest. Equal patterns would be quicker to find
# but only suggest equal functions, and cones of rare terms (a grant among
# many requests) share patterns while they differ. An input port counts only
# where no cell carries its cone, so that the port keeps its load
CANDIDATES = 400
reusable = {}
for net, (cell, pin) in sorted(layout.drivers.items()):
    if layout_simulation.kind(cell) != "other":
        reusable.setdefault(layout_structure.of(net), []).append(net)
for net, direction in sorted(layout.ports.items()):
    if direction == "input":
        reusable.setdefault(layout_structure.of(net), [net])

# inputs whose function changed
changed = []
new_registers = []
for cell in sorted(new.cells):
    kind = new_simulation.kind(cell)
    if kind not in ("register", "gate", "macro"):
        continue
    if cell not in layout.cells:
        if kind != "register":
            raise NetlistError(f"new {kind} {cell} is not supported by the patch")
        new_registers.append(cell)
        continue
    for pin in new_simulation.inputs(cell):
        net = new.net(cell, pin)
        before = layout.net(cell, pin)
        if pin in ("SE", "SI") or net is None:
            continue
        if before is None or new_simulation.value(net) != layout_simulation.value(before):
            changed.append((cell, pin))
for port, direction in sorted(new.ports.items()):
    if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.inserted):
        continue
    if direction == "output" and new_simulation.value(port) != layout_simulation.value(port):
        raise NetlistError(f"output {port} changed, which the patch does not support")
kept = set(layout.cells)
removed = sorted(cell for cell in layout.cells
                 if layout_simulation.kind(cell) in ("register", "gate", "macro") and cell not in new.cells)
if removed:
    raise NetlistError(f"registers removed, which the patch does not support: {removed[:5]}")

# copy of the changed cones
commands = []
made = {}
copied = []


def build(net, anchor):
    net = new.resolve(net)
    if net in made:
        return made[net]
    signature = new_structure.of(net)
    if signature in reusable:
        return " ".join(odb_name(name, layout) for name in reusable[signature][:CANDIDATES])
    if new.ports.get(net) == "input":
        raise NetlistError(f"input {net} has no net in the layout")
    cell, pin = new.drivers[net]
    if new_simulation.kind(cell) != "logic":
        raise NetlistError(f"{cell} drives {net} but is not in the layout")
    for output_pin, nets in new.pins[cell].items():
        if output_pin in OUTPUT_PINS and nets:
            output_net = new.resolve(nets[0])
            made[output_net] = plain(output_net)
            commands.append(f"patch_net {braced(plain(output_net))}")
    connections = []
    for input_pin in new_simulation.inputs(cell):
        nets = new.pins[cell][input_pin]
        if nets:
            connections += [input_pin, braced(build(nets[0], anchor))]
    for output_pin, nets in new.pins[cell].items():
        if output_pin in OUTPUT_PINS and nets:
            connections += [output_pin, braced(made[new.resolve(nets[0])])]
    commands.append(f"patch_cell {braced(plain(cell))} {new.cells[cell]} {{{' '.join(connections)}}} "
                    f"{braced(odb_name(anchor, new))}")
    copied.append(cell)
    return made[net]


for cell in new_registers:
    for pin, nets in new.pins[cell].items():
        if pin in OUTPUT_PINS and nets:
            net = new.resolve(nets[0])
            made[net] = plain(net)
            commands.append(f"patch_net {braced(plain(net))}")

for cell in new_registers:
    clock = new.net(cell, "CLK")
    siblings = sorted(other for other in new.cells
                      if other in kept and new_simulation.kind(other) == "register"
                      and new.net(other, "CLK") == clock)
    if not siblings:
        raise NetlistError(f"no register of the layout shares the clock of {cell}")
    connections = []
    for pin in new_simulation.inputs(cell):
        if pin != "CLK":
            connections += [pin, braced(build(new.net(cell, pin), siblings[0]))]
    for pin, nets in new.pins[cell].items():
        if pin in OUTPUT_PINS and nets:
            connections += [pin, braced(made[new.resolve(nets[0])])]
    commands.append(f"patch_register {braced(odb_name(cell, new))} {new.cells[cell]} "
                    f"{{{' '.join(connections)}}} {{{' '.join(braced(odb_name(s, new)) for s in siblings)}}}")

for cell, pin in changed:
    commands.append(f"patch_rewire {braced(odb_name(cell, new))} {pin} {braced(build(new.net(cell, pin), cell))}")

Path(args.commands).write_text("\n".join(commands) + "\n")

with open(args.report, "w") as report:
    report.write(f"registers added: {len(new_registers)}\n")
    for cell in new_registers:
        report.write(f"  {cell}\n")
    report.write(f"inputs changed: {len(changed)}\n")
    for cell, pin in changed:
        report.write(f"  {cell}/{pin}\n")
    report.write(f"cells copied: {len(copied)}\n")
    for cell in copied:
        report.write(f"  {cell} {new.cells[cell]}\n")
print(open(args.report).read(), end="")
