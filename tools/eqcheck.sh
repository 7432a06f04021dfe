#!/bin/bash
# usage: tools/eqcheck.sh NETLIST FOLDER [STAGES]
set -euo pipefail

netlist=$1
folder=$2
stages=${3:-}

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with every input copied one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# libraries
libraries=()
for vt in LVT RVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123 INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 \
               AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    source_lib=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_$group.lib*)
    zcat -f "$source_lib" > "$work/in/$group.lib"
    libraries+=("$group.lib")
  done
done
cp "$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib" "$work/in/"
libraries+=(fakeregfile_128x64.lib)
liberty=$(printf "'in/%s', " "${libraries[@]}")

# reference from the rtl, without the scan outputs
sources=()
for file in $EQUIV_FILES; do
  sources+=("$(realpath "$file")")
done
ref_libs=$(printf -- "--lib in/%s " "${libraries[@]}")
(cd "$work" && $SYNTH ref --top "$EQUIV_TOP" $ref_libs $EQUIV_OPTIONS --remove-port scan_out \
   --findings in/findings.txt -o in/reference.v "${sources[@]}") \
   > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# An x in the reference may only be taken as free where nothing leaves a value open.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# netlist without the scan outputs, which the reference lacks
python3 - "$netlist" "$work/in/netlist.v" "$EQUIV_TOP" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"no module {top} in {source}")
ports = [port for port in match.group(2).split(",") if port.strip() != "scan_out"]
text = text[:match.start(2)] + ",".join(ports) + text[match.end(2):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"found {count} declarations of scan_out in {source}")
open(target, "w").write(text)
PYTHON

hints=""
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi

clocks=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|${clocks%, }|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$EQUIV_THREADS|" \
    "$(dirname "$0")/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
