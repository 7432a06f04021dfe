#!/usr/bin/env python3
import argparse
import csv
import gzip
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--liberty-dir", required=True, help="the kit's NLDM folder")
parser.add_argument("--pins", nargs="+", required=True, help="sram_pins.tcl tables of the layout, one a corner")
parser.add_argument("--flops", nargs="+", default=["DFFHQNx1", "SDFHx1", "SDFHx2"])
parser.add_argument("--buffers", nargs="+", default=["BUFx2", "BUFx4"])
parser.add_argument("--vts", nargs="+", default=["R", "L", "SL"])
parser.add_argument("--requirement-ps", type=float, default=50.0, help="the SRAM's setup and hold requirement")
parser.add_argument("--least-ps", type=float, default=5.0,
                    help="a requirement under this at TT is judged by its growth, not its ratio")
parser.add_argument("--factors", nargs=4, type=float, metavar=("LATE", "EARLY", "SETUP", "HOLD"),
                    help="factors to hold to the policy")
parser.add_argument("--output", required=True)
args = parser.parse_args()

LIBRARY_FILES = {"flop": "asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
                 "buffer": "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz"}
CORNERS = ("SS", "TT", "FF")


def read_text(path):
    if not path.exists():
        sys.exit(f"missing {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """the text between the brace that opens at or after start and its partner"""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    sys.exit("unbalanced braces")


def groups(text, kind):
    """(argument, body) of every group of this kind at the top of text"""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        body = block(text, match.end() - 1)
        found.append((match.group(1), body))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(body):
    first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (first and values):
        sys.exit("a table without its index or values")
    rows = numbers(first.group(1))
    columns = numbers(second.group(1)) if second else [0.0]
    flat = numbers(values.group(1))
    if len(flat) != len(rows) * len(columns):
        sys.exit("a table whose values do not fill its index")
    return rows, columns, [flat[i * len(columns):(i + 1) * len(columns)] for i in range(len(rows))]


def cell_tables(text, cell, pin, timing_types, kinds):
    """every table of the kinds named, in the timing groups of the pin with these types"""
    cells = [body for name, body in groups(text, "cell") if name == cell]
    if len(cells) != 1:
        sys.exit(f"cell {cell} not found once")
    tables = []
    for pin_name, pin_body in groups(cells[0], "pin"):
        if pin_name != pin:
            continue
        for _, timing in groups(pin_body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or kind.group(1) not in timing_types:
                continue
            for table_kind in kinds:
                for _, body in groups(timing, table_kind):
                    tables.append((kind.group(1), table_kind, table(body)))
    if not tables:
        sys.exit(f"no {'/'.join(timing_types)} tables on {cell}/{pin}")
    return tables


def covering(index, low, high):
    """the entries of an index from the one at or below low to the one at or above high"""
    lower = max([i for i, value in enumerate(index) if value <= low], default=0)
    upper = min([i for i, value in enumerate(index) if value >= high], default=len(index) - 1)
    return list(range(lower, upper + 1))


# what the SRAMs' pins see in the layout, over every corner
seen = {"clock": [], "data": [], "load": []}
for name in args.pins:
    path = Path(name)
    if not path.exists():
        sys.exit(f"missing {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} lists no pins")
    for row in rows:
        if row["kind"] in ("clock", "data"):
            seen[row["kind"]] += [float(row["rise_ps"]), float(row["fall_ps"])]
        elif row["kind"] == "output":
            seen["load"].append(float(row["load_ff"]))
for kind, values in seen.items():
    if not values:
        sys.exit(f"no {kind} figures in the pin tables")
ranges = {kind: (min(values), max(values)) for kind, values in seen.items()}

libraries = {}


def library(kind, vt, corner):
    key = (kind, vt, corner)
    if key not in libraries:
        libraries[key] = read_text(Path(args.liberty_dir) / LIBRARY_FILES[kind].format(vt=vt, corner=corner))
    return libraries[key]


# each arc at every covered entry, at every corner
delay_ratios = []
check_rows = {"setup_rising": [], "hold_rising": []}
for kind, names, pin, types, kinds, first, second in (
        ("flop", args.flops, "QN", {"rising_edge"}, ("cell_rise", "cell_fall"), "clock", "load"),
        ("buffer", args.buffers, "Y", {"combinational"}, ("cell_rise", "cell_fall"), "clock", "load"),
        ("flop", args.flops, "D", {"setup_rising", "hold_rising"}, ("rise_constraint", "fall_constraint"),
         "clock", "data")):
    for vt in args.vts:
        for name in names:
            cell = f"{name}_ASAP7_75t_{vt}"
            per_corner = {corner: cell_tables(library(kind, vt, corner), cell, pin, types, kinds)
                          for corner in CORNERS}
            for number, (timing_type, table_kind, (rows, columns, values)) in enumerate(per_corner["TT"]):
                for i in covering(rows, *ranges[first]):
                    for j in covering(columns, *ranges[second]):
                        figures = {corner: per_corner[corner][number][2][2][i][j] for corner in CORNERS}
                        where = f"{cell} {pin} {table_kind} {rows[i]:g} ps, {columns[j]:g}"
                        if timing_type in check_rows:
                            check_rows[timing_type].append((where, figures))
                        else:
                            delay_ratios.append((where, figures["SS"] / figures["TT"], figures["FF"] / figures["TT"],
                                                 figures))

requirement = args.requirement_ps
late = max(delay_ratios, key=lambda row: row[1])
early = min(delay_ratios, key=lambda row: row[2])


def check_bound(rows, corner):
    """the least factor on the SRAM's requirement that grows it as much as the flops' grow at this corner"""
    judged = [(where, f[corner] / f["TT"], f) for where, f in rows if f["TT"] >= args.least_ps]
    ratio = max(judged, key=lambda row: row[1])
    growth = max(rows, key=lambda row: row[1][corner] - row[1]["TT"])
    growth_ps = growth[1][corner] - growth[1]["TT"]
    return max(1.0, ratio[1], 1 + growth_ps / requirement), ratio, (growth[0], growth_ps, growth[1]), len(judged)


setup_bound, setup_ratio, setup_growth, setup_judged = check_bound(check_rows["setup_rising"], "SS")
hold_bound, hold_ratio, hold_growth, hold_judged = check_bound(check_rows["hold_rising"], "FF")
ss_hold_bound, ss_hold_ratio, ss_hold_growth, ss_hold_judged = check_bound(check_rows["hold_rising"], "SS")

least = {"late": math.ceil(late[1] * 100) / 100, "early": math.floor(early[2] * 100) / 100,
         "setup": math.ceil(setup_bound * 100) / 100, "hold": math.ceil(hold_bound * 100) / 100}


def corners(f):
    return " / ".join(f"{f[corner]:.1f}" for corner in CORNERS)


lines = [
    "SRAM timing factors from the kit's Liberty (SS / TT / FF, ps)",
    f"pins seen: clock transition {ranges['clock'][0]:.1f} to {ranges['clock'][1]:.1f} ps, "
    f"data transition {ranges['data'][0]:.1f} to {ranges['data'][1]:.1f} ps, "
    f"output load {ranges['load'][0]:.2f} to {ranges['load'][1]:.2f} fF",
    f"cells: flops {' '.join(args.flops)}, buffers {' '.join(args.buffers)}, in {' '.join(args.vts)}; "
    f"{len(delay_ratios)} delay entries, {len(check_rows['setup_rising'])} setup and "
    f"{len(check_rows['hold_rising'])} hold entries",
    f"delay SS/TT largest {late[1]:.3f} at {late[0]} ({corners(late[3])})",
    f"delay FF/TT smallest {early[2]:.3f} at {early[0]} ({corners(early[3])})",
    f"setup SS/TT largest {setup_ratio[1]:.3f} at {setup_ratio[0]} ({corners(setup_ratio[2])}), "
    f"of {setup_judged} entries of {args.least_ps:g} ps or more at TT",
    f"setup growth SS-TT largest {setup_growth[1]:.1f} ps at {setup_growth[0]} ({corners(setup_growth[2])})",
    f"hold FF/TT largest {hold_ratio[1]:.3f} at {hold_ratio[0]} ({corners(hold_ratio[2])}), "
    f"of {hold_judged} entries of {args.least_ps:g} ps or more at TT",
    f"hold growth FF-TT largest {hold_growth[1]:.1f} ps at {hold_growth[0]} ({corners(hold_growth[2])})",
    f"hold SS/TT largest {ss_hold_ratio[1]:.3f} at {ss_hold_ratio[0]} ({corners(ss_hold_ratio[2])}), "
    f"of {ss_hold_judged} entries of {args.least_ps:g} ps or more at TT",
    f"hold growth SS-TT largest {ss_hold_growth[1]:.1f} ps at {ss_hold_growth[0]} ({corners(ss_hold_growth[2])})",
    f"least hold factor at SS {math.ceil(ss_hold_bound * 100) / 100:.2f}, against the hold factor at FF",
    f"least factors: delay late {least['late']:.2f}, delay early at most {least['early']:.2f}, "
    f"setup {least['setup']:.2f}, hold {least['hold']:.2f}",
]

status = 0
if args.factors:
    given = dict(zip(("late", "early", "setup", "hold"), args.factors))
    short = [name for name in ("late", "setup", "hold") if given[name] < least[name]]
    if given["early"] > least["early"]:
        short.append("early")
    lines.append(f"factors given: delay late {given['late']:.2f}, early {given['early']:.2f}, "
                 f"setup {given['setup']:.2f}, hold {given['hold']:.2f}")
    if short:
        lines.append(f"SRAM FACTORS FAIL: {' '.join(short)} less pessimistic than the kit's cells")
        status = 1
    else:
        lines.append("SRAM FACTORS PASS")

Path(args.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(status)
