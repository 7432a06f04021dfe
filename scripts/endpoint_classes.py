#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True, metavar="MODE:CORNER:PREFIX",
                    help="the output prefix of endpoint_classes.tcl for each mode and corner")
parser.add_argument("--near-ps", type=float, default=10.0)
parser.add_argument("--bound-ps", type=float, default=100.0, help="the slack bound of the listed endpoints")
parser.add_argument("--worst", type=int, default=10, help="endpoints listed for setup at the first run")
parser.add_argument("--output", required=True)
args = parser.parse_args()

CLASSES = [
    "update loop",
    "correction lanes",
    "delay line",
    "SRAM read paths",
    "SRAM write paths",
    "east inputs",
    "east outputs",
    "west inputs",
    "AXI block and crossings",
    "error monitors",
    "scan and reset",
]


def unit(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def on_sram(pins):
    return any(pin.get("cell") == "fakeregfile_128x64" for pin in pins)


def launch_pins(check):
    """the startpoint's pins on the data path"""
    return [pin for pin in check["source_path"] if pin["pin"] == check["startpoint"]]


def classify(check):
    start = check["startpoint"]
    end = check["endpoint"]
    clocks = {check.get("source_clock"), check.get("target_clock")} - {None}
    if start.startswith("err_"):
        return "east inputs"
    if end.startswith("smp_"):
        return "east outputs"
    if start.startswith("raw_"):
        return "west inputs"
    if start.startswith("scan_") or end.startswith("scan_") or end.endswith("/SI") or start == "rst_n" \
            or "u_reset_sync" in end:
        return "scan and reset"
    if on_sram(check["source_path"][-1:]):
        return "SRAM write paths"
    if on_sram(check["source_path"][:1]) or on_sram(launch_pins(check)):
        return "SRAM read paths"
    names = {unit(start), unit(end)}
    if start.startswith(("s_axi", "axi_rst")) or end.startswith("s_axi") or len(clocks) > 1 \
            or names & {"u_axi_regs", "u_read_holding"}:
        return "AXI block and crossings"
    if any(n.startswith(("g_update", "u_coefficient_bank")) for n in names):
        return "update loop"
    if names & {"u_delay_line"}:
        return "delay line"
    if any(n.startswith(("g_correction", "u_input_stage")) for n in names):
        return "correction lanes"
    if any(n.startswith("g_monitor") for n in names):
        return "error monitors"
    return "AXI block and crossings" if "axi" in start + end else "correction lanes"


def vt(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "macro"


def cause(check):
    """levels, cell and wire delay, skew and cells of the data path"""
    path = check["source_path"]
    start = check["startpoint"]
    index = next((i for i, pin in enumerate(path) if pin["pin"] == start), 0)
    source = check.get("source_clock_path") or []
    launch = source[-1]["arrival"] - source[0]["arrival"] if len(source) > 1 else 0.0
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] - target[0]["arrival"] if len(target) > 1 else 0.0
    data = path[index:]
    cell_delay = 0.0
    wire_delay = 0.0
    cells = []
    for previous, pin in zip(data, data[1:]):
        step = pin["arrival"] - previous["arrival"]
        if pin["instance"] and pin["instance"] == previous["instance"]:
            cell_delay += step
            cells.append(pin["cell"])
        else:
            wire_delay += step
    mix = {}
    for cell in cells:
        mix[vt(cell)] = mix.get(vt(cell), 0) + 1
    small = sum(1 for cell in cells if re.search(r"xp\d", cell))
    return {
        "levels": len(cells),
        "cell_ps": 1e12 * cell_delay,
        "wire_ps": 1e12 * wire_delay,
        "skew_ps": 1e12 * (capture - launch) if "/" in start and "/" in check["endpoint"] else None,
        "vt": " ".join(f"{k}{v}" for k, v in sorted(mix.items())),
        "small": small,
    }


def skew(cause):
    """capture less launch clock arrival; a port's budget counts from the mean arrival instead"""
    return "port" if cause["skew_ps"] is None else format(cause["skew_ps"], ".1f")


def load(prefix, check):
    file = Path(f"{prefix}.{check}.json")
    if not file.exists():
        sys.exit(f"missing {file}")
    text = file.read_text().strip()
    if not text:
        sys.exit(f"{file} is empty: the timer wrote no paths")
    return json.loads(text)["checks"]


lines = []
worst_listing = []
hold_listing = []
for run_index, run in enumerate(args.runs):
    mode, corner, prefix = run.split(":", 2)
    for check in ("setup", "hold"):
        paths = load(prefix, check)
        by_class = {name: [] for name in CLASSES}
        for path in paths:
            by_class[classify(path)].append(path)
        # the SRAMs' own reports give each SRAM class its worst path beyond the bound
        unbounded = {}
        for name, kind in (("SRAM read paths", "sram_read"), ("SRAM write paths", "sram_write")):
            extra = load(f"{prefix}.{kind}", check)
            if not extra:
                sys.exit(f"{prefix}.{kind}.{check}.json holds no path")
            unbounded[name] = min(extra, key=lambda p: p["slack"])
        lines.append(f"{check} {mode} {corner}")
        header = f"  {'class':<24} {'fail':>5} {'near':>5} {'worst ps':>9} {'lv':>3} {'cell':>6} {'wire':>6} " \
                 f"{'skew':>6} {'Vt':<14} {'xp':>3}  worst path"
        lines.append(header)
        for name in CLASSES:
            group = by_class[name]
            if not group and name not in unbounded:
                lines.append(f"  {name:<24} {0:>5} {0:>5} {'> ' + format(args.bound_ps, 'g'):>9}")
                continue
            worst = min(group or [unbounded[name]], key=lambda p: p["slack"])
            failing = sum(1 for p in group if p["slack"] < 0)
            near = sum(1 for p in group if 0 <= p["slack"] < args.near_ps * 1e-12)
            c = cause(worst)
            lines.append(f"  {name:<24} {failing:>5} {near:>5} {1e12 * worst['slack']:>9.1f} {c['levels']:>3} "
                         f"{c['cell_ps']:>6.1f} {c['wire_ps']:>6.1f} {skew(c):>6} {c['vt']:<14} "
                         f"{c['small']:>3}  {worst['startpoint']} -> {worst['endpoint']}")
        lines.append("")
        if (run_index == 0 and check == "setup") or (mode == "func" and corner == "FF" and check == "hold"):
            listing = worst_listing if check == "setup" else hold_listing
            for path in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
                c = cause(path)
                listing.append(f"  {1e12 * path['slack']:7.1f} ps  {classify(path):<24} lv {c['levels']:>2} "
                               f"skew {skew(c):>6}  {path['startpoint']} -> {path['endpoint']}")

lines.append(f"the {args.worst} worst setup endpoints of {args.runs[0].rsplit(':', 1)[0]}")
lines.extend(worst_listing)
if hold_listing:
    lines.append(f"the {args.worst} worst hold endpoints of func:FF")
    lines.extend(hold_listing)
Path(args.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
