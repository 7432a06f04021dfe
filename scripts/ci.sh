#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/tiznit_nlc.toml
eco_config=signoff/tiznit_nlc_1_1.toml
metal_config=signoff/tiznit_nlc_1_2.toml
power_config=signoff/tiznit_nlc_1_3.toml
grade_config=signoff/tiznit_nlc_1_4.toml
outline_config=signoff/tiznit_nlc_2_0.toml
margin_config=signoff/tiznit_nlc_2_0_1.toml
speed_config=signoff/tiznit_nlc_2_1.toml
out=build/ci
cores=${CI_CORES:-8}
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -30 "$out/$name.log"
  fi
}

# a verdict line must be present, so that a crash never passes
signoff_step() {
  signoff run "$config" -j "$cores" "$@" | tee /dev/stderr | grep -q '^SIGNOFF PARTIAL'
}

eco_signoff_step() {
  config=$eco_config signoff_step "$@"
}

metal_signoff_step() {
  config=$metal_config signoff_step "$@"
}

power_signoff_step() {
  config=$power_config signoff_step "$@"
}

grade_signoff_step() {
  config=$grade_config signoff_step "$@"
}

outline_signoff_step() {
  config=$outline_config signoff_step "$@"
}

margin_signoff_step() {
  config=$margin_config signoff_step "$@"
}

speed_signoff_step() {
  config=$speed_config signoff_step "$@"
}

# rtl/, model/ and tb/ hold the newest function, that of releases 1.3, 1.4 and
# 2.0, and each earlier one is rebuilt from them by the patches of releases/
step sources make sources-1.0 sources-1.1 sources-1.2

# release 2.0, release 1.3's function in the smaller outline
step outline-function outline_signoff_step --only lock,design,bench,mutants,coverage --out "$out/outline_function"
step outline-layout make place-2.0
step outline-floorplan make check-floorplan-2.0
step outline-equivalence make equiv-2.0 EQ_NETLIST=build/r20/pnr/6_stitch.v
step outline-early outline_signoff_step --early build/r20/pnr/6_stitch.def --out "$out/outline_early"

# release 2.0.1, release 2.0's layout with the SRAM held to the kit's corner
# spread: its factors against the kit's tables, and its constraints on the
# placed design
step margin-factors make sram-margin-case
step margin-early margin_signoff_step --early build/r20/pnr/6_stitch.def --out "$out/margin_early"

# release 2.1, release 2.0's function at 1.125 GHz in its outline, with the
# SRAM's factors in every stage. Its testbench, mutants and coverage are left
# to make signoff: release 1.4's function step below runs the same design
# description, testbench and period
step speed-layout make place-2.1
step speed-floorplan make check-floorplan-2.1
step speed-equivalence make equiv-2.1 EQ_NETLIST=build/r21/pnr/6_stitch.v
step speed-early speed_signoff_step --early build/r21/pnr/6_stitch.def --out "$out/speed_early"

# release 1.4, release 1.3's function at 1.125 GHz
step grade-function grade_signoff_step --only lock,design,bench,mutants,coverage --out "$out/grade_function"
step grade-layout make place-1.4
step grade-floorplan make check-floorplan-1.4
step grade-equivalence make equiv-1.4 EQ_NETLIST=build/r14/pnr/6_stitch.v
step grade-early grade_signoff_step --early build/r14/pnr/6_stitch.def --out "$out/grade_early"

# release 1.3, a new layout of release 1.2's function
step power-function power_signoff_step --only lock,design,bench,mutants,coverage --out "$out/power_function"
step four-state make bench
step power-layout make place-1.3
step power-floorplan make check-floorplan-1.3
step power-equivalence make equiv-1.3 EQ_NETLIST=build/r13/pnr/6_stitch.v
step power-early power_signoff_step --early build/r13/pnr/6_stitch.def --out "$out/power_early"

# release 1.2, the change of release 1.1 in metal alone
step metal-function metal_signoff_step --only lock,design,bench,mutants,coverage --out "$out/metal_function"
step metal-equivalence make metal-equiv

# release 1.0, whose layout the later releases change
step function signoff_step --only lock,design,bench,mutants,coverage --out "$out/function"
step layout make place
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step equivalence make equiv EQ_NETLIST=build/pnr/6_stitch.v
step early signoff_step --early build/pnr/6_stitch.def --out "$out/early"

# release 1.1, the functional ECO on release 1.0
step eco-function eco_signoff_step --only lock,design,bench,mutants,coverage --out "$out/eco_function"
step eco-four-state make eco-bench
step eco-equivalence make eco-equiv

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
