#!/bin/bash
# Bad input for the spare checks: spare inputs tied wrongly
#
# In a copy of the stitched database, moves input A of spare_05_nand2_0 onto
# the tie-high net of cluster spare_06 and disconnects input A of
# spare_05_inv_1, then runs scripts/check_floorplan.tcl on the copy. The case
# passes only when spare_inputs_tied fails and names both pins, and when the
# unchanged database passes spare_inputs_tied.
#
# Usage, from the repository root after make -f flow/Makefile scan:
#   bash tests/cases/spare_input_untied.sh [DATABASE]
# CHECK_SYNTH_STAT and CHECK_CONFIG override the build's own files.
set -euo pipefail

label="input untied"
work=build/cases/spare_input_untied
source tests/cases/spare_common.sh

echo "$label: the unchanged database"
floorplan_check "$database" "$changes" "$work/unchanged.log" || true
expect pass spare_inputs_tied "$work/unchanged.log" || give_up "the unchanged database does not pass spare_inputs_tied"

echo "$label: retying spare_05_nand2_0/A and opening spare_05_inv_1/A"
edit_copy "$work/untied.odb" '
# Clear the do-not-touch flag for the edit only
foreach name {spare_05_nand2_0 spare_05_inv_1} {
  [$block findInst $name] setDoNotTouch 0
}
set wrong [[$block findInst spare_05_nand2_0] findITerm A]
$wrong disconnect
$wrong connect [$block findNet spare_06_high]
[[$block findInst spare_05_inv_1] findITerm A] disconnect
foreach name {spare_05_nand2_0 spare_05_inv_1} {
  [$block findInst $name] setDoNotTouch 1
}
puts "input untied: spare_05_nand2_0/A on spare_06_high, spare_05_inv_1/A open"
'

echo "$label: the database with the faults"
status=0
floorplan_check "$work/untied.odb" "$changes" "$work/untied.log" || status=$?
if [ "$status" -ne 0 ] && expect FAIL spare_inputs_tied "$work/untied.log" \
    && grep -qx "check_floorplan:   spare_05_nand2_0/A on spare_06_high is driven by spare_06_tiehi/H, not spare_05_tiehi/H" "$work/untied.log" \
    && grep -qx "check_floorplan:   spare_05_inv_1/A is not connected" "$work/untied.log"; then
    echo "$label: spare_inputs_tied fails on both pins, as it should"
    echo "$label: PASS"
else
    give_up "spare_inputs_tied did not fail on both pins (status $status)"
fi
