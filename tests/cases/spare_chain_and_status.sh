#!/bin/bash
# Bad input for the spare checks: a chained spare flop, a loose status and a
# missing do-not-touch flag
#
# In a copy of the stitched database, connects the scan input SI of
# spare_09_flop_1 to the output of a design scan flop, sets spare_09_flop_0
# to PLACED and clears the do-not-touch flag of spare_09_inv_0, then runs
# scripts/check_floorplan.tcl on the copy. The case passes only when
# spare_not_chained, spare_fixed and spare_dont_touch fail and name those
# cells, and when the unchanged database passes all three.
#
# Usage, from the repository root after make -f flow/Makefile scan:
#   bash tests/cases/spare_chain_and_status.sh [DATABASE]
# CHECK_SYNTH_STAT and CHECK_CONFIG override the build's own files.
set -euo pipefail

label="chain and status"
work=build/cases/spare_chain_and_status
source tests/cases/spare_common.sh

echo "$label: the unchanged database"
floorplan_check "$database" "$changes" "$work/unchanged.log" || true
for name in spare_not_chained spare_fixed spare_dont_touch; do
    expect pass $name "$work/unchanged.log" || give_up "the unchanged database does not pass $name"
done

echo "$label: editing cluster spare_09"
edit_copy "$work/edited.odb" '
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set source $inst
    break
  }
}
set input [[$block findInst spare_09_flop_1] findITerm SI]
$input disconnect
$input connect [[$source findITerm QN] getNet]
[$block findInst spare_09_flop_0] setPlacementStatus PLACED
[$block findInst spare_09_inv_0] setDoNotTouch 0
puts "chain and status: spare_09_flop_1/SI on the output of [$source getName]"
puts "chain and status: spare_09_flop_0 PLACED, spare_09_inv_0 without do-not-touch"
'

echo "$label: the edited database"
status=0
floorplan_check "$work/edited.odb" "$changes" "$work/edited.log" || status=$?
if [ "$status" -ne 0 ] \
    && expect FAIL spare_not_chained "$work/edited.log" \
    && grep -q "^check_floorplan:   spare_09_flop_1/SI is fed from .*/QN$" "$work/edited.log" \
    && expect FAIL spare_fixed "$work/edited.log" \
    && grep -qx "check_floorplan:   spare_09_flop_0 is PLACED" "$work/edited.log" \
    && expect FAIL spare_dont_touch "$work/edited.log" \
    && grep -qx "check_floorplan:   spare_09_inv_0 is not don't-touch" "$work/edited.log"; then
    echo "$label: the three checks fail on cluster spare_09, as they should"
    echo "$label: PASS"
else
    give_up "the three checks did not all fail on cluster spare_09 (status $status)"
fi
