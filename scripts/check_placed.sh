#!/bin/bash
# Placed database checks

# Fails on an unconstrained endpoint, a constraint name that matches nothing,
# an illegal macro, an unconnected supply or an illegal placement.
set -uo pipefail
log=build/check_placed.log
mkdir -p build

openroad -no_init -threads 4 -exit scripts/check_placed.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Count the warnings that sta lets pass
unmatched=$(grep -Eic "(warning|error).*(not found|matches nothing)" "$log")
unconstrained=$(grep -Eic "there (is|are) [0-9]+ " "$log")
echo "check_placed: $unmatched constraint names match nothing"
echo "check_placed: $unconstrained kinds of check_setup finding"
if ! grep -q "check_placed: done" "$log"; then
    echo "check_placed: FAIL  the script did not finish"
    exit 1
fi
[ "$status" -eq 0 ] && [ "$unmatched" -eq 0 ] && [ "$unconstrained" -eq 0 ]
