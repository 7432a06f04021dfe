#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the analysis, a subfolder for each release")
parser.add_argument("--releases", nargs="+", required=True)
parser.add_argument("--record", default="runs/signoff.csv", help="the recorded figures of each release")
parser.add_argument("--output", required=True)
args = parser.parse_args()

RECORD_NAMES = {"1.0": "tiznit_nlc"}


def paths(file):
    """worst slack in ps and the path, by check and class, from sram_paths.tcl"""
    if not file.exists():
        sys.exit(f"missing {file}")
    found = {}
    for line in file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{file}: unread line {line!r}")
        check, kind, slack, start, end = fields
        found[(check, kind)] = (float(slack), start, end)
    for check in ("setup", "hold"):
        for kind in ("SRAM read", "SRAM write"):
            if (check, kind) not in found:
                sys.exit(f"{file}: no {check} figure for {kind}")
    return found


recorded = {}
with open(args.record) as handle:
    for row in csv.DictReader(handle):
        recorded.setdefault(row["name"], {})[row["figure"]] = row["value"]

lines = ["SRAM read and write paths, worst slack in ps: setup at SS and hold at FF, modes func / shift",
         "own: the release's factors; new: release 2.0.1's factors; the whole design's figures are the sign-off's",
         ""]
header = f"{'release':<8} {'factors':<8} {'read setup':>15} {'write setup':>15} {'read hold':>15} " \
         f"{'write hold':>15}"
misses = []
for release in args.releases:
    folder = Path(args.dir) / release
    report_file = folder / "signoff" / "report.json"
    if not report_file.exists():
        sys.exit(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    figures = report.get("figures", {})
    record = recorded.get(RECORD_NAMES.get(release, f"tiznit_nlc-{release}"))
    if not record or "setup_slack_ns" not in record or "hold_slack_ns" not in record:
        sys.exit(f"no recorded setup and hold figures of release {release} in {args.record}")
    lines.append(f"release {release}: recorded setup {1e3 * float(record['setup_slack_ns']):.1f} ps, "
                 f"hold {1e3 * float(record['hold_slack_ns']):.1f} ps; under the new factors the sign-off reads "
                 f"setup {1e3 * figures['setup_slack_func_SS_ns']:.1f} / {1e3 * figures['setup_slack_shift_SS_ns']:.1f} ps "
                 f"at SS, hold {1e3 * figures['hold_slack_func_FF_ns']:.1f} / "
                 f"{1e3 * figures['hold_slack_shift_FF_ns']:.1f} ps at FF (func / shift)")
    for item in report["checks"]["slack"]["items"]:
        if item["status"] != "pass" and item["name"].startswith("hold/"):
            lines.append(f"  {item['name']}: {item['text']}")
    lines.append(header)
    for factors in ("own", "new"):
        cells = {}
        for mode in ("func", "shift"):
            setup = paths(folder / f"{factors}_{mode}_SS.tsv")
            hold = paths(folder / f"{factors}_{mode}_FF.tsv")
            cells.setdefault("read setup", []).append(setup[("setup", "SRAM read")][0])
            cells.setdefault("write setup", []).append(setup[("setup", "SRAM write")][0])
            cells.setdefault("read hold", []).append(hold[("hold", "SRAM read")][0])
            cells.setdefault("write hold", []).append(hold[("hold", "SRAM write")][0])
            if factors == "new" and mode == "func":
                for check, table in (("setup", setup), ("hold", hold)):
                    for kind in ("SRAM read", "SRAM write"):
                        slack, start, end = table[(check, kind)]
                        if slack < 0:
                            misses.append(f"release {release}: {kind} {check} {slack:.1f} ps, {start} -> {end}")
        row = " ".join(f"{' / '.join(format(value, '.1f') for value in cells[name]):>15}"
                       for name in ("read setup", "write setup", "read hold", "write hold"))
        lines.append(f"{release:<8} {factors:<8} {row}")
    lines.append("")

lines.append("SRAM paths that miss under the new factors (func)")
lines.extend(misses or ["none"])
Path(args.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
