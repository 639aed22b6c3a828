#!/bin/bash
# Bad input for the spare checks: faulty lines in the spare list
#
# Runs scripts/check_floorplan.tcl on the stitched database with a spare list
# that holds one valid entry, a line with an unknown keyword and an entry for
# an instance that does not exist. The case passes only when spare_changes
# fails and names both faulty lines, and when flow/spare_changes.txt passes.
#
# Usage, from the repository root after make -f flow/Makefile scan:
#   bash tests/cases/spare_list_bad_line.sh [DATABASE]
# CHECK_SYNTH_STAT and CHECK_CONFIG override the build's own files.
set -euo pipefail

label="bad list line"
work=build/cases/spare_list_bad_line
source tests/cases/spare_common.sh

echo "$label: $changes"
floorplan_check "$database" "$changes" "$work/unchanged.log" || true
expect pass spare_changes "$work/unchanged.log" || give_up "$changes does not pass spare_changes"

printf '# Used spares and retired cells\nused spare_00_inv_0\nuse spare_00_inv_1\nretired no_such_cell\n' > "$work/bad.txt"
echo "$label: a list with two faulty lines"
cat "$work/bad.txt"
status=0
floorplan_check "$database" "$work/bad.txt" "$work/bad.log" || status=$?
if [ "$status" -ne 0 ] && expect FAIL spare_changes "$work/bad.log" \
    && grep -qx "check_floorplan:   line 3 not understood: use spare_00_inv_1" "$work/bad.log" \
    && grep -qx "check_floorplan:   line 4 names no instance: no_such_cell" "$work/bad.log"; then
    echo "$label: spare_changes fails on both lines, as it should"
    echo "$label: PASS"
else
    give_up "spare_changes did not fail on both lines (status $status)"
fi
