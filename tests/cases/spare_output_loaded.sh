#!/bin/bash
# Bad input for the spare checks: a spare output with a load
#
# Moves the input A of one design inverter or buffer onto the output of spare
# spare_03_inv_0 in a copy of the stitched database and runs
# scripts/check_floorplan.tcl on the copy. The case passes only when
# spare_outputs_open fails and names the spare's output, when the same copy
# passes spare_outputs_open with the spare listed as used, and when the
# unchanged database passes spare_outputs_open.
#
# Usage, from the repository root after make -f flow/Makefile scan:
#   bash tests/cases/spare_output_loaded.sh [DATABASE]
# CHECK_SYNTH_STAT and CHECK_CONFIG override the build's own files.
set -euo pipefail

label="output loaded"
work=build/cases/spare_output_loaded
source tests/cases/spare_common.sh

echo "$label: the unchanged database"
floorplan_check "$database" "$changes" "$work/unchanged.log" || true
expect pass spare_outputs_open "$work/unchanged.log" || give_up "the unchanged database does not pass spare_outputs_open"

echo "$label: loading spare_03_inv_0/Y"
edit_copy "$work/loaded.odb" '
set spare [$block findInst spare_03_inv_0]
if {$spare eq "NULL"} {
  error "no spare_03_inv_0"
}
# Clear the do-not-touch flag for the edit only, as a metal fix must
$spare setDoNotTouch 0
set output [$spare findITerm Y]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare_03_inv_0_y]
  $output connect $net
}
$spare setDoNotTouch 1
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    puts "output loaded: [$inst getName]/A moved onto [$net getName]"
    break
  }
}
'

echo "$label: the database with the load"
status=0
floorplan_check "$work/loaded.odb" "$changes" "$work/loaded.log" || status=$?
if [ "$status" -ne 0 ] && expect FAIL spare_outputs_open "$work/loaded.log" \
    && grep -q "^check_floorplan:   spare_03_inv_0/Y drives .* with 1 load$" "$work/loaded.log"; then
    echo "$label: spare_outputs_open fails on the loaded output, as it should"
else
    give_up "spare_outputs_open did not fail on the loaded output (status $status)"
fi

echo "$label: the same database with spare_03_inv_0 listed as used"
printf '# Used spares and retired cells\nused spare_03_inv_0\n' > "$work/used.txt"
floorplan_check "$work/loaded.odb" "$work/used.txt" "$work/used.log" || true
if expect pass spare_outputs_open "$work/used.log" && expect pass spare_changes "$work/used.log"; then
    echo "$label: a used spare is exempt, as it should be"
    echo "$label: PASS"
else
    give_up "the used spare is not exempt from spare_outputs_open"
fi
