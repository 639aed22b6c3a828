#!/bin/bash
# Bad input for the spare checks: one cluster removed
#
# Destroys every cell and both tie nets of cluster spare_07 in a copy of the
# stitched database and runs scripts/check_floorplan.tcl on the copy. The case
# passes only when spare_clusters fails and names the missing cluster, and
# when the unchanged database passes spare_clusters.
#
# Usage, from the repository root after make -f flow/Makefile scan:
#   bash tests/cases/spare_cluster_removed.sh [DATABASE]
# CHECK_SYNTH_STAT and CHECK_CONFIG override the build's own files.
set -euo pipefail

label="cluster removed"
work=build/cases/spare_cluster_removed
source tests/cases/spare_common.sh

echo "$label: the unchanged database"
floorplan_check "$database" "$changes" "$work/unchanged.log" || true
expect pass spare_clusters "$work/unchanged.log" || give_up "the unchanged database does not pass spare_clusters"

echo "$label: removing spare_07"
edit_copy "$work/removed.odb" '
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_07_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach name {spare_07_low spare_07_high} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "cluster removed: $removed cells of spare_07 destroyed"
'

echo "$label: the database without spare_07"
status=0
floorplan_check "$work/removed.odb" "$changes" "$work/removed.log" || status=$?
if [ "$status" -ne 0 ] && expect FAIL spare_clusters "$work/removed.log" \
    && grep -qx "check_floorplan:   spare_07 is missing" "$work/removed.log"; then
    echo "$label: spare_clusters fails on the missing cluster, as it should"
    echo "$label: PASS"
else
    echo "$label: spare_clusters did not fail on the missing cluster (status $status)"
    echo "$label: FAIL"
    exit 1
fi
