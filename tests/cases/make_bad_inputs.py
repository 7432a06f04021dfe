#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import CLOCK_GATE, Netlist


def written(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def instance_span(text, name):
    start = text.find(f" {written(name)} (")
    if start < 0:
        start = text.find(f" {written(name)}(")
    if start < 0:
        sys.exit(f"instance {name} not found")
    return start, text.index(";", start)


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(rf"\.{pin}\((.*?)\)(?=,|\))", re.S).search(text, start, end)
    if not match:
        sys.exit(f"pin {pin} of {name} not found")
    return match.start(1), match.end(1)


def replace_pin(text, name, pin, value):
    start, end = pin_span(text, name, pin)
    return text[:start] + value + text[end:]


def scan_flops(netlist):
    return [name for name, master in netlist.cells.items() if master.startswith("SDF")]


# two scan links trade places
def scan_swap(source, target):
    netlist = Netlist(source)
    text = Path(source).read_text()
    flops = scan_flops(netlist)
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    first_value = text[slice(*pin_span(text, first, "SI"))]
    second_value = text[slice(*pin_span(text, second, "SI"))]
    text = replace_pin(text, first, "SI", second_value)
    text = replace_pin(text, second, "SI", first_value)
    Path(target).write_text(text)
    print(f"swapped the scan inputs of {first} and {second}")


# one link tied low
def scan_cut(source, target):
    netlist = Netlist(source)
    text = Path(source).read_text()
    flops = scan_flops(netlist)
    flop = flops[len(flops) // 2]
    Path(target).write_text(replace_pin(text, flop, "SI", "1'b0"))
    print(f"tied the scan input of {flop} low")


# the loads of the busiest clock gate move to its input clock
def bypass_gate(source, target):
    netlist = Netlist(source)
    text = Path(source).read_text()
    gates = [name for name, master in netlist.cells.items() if CLOCK_GATE.match(master)]
    gate = max(gates, key=lambda name: len(netlist.loads[netlist.net(name, "GCLK")]))
    gated = netlist.net(gate, "GCLK")
    clock = text[slice(*pin_span(text, gate, "CLK"))]
    count = 0
    for cell, pin in netlist.loads[gated]:
        text = replace_pin(text, cell, pin, clock)
        count += 1
    Path(target).write_text(text)
    print(f"moved {count} loads of {gate} to its clock input")


# enough logic cells become SLVT to pass the share
def slvt(source, target):
    text = Path(source).read_text()
    text, count = re.subn(r"^(\s*(?:INV|AO32|AND2|FA|XOR2)\w*_ASAP7_75t_)(?:R|L)\b", r"\1SL", text, flags=re.M)
    Path(target).write_text(text)
    print(f"renamed {count} cells to SLVT")


# the sample gate of lane 0 loses the reset term of its enable: the input of the
# enable gate that the valid flop does not drive is tied to its non-controlling value
def reset_term(source, target):
    netlist = Netlist(source)
    text = Path(source).read_text()
    gate = "g_correction[0].u_lane.u_sample_gate.u_icg"
    valid = "g_correction[0].u_lane.total_valid"
    if gate not in netlist.cells:
        sys.exit(f"{source} has no {gate}")
    driver, _ = netlist.drivers[netlist.net(gate, "ENA")]
    master = netlist.cells[driver]
    levels = {"NAND2": "1'b1", "AND2": "1'b1", "NOR2": "1'b0", "OR2": "1'b0"}
    kind = re.match(r"[A-Z]+\d", master).group(0)
    if kind not in levels:
        sys.exit(f"the enable of {gate} comes from {master}, not from a two-input gate")
    others = [pin for pin in ("A", "B")
              if not netlist.drivers.get(netlist.net(driver, pin), ("",))[0].startswith(valid)]
    if len(others) != 1:
        sys.exit(f"{driver} ({master}) has {2 - len(others)} inputs from {valid}, not one")
    Path(target).write_text(replace_pin(text, driver, others[0], levels[kind]))
    print(f"tied input {others[0]} of {driver} ({master}) to {levels[kind]}, so {gate} follows {valid} alone")


# one inverter of the kit's SRAM flavour, which the design does not use, so
# neither its LEF nor its Liberty is read
def foreign_cell(source, target):
    text = Path(source).read_text()
    match = re.search(r"^\s*(INVx\w*_ASAP7_75t_)(?:R|L|SL) (\S+)", text, re.M)
    if not match:
        sys.exit(f"{source} has no inverter")
    Path(target).write_text(text[:match.start(1)] + f"{match.group(1)}SRAM {match.group(2)}" + text[match.end(2):])
    print(f"{match.group(2)} is now {match.group(1)}SRAM")


cases = {"scan-swap": scan_swap, "scan-cut": scan_cut, "bypass-gate": bypass_gate,
         "slvt": slvt, "reset-term": reset_term, "foreign-cell": foreign_cell}
parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(cases))
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
cases[args.case](args.source, args.target)
