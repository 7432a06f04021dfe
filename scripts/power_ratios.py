#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--bench", nargs="+", required=True, help="bench sources, the top last")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--idle-max-percent", type=float, required=True)
parser.add_argument("--half-max-percent", type=float, required=True)
parser.add_argument("--macro-mw", type=float, default=0.0, help="stated power of one macro, listed apart")
parser.add_argument("--idle-run", default="idle", help="the run whose window gives idle activity")
parser.add_argument("--period-ns", type=float, help="core clock period given to the bench")
parser.add_argument("--max-mw", nargs="*", default=[], metavar="LOAD=MW",
                    help="highest cells' power of a load, such as full=21.0")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
simulator = os.environ.get("NETSIM", "tools/netsim.sh")
openroad = os.environ.get("OPENROAD", "openroad")
scripts = Path(__file__).resolve().parent

# netlist behind a wrapper
# the bench compares scan_out with the model, which has no chains, so the
# wrapper shows the outputs of the RTL and holds the chains away from them
text = Path(args.netlist).read_text()
module = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
if not module or module.group(1) != "tiznit_nlc":
    sys.exit(f"{args.netlist}: no module tiznit_nlc")
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
if not any(name == "scan_out" for _, _, name in ports):
    sys.exit(f"{args.netlist}: no scan_out port")
netlist = out / "netlist.v"
netlist.write_text(text.replace(module.group(0), "module tiznit_nlc_netlist (", 1))
lines = [f"module tiznit_nlc ({', '.join(name for _, _, name in ports)});"]
lines += [f"  {direction} {width} {name};" for direction, width, name in ports]
lines.append("  wire [9:0] chain_out;")
connections = [f".{name}({'chain_out' if name == 'scan_out' else name})" for _, _, name in ports]
lines.append(f"  tiznit_nlc_netlist u_netlist ({', '.join(connections)});")
lines.append("  assign scan_out = '0;")
lines.append("endmodule")
wrapper = out / "wrapper.v"
wrapper.write_text("\n".join(lines) + "\n")
sources = [*args.models, str(netlist), str(wrapper), *args.bench]


# activity by pin
# the simulator writes one entry a net, and the timer takes activity only at
# pins, so each entry is copied to the pins of the cells on its net
def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_activity(source, target, cells):
    text = Path(source).read_text()
    start = text.find("(INSTANCE")
    header = [text[:start]]
    values = {}
    for match in re.finditer(r"^\((\S+) (\(T0 .*\))\)$", text[max(start, 0):], re.M):
        values[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if not values:
        sys.exit(f"{source} holds no net activity")
    by_cell = defaultdict(list)
    for cell, pins in cells.pins.items():
        for pin, nets in pins.items():
            if len(nets) == 1 and cells.resolve(nets[0]) in values:
                by_cell[cell].append((pin, values[cells.resolve(nets[0])]))
    lines = header + ["(INSTANCE tiznit_nlc_tb\n", "(INSTANCE dut\n", "(INSTANCE u_netlist\n", "(NET\n"]
    lines += [f"({escaped(port)} {values[port]})\n" for port in cells.ports if port in values]
    lines.append(")\n")
    written = 0
    for cell, entries in by_cell.items():
        lines.append(f"(INSTANCE {cell}\n(NET\n")
        lines += [f"({pin} {value})\n" for pin, value in entries]
        lines.append(")\n)\n")
        written += len(entries)
    lines.append(")\n)\n)\n)\n")
    Path(target).write_text("".join(lines))
    return written


try:
    cells = Netlist(args.netlist)
except (OSError, NetlistError) as error:
    sys.exit(str(error))
connected = sum(1 for pins in cells.pins.values() for nets in pins.values() if len(nets) == 1)
written = {}

# runs and their windows, as the bench prints them
runs = {"full": ("workload", "steady window"),
        "half": ("half_rate", "half-load window"),
        "idle": (args.idle_run, {"workload": "steady window", "half_rate": "half-load window",
                                 "idle": "idle window"}[args.idle_run])}
# cycles of each window, by which its length shows the period that the bench ran at
window_cycles = {"steady window": 12000, "half-load window": 1200, "idle window": 5000}
period = [f"+period_ns={args.period_ns}"] if args.period_ns else []
windows = {}
for load, (test, label) in runs.items():
    log = out / f"{test}.log"
    if load == "idle" and args.idle_run != "idle" and log.exists():
        text = log.read_text()
    else:
        result = subprocess.run([simulator, str(log), "tiznit_nlc_tb", *sources, f"+test={test}", *period])
        text = log.read_text() if log.exists() else ""
        if result.returncode != 0 or not re.search(r"^BENCH PASS", text, re.M):
            sys.exit(f"the bench run {test} on the netlist did not pass, see {log}")
    match = re.search(rf"^{label} from ([\d.]+) ns to ([\d.]+) ns", text, re.M)
    if not match:
        sys.exit(f"{log}: no line '{label} from ... ns to ... ns'")
    start, end = float(match.group(1)), float(match.group(2))
    windows[load] = (test, start, end)
    if args.period_ns:
        cycle_ns = (end - start) / window_cycles[label]
        # the window's print rounds to 0.1 ns, and a window may end a cycle late
        if abs(cycle_ns - args.period_ns) > 0.01 * args.period_ns:
            sys.exit(f"{log}: the {label} runs at {cycle_ns:.4f} ns a cycle, not {args.period_ns} ns")
        print(f"{load}: {window_cycles[label]} cycles of {cycle_ns:.4f} ns")

    # the window run stops at the end of the window, which counts as a failed run,
    # so only its activity is taken and the full run above judges the netlist
    activity = out / f"{load}.saif"
    activity.unlink(missing_ok=True)
    environment = dict(os.environ, NETSIM_ACTIVITY=str(activity), NETSIM_ACTIVITY_SCOPE="tiznit_nlc_tb.dut.u_netlist",
                       NETSIM_ACTIVITY_FROM=str(round(start * 1000)), NETSIM_STOP_PS=str(round(end * 1000)))
    subprocess.run([simulator, str(out / f"{load}_window.log"), "tiznit_nlc_tb", *sources, f"+test={test}", *period],
                   env=environment)
    if not activity.exists():
        sys.exit(f"no activity written for {test}, see {out / f'{load}_window.log'}")
    duration = re.search(r"\(DURATION (\d+)\)", activity.read_text()[:2000])
    if not duration or abs(int(duration.group(1)) - 1000 * (end - start)) > 1000:
        sys.exit(f"{activity} does not span the window of {end - start:.1f} ns")
    written[load] = pin_activity(activity, out / f"{load}_pins.saif", cells)
    if written[load] < 0.95 * connected:
        sys.exit(f"{test}: activity for {written[load]} of {connected} connected pins")

# power at the typical corner
report = out / "power.rpt"
environment = dict(os.environ, POWER_DEF=args.layout, POWER_SPEF=args.spef, POWER_LOADS="full half idle",
                   POWER_ACTIVITY_DIR=str(out), POWER_SCOPE="tiznit_nlc_tb/dut/u_netlist")
result = subprocess.run([openroad, "-no_init", "-exit", "-log", str(report), str(scripts / "power.tcl")],
                        env=environment, stdout=subprocess.DEVNULL)
text = report.read_text() if report.exists() else ""
power = {}
macro = {}
annotated = {}
for load in runs:
    match = re.search(rf"^Annotated (\d+) pin activities.\nPOWER {load} total ([\d.eE+-]+) macro ([\d.eE+-]+)$",
                      text, re.M)
    if not match:
        sys.exit(f"{report}: no power figure for {load} (exit {result.returncode})")
    annotated[load] = int(match.group(1))
    if annotated[load] < 0.95 * written[load]:
        sys.exit(f"{report}: the timer took {annotated[load]} of {written[load]} pin activities for {load}")
    match = re.search(r"total (\S+) macro (\S+)", match.group(0))
    total, macro[load] = float(match.group(1)), float(match.group(2))
    power[load] = total - macro[load]
if result.returncode != 0:
    sys.exit(f"the power session exited with {result.returncode}, see {report}")

print(f"{'load':<5} {'run':<10} {'window (ns)':>20} {'cells (mW)':>11} {'macros (mW)':>12} {'pins':>7}")
for load, (test, start, end) in windows.items():
    print(f"{load:<5} {test:<10} {start:>9.1f} {end:>10.1f} {1000 * power[load]:>11.3f} {1000 * macro[load]:>12.3f}"
          f" {annotated[load]:>7}")
print(f"pins with activity from the netlist run, of {connected} connected")
if args.macro_mw:
    print(f"stated macro power: {args.macro_mw:g} mW each, not included")
if power["full"] <= 0:
    sys.exit("full-load power is not positive")
idle = 100.0 * power["idle"] / power["full"]
half = 100.0 * power["half"] / power["full"]
print(f"idle/full {idle:.1f}% (limit {args.idle_max_percent:g}%), half/full {half:.1f}% (limit {args.half_max_percent:g}%)")
problems = []
for bound in args.max_mw:
    load, _, value = bound.partition("=")
    if load not in power or not value:
        sys.exit(f"--max-mw {bound}: expected LOAD=MW with LOAD one of {', '.join(power)}")
    print(f"{load} {1000 * power[load]:.3f} mW (limit {float(value):g} mW)")
    if 1000 * power[load] > float(value):
        problems.append(f"{load}-load power is {1000 * power[load]:.3f} mW, above {float(value):g} mW")
if idle > args.idle_max_percent:
    problems.append(f"idle power is {idle:.1f}% of full load, above {args.idle_max_percent:g}%")
if half > args.half_max_percent:
    problems.append(f"half-rate power is {half:.1f}% of full load, above {args.half_max_percent:g}%")
for problem in problems:
    print("FAIL", problem)
if problems:
    sys.exit(1)
print(f"POWER PASS idle {idle:.1f}%, half {half:.1f}%")
