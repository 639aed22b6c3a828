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
findings=$(grep -Eic "there (is|are) [0-9]+ " "$log")

# Leave out the spare flops' tied clock pins
# A finding of unclocked pins that lists only spare flop clock pins is the
# spare set itself, whose clock pins are tied until a fix uses them.
spare_only=$(awk '
    /[Tt]here (is|are) [0-9]+ unclocked register\/latch pins?/ { count = $4; spares = 0; open = 1; next }
    open && /^  spare_[0-9]+_flop_[0-9]+\/CLK$/ { spares++; next }
    open { if (spares == count) found++; open = 0 }
    END { if (open && spares == count) found++; print found + 0 }' "$log")
spare_pins=$(grep -cE '^  spare_[0-9]+_flop_[0-9]+/CLK$' "$log")
unconstrained=$((findings - spare_only))
echo "check_placed: $unmatched constraint names match nothing"
echo "check_placed: $findings kinds of check_setup finding, $spare_only of them only the $spare_pins tied spare flop clock pins"
if ! grep -q "check_placed: done" "$log"; then
    echo "check_placed: FAIL  the script did not finish"
    exit 1
fi
[ "$status" -eq 0 ] && [ "$unmatched" -eq 0 ] && [ "$unconstrained" -eq 0 ]
