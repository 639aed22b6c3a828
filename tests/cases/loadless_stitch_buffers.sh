#!/bin/bash
# Bad input for the loadless-cell check: release 3.0's stitched database
#
# In release 3.0 the scan stitch left 30 BUFx2 buffers that drive nothing
# (0 on the placed database, 30 on the stitched one). The case runs
# scripts/physical_targets.tcl on both and passes only when loadless_cells
# fails on the stitched database with the expected count, naming only BUFx2
# cells, and passes on the placed one. It is run by hand.
#
# Usage, from the repository root:
#   bash tests/cases/loadless_stitch_buffers.sh STITCHED_DATABASE PLACED_DATABASE [COUNT]
set -euo pipefail

label="loadless buffers"
work=build/cases/loadless_stitch_buffers
stitched=${1:-}
placed=${2:-}
count=${3:-30}

for file in "$stitched" "$placed"; do
    [ -n "$file" ] && [ -s "$file" ] || { echo "$label: missing database '$file'"; echo "$label: FAIL"; exit 1; }
done
mkdir -p "$work"

# Run the check and keep its loadless lines
physical_check() {
    local odb=$1 log=$2
    PHYSICAL_ODB=$odb openroad -no_init -threads 4 -exit scripts/physical_targets.tcl > "$log" 2>&1 || true
    sed -n '/^physical_targets: [a-zA-Z]*  loadless_cells: /,/^physical_targets: [A-Z]*$/p' "$log"
}

echo "$label: the placed database $placed"
physical_check "$placed" "$work/placed.log"
grep -q "^physical_targets: pass  loadless_cells: 0 cells" "$work/placed.log" \
    || { echo "$label: the placed database does not pass loadless_cells"; echo "$label: FAIL"; exit 1; }

echo "$label: the stitched database $stitched"
physical_check "$stitched" "$work/stitched.log"
listed=$(grep -c "^physical_targets:   .* (" "$work/stitched.log" || true)
others=$(grep "^physical_targets:   .* (" "$work/stitched.log" | grep -vc "(BUFx2_ASAP7_75t_.)$" || true)
if grep -q "^physical_targets: FAIL  loadless_cells: $count cells " "$work/stitched.log" \
    && grep -qx "physical_targets: FAIL" "$work/stitched.log" && [ "$listed" -gt 0 ] && [ "$others" -eq 0 ]; then
    echo "$label: loadless_cells fails on the $count buffers, as it should"
    echo "$label: PASS"
else
    echo "$label: loadless_cells did not report $count buffers ($listed listed, $others not BUFx2)"
    echo "$label: FAIL"
    exit 1
fi
