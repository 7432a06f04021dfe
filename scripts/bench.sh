#!/usr/bin/env bash
# usage: scripts/bench.sh CELL_MODELS OUT_DIR [DESIGN]
set -uo pipefail
cd "$(dirname "$0")/.."

models=$1
out=$2
design=${3:-design.json}
mkdir -p "$out"

mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('$design'))['bench']['plusargs']]")
read -r -a rtl < <(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
read -r -a bench < <(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

# the simulator's own random start replaces the other simulator's plusargs
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  plusargs="$(echo "$run" | tr ' ' '\n' | grep -v '^+verilator' | tr '\n' ' ') +period_ns=$period"
  log=$out/$name.log
  if tools/netsim.sh "$log" tiznit_nlc_tb "$models" "${rtl[@]}" "${bench[@]}" $plusargs \
      && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
  fi

  # runs that ask for a random start get one more run from a random start
  if [[ $run == *rand+reset* ]]; then
    log=$out/$name.random.log
    if NETSIM_RANDOM_SEED=7 NETSIM_RANDOM_MODULE=tiznit_nlc \
        tools/netsim.sh "$log" tiznit_nlc_tb "$models" "${rtl[@]}" "${bench[@]}" $plusargs \
        && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ]; then
      passed=$((passed + 1))
      echo "pass $name from a random start"
    else
      failed=$((failed + 1))
      echo "FAIL $name from a random start, see $log"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
