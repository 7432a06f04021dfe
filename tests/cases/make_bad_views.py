#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

DESIGN = "tiznit_nlc"


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# the macro grows by one site and raw_valid[0] moves up by two tracks
def bad_lef(views, target):
    text = (views / f"{DESIGN}.lef").read_text()
    size = re.search(r"^(\s*SIZE )(\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit("the LEF has no SIZE")
    width = float(size.group(2)) + 0.216
    text = text[:size.start(2)] + number(width) + text[size.end(2):]
    pin = re.search(r"^\s*PIN raw_valid\[0\]\n(.*?)^\s*END raw_valid\[0\]", text, re.M | re.S)
    if not pin:
        sys.exit("the LEF has no pin raw_valid[0]")

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{number(x0)} {number(y0 + 0.864)} {number(x1)} {number(y1 + 0.864)} ;"

    body = re.sub(r"(RECT\s+)([-\d. ]+?) ;", move, pin.group(1))
    text = text[:pin.start(1)] + body + text[pin.end(1):]
    (target / f"{DESIGN}.lef").write_text(text)
    print(f"widened the macro to {number(width)} um and moved raw_valid[0] up by 0.864 um")
    return [f"{DESIGN}.lef"]


def header_value(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*([^;\s]+)\s*;", text, re.M)
    if not match:
        sys.exit(f"no {name} in the Liberty header")
    return match


# the FF model takes the SS conditions, and smp_valid[0] loses its arcs
def bad_liberty(views, target):
    slow = (views / f"{DESIGN}_SS.lib").read_text()
    text = (views / f"{DESIGN}_FF.lib").read_text()
    for name in ("nom_process", "nom_voltage", "nom_temperature"):
        value = header_value(slow, name).group(1)
        match = header_value(text, name)
        text = text[:match.start(1)] + value + text[match.end(1):]
    start = text.find('pin("smp_valid[0]")')
    if start < 0:
        sys.exit("the FF Liberty has no pin smp_valid[0]")
    end = text.index("{", start)
    depth = 0
    for index in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    pin = text[start:end]
    removed = 0
    while (group := re.search(r"\n\s*timing\s*\(\s*\)\s*\{", pin)):
        depth = 0
        for index in range(group.end() - 1, len(pin)):
            depth += {"{": 1, "}": -1}.get(pin[index], 0)
            if depth == 0:
                break
        pin = pin[:group.start()] + pin[index + 1:]
        removed += 1
    text = text[:start] + pin + text[end:]
    (target / f"{DESIGN}_FF.lib").write_text(text)
    print(f"gave the FF model the SS conditions and removed {removed} timing groups of smp_valid[0]")
    return [f"{DESIGN}_FF.lib"]


# one net of the TT parasitics is renamed and another one is left out
def bad_spef(views, target):
    lines = (views / f"{DESIGN}_TT.spef").read_text().splitlines(keepends=True)
    names = {}
    for line in lines:
        match = re.match(r"\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*D_NET"):
            break
    sections = []
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start, pins = index, 0
        elif start is not None and line.startswith("*I "):
            pins += 1
        elif start is not None and line.startswith("*END"):
            if pins >= 2:
                sections.append((start, index + 1, lines[start].split()[1].lstrip("*")))
            start = None
            if len(sections) == 2:
                break
    if len(sections) < 2:
        sys.exit("the TT parasitics have fewer than two nets with a load")
    (dropped_start, dropped_end, dropped), (_, _, renamed) = sections
    for index, line in enumerate(lines):
        if line == f"*{renamed} {names[renamed]}\n":
            lines[index] = f"*{renamed} {names[renamed]}_renamed\n"
            break
    del lines[dropped_start:dropped_end]
    (target / f"{DESIGN}_TT.spef").write_text("".join(lines))
    print(f"renamed net {names[renamed]} and left out net {names[dropped]} of the TT parasitics")
    return [f"{DESIGN}_TT.spef"]


cases = {"lef": bad_lef, "liberty": bad_liberty, "spef": bad_spef}
parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(cases))
parser.add_argument("views", type=Path)
parser.add_argument("target", type=Path)
args = parser.parse_args()
if args.target.exists():
    shutil.rmtree(args.target)
args.target.mkdir(parents=True)
made = cases[args.case](args.views, args.target)
for view in sorted(args.views.glob(f"{DESIGN}*")):
    if view.name not in made:
        (args.target / view.name).symlink_to(view.resolve())
