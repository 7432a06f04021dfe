#!/bin/bash
set -eo pipefail
log=$1
top=$2
shift 2

options=(--threads "${NETSIM_THREADS:-4}" -nospecify --top "$top")

# activity as SAIF over a window, times in ps
if [[ -n $NETSIM_ACTIVITY ]]; then
  options+=(--activity "$NETSIM_ACTIVITY" --activity-scope "$NETSIM_ACTIVITY_SCOPE")
  [[ -n $NETSIM_ACTIVITY_FROM ]] && options+=(--activity-from "$NETSIM_ACTIVITY_FROM")
fi
[[ -n $NETSIM_STOP_PS ]] && options+=(-timeout "$NETSIM_STOP_PS")

# two-state run from a random start of the named module
if [[ -n $NETSIM_RANDOM_SEED ]]; then
  options+=(--two-state=random:"$NETSIM_RANDOM_SEED" --two-state-module "$NETSIM_RANDOM_MODULE")
fi

mkdir -p "$(dirname "$log")"
${SIM:-poppy} sim "${options[@]}" "$@" > "$log" 2>&1
