#!/bin/bash
# Clock trunk passes, one openroad session each (flow/preroute_stage.tcl)
#
# PREROUTE_INPUT is read and PREROUTE_OUTPUT written. Passes run from
# PREROUTE_FIRST (0 routes every trunk; 1 and on route again the trunk nets
# that have lower-layer shapes beyond their pins' reach), each writing
# <PREROUTE_WORK>_<n>.odb. The passes stop once no such net is left, when a
# pass mends none, or after pass PREROUTE_PASSES, and the database with the
# fewest such nets becomes PREROUTE_OUTPUT. PREROUTE_ROUTED=1 says that the
# signals are routed already (the ECO stage).
set -euo pipefail

: "${PREROUTE_INPUT:?}" "${PREROUTE_OUTPUT:?}" "${PREROUTE_WORK:?}" "${PREROUTE_FIRST:?}" \
  "${PREROUTE_PASSES:?}" "${NUM_CORES:?}"
export PREROUTE_ROUTED=${PREROUTE_ROUTED:-0}
input=$PREROUTE_INPUT
[ -f "$input" ] || { echo "preroute: no $input" >&2; exit 1; }
rm -f "$PREROUTE_WORK"_*.odb "$PREROUTE_WORK"_*.count
last=""
best=""
best_left=""
pass=$PREROUTE_FIRST
while :; do
  output=${PREROUTE_WORK}_$pass.odb
  count=${PREROUTE_WORK}_$pass.count
  PREROUTE_PASS=$pass PREROUTE_IN=$input PREROUTE_OUT=$output PREROUTE_COUNT=$count \
    openroad -no_init -threads "$NUM_CORES" -exit flow/preroute_stage.tcl
  [ -f "$output" ] && [ -f "$count" ] || { echo "preroute: pass $pass wrote no database or count" >&2; exit 1; }
  left=$(cat "$count")
  [[ "$left" =~ ^[0-9]+$ ]] || { echo "preroute: pass $pass count '$left' is not a number" >&2; exit 1; }
  echo "preroute: pass $pass leaves $left trunk nets beyond their pins' reach"
  if [ -z "$best" ] || [ "$left" -lt "$best_left" ]; then
    best=$output
    best_left=$left
  fi
  if [ "$left" -eq 0 ] || [ "$pass" -ge "$PREROUTE_PASSES" ] || { [ -n "$last" ] && [ "$left" -ge "$last" ]; }; then
    break
  fi
  last=$left
  input=$output
  pass=$((pass + 1))
done
cp "$best" "$PREROUTE_OUTPUT"
echo "preroute: $(basename "$best") written as $(basename "$PREROUTE_OUTPUT"), $best_left trunk nets beyond their pins' reach"
