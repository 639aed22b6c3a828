#!/bin/bash
# GDS layer comparison on a moved cell
set -euo pipefail

gds=${1:-}
work=${GDS_CASE_BUILD:-/tmp/raker_ice_gds_layers_moved_cell}
python=${PYTHON_EXE:-python3}
allowed=M1,M2,M3,M4,M5,V1,V2,V3,V4
base_layers="well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT SRAMVT P_SUB"
script=$(cd "$(dirname "$0")/../.." && pwd)/scripts/compare_gds_layers.py

give_up() {
    echo "moved cell: $1"
    echo "moved cell: FAIL"
    exit 1
}

# Check the inputs and tools
[ -n "$gds" ] || give_up "usage: bash tests/cases/gds_layers_moved_cell.sh GDS"
[ -s "$gds" ] || give_up "missing $gds"
[ -s "$script" ] || give_up "missing $script"
"$python" -c "import klayout.db" 2>/dev/null || give_up "$python has no klayout module"
case "$(realpath -m "$work")/" in
    "$(realpath "$(dirname "$script")/..")"/*) give_up "build folder $work is inside the repository" ;;
esac
mkdir -p "$work"

# Write a copy with one standard cell moved by one site
echo "moved cell: writing $work/moved.gds"
"$python" - "$gds" "$work/moved.gds" <<'EOF' | tee "$work/moved_cell.txt"
import re
import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("raker_ice")
if top is None:
    sys.exit("moved cell: no cell raker_ice")
site = round(0.054 / layout.dbu)
for instance in top.each_inst():
    name = instance.cell.name
    if re.search(r"_ASAP7_75t_(R|L|SL)$", name) and not re.match(r"(FILLER|DECAP|TAPCELL)", name):
        break
else:
    sys.exit("moved cell: no standard-cell instance in raker_ice")
before = instance.dcplx_trans
instance.trans = db.Trans(db.Vector(site, 0)) * instance.trans
print(f"moved cell: {name} from {before} to {instance.dcplx_trans}")
layout.write(target)
EOF
[ -s "$work/moved.gds" ] || give_up "no copy written"

# Compare the original with itself
echo "moved cell: comparing $gds with itself"
set +e
"$python" "$script" "$gds" "$gds" --allowed "$allowed" --out "$work/self.txt" > "$work/self.log" 2>&1
status=$?
set -e
tail -n 6 "$work/self.log"
grep -qE '^M1 drawing +19/0 +[1-9]' "$work/self.log" || give_up "self comparison has no M1 row (status $status)"
if [ "$status" -ne 0 ] || ! grep -qx "layers that differ: none" "$work/self.log" \
    || ! grep -qx "compare_gds_layers: PASS" "$work/self.log"; then
    give_up "the original against itself does not pass with no differences (status $status)"
fi
echo "moved cell: the original against itself passes with no differences"

# Compare the moved copy with the original
echo "moved cell: comparing the moved copy with the original"
set +e
"$python" "$script" "$gds" "$work/moved.gds" --allowed "$allowed" --out "$work/moved.txt" > "$work/moved.log" 2>&1
status=$?
set -e
awk '/ [0-9]+\/[0-9]+ +[0-9]/ && ($(NF-3) != 0 || $NF != 0)' "$work/moved.log"
tail -n 6 "$work/moved.log"
outside=$(grep '^layers outside the allowed list that differ: ' "$work/moved.log" || true)
named=""
for layer in $base_layers; do
    if grep -qE "(: |, )$layer [a-z]+ \(" <<< "$outside"; then
        named="$named $layer"
    fi
done
if [ "$status" -eq 1 ] && grep -qx "compare_gds_layers: FAIL" "$work/moved.log" && [ -n "$named" ]; then
    echo "moved cell: the comparison fails on the moved cell and names base layers:$named"
    echo "moved cell: PASS"
else
    give_up "the comparison did not fail on the moved cell with base layers named (status $status)"
fi
