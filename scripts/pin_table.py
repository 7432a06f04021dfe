#!/usr/bin/env python3
"""Print the pin positions of a layout's DEF as reStructuredText tables: the
west and east pins by position, the north and south pins by bus, each as the
range of its pin centres in um from the lower-left corner of the die."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not section:
    sys.exit(f"{args.def_file} has no PINS section")

pins = {}
for entry in section.group(1).split(";"):
    name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
    if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
        continue
    if not place or not layer:
        sys.exit(f"pin {name.group(1)} is not placed on a layer")
    x, y = (int(value) for value in place.groups())
    pins[name.group(1).replace("\\", "")] = (x / units, y / units, layer.group(1))


# a pin's centre lies half its depth inside the die boundary
def edge(x, y):
    if x <= die[0] + 0.1:
        return "west"
    if x >= die[2] - 0.1:
        return "east"
    if y >= die[3] - 0.1:
        return "north"
    if y <= die[1] + 0.1:
        return "south"
    sys.exit(f"a pin at {x}, {y} lies inside the die")


def bus_of(name):
    match = re.match(r"^(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


widths = {}
for name in pins:
    bus, bit = bus_of(name)
    if bit is not None:
        widths[bus] = max(widths.get(bus, 0), bit + 1)


def table(title, header, rows, column_widths):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print(f"   :widths: {' '.join(str(width) for width in column_widths)}")
    print()
    for row in [header] + rows:
        for index, value in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {value}")
    print()


# west and east pins by position, the y of each group
for side, buses in (("west", ["raw_valid", "raw_s1", "raw_s2"]),
                    ("east", ["err_valid", "err_data", "smp_valid", "smp_data"])):
    groups = defaultdict(list)
    for name, (x, y, layer) in pins.items():
        bus, bit = bus_of(name)
        if bus in buses:
            if edge(x, y) != side:
                sys.exit(f"pin {name} is not on the {side} edge")
            groups[(bit // (widths[bus] // 8), bus)].append(y)
    rows = []
    for position in range(8):
        row = [str(position)]
        for bus in buses:
            per = widths[bus] // 8
            label = f"[{position}]" if per == 1 else f"[{per * position + per - 1}:{per * position}]"
            row.append(f"{span(groups[(position, bus)])}")
        rows.append(row)
    header = ["Position"] + [f"``{bus}{'[i]' if widths[bus] // 8 == 1 else f'[{widths[bus] // 8}i+{widths[bus] // 8 - 1}:{widths[bus] // 8}i]'}``"
                             for bus in buses]
    table(f"{side.capitalize()} edge, y of the pins in um", header, rows,
          [10] + [90 // len(buses)] * len(buses))

# north and south pins by bus, in order along the edge
for side in ("north", "south"):
    runs = []
    for name, (x, y, layer) in sorted(pins.items(), key=lambda item: item[1][0]):
        if edge(x, y) != side:
            continue
        bus, bit = bus_of(name)
        if runs and runs[-1][0] == bus:
            runs[-1][1].append(x)
            runs[-1][2].append(bit)
        else:
            runs.append([bus, [x], [bit]])
    rows = []
    for bus, xs, bits in runs:
        if bits[0] is None:
            label = f"``{bus}``"
        elif len(bits) == 1:
            label = f"``{bus}[{bits[0]}]``"
        else:
            label = f"``{bus}[{bits[-1]}:{bits[0]}]``" if bits[-1] > bits[0] else f"``{bus}[{bits[0]}:{bits[-1]}]``"
        rows.append([label, span(xs)])
    table(f"{side.capitalize()} edge, from west to east, x of the pins in um", ["Ports", "x"], rows, [50, 50])
