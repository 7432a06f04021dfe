#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--flavours", default="R L SL")
args = parser.parse_args()

# the kit ships behavioural models of the regular flavour only, and the other
# flavours have the same function under their own names
sources = sorted((Path(args.platform) / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) < 5:
    raise SystemExit(f"expected five cell model files in {args.platform}, found {len(sources)}")

text = "".join(source.read_text() for source in sources)
text += "\nmodule TAPCELL_ASAP7_75t_R;\nendmodule\n"
suffix = re.compile(r"_ASAP7_75t_R\b")

with open(args.output, "w") as output:
    for flavour in args.flavours.split():
        output.write(suffix.sub(f"_ASAP7_75t_{flavour}", text))
        output.write("\n")
