#!/bin/bash
# Record of run 060
#   CLONE=/path/to/clone BUILD=/path/to/its/build bash runs/060/record.sh
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${BUILD:?BUILD names the build folder of the run}"
: "${CLONE:?CLONE names the clean clone whose build BUILD is}"
out=runs/060
so=$BUILD/signoff/raker_ice
for path in "$so/report.json" "$BUILD/signoff_run.log" "$BUILD/flow/final.odb" "$BUILD/flow/route.odb" \
            "$BUILD/flow/eco.odb" runs/056/figures.txt "$BUILD/flow/reports/stitch.log"; do
    [ -e "$path" ] || { echo "record: missing $path"; exit 1; }
done
mkdir -p "$out"

echo "record: verdict lines"
grep -E "^(signoff: |SIGNOFF |PASS  |FAIL  |OPEN  |N/A   )" "$BUILD/signoff_run.log" > "$out/signoff_lines.txt"
grep -q "^signoff: signed off$\|^signoff: not signed off$" "$out/signoff_lines.txt" || { echo "record: no summary line"; exit 1; }
cat "$out/signoff_lines.txt"

echo "record: figures beside release 3.3"
python3 - "$so/report.json" runs/056/figures.txt > "$out/figures.txt" <<'PY'
import json, sys
new = json.load(open(sys.argv[1]))["figures"]
old = {}
lines = open(sys.argv[2]).read().splitlines()
if not lines or not lines[0].startswith("figure"):
    sys.exit("record: runs/056/figures.txt has no header")
for line in lines[1:]:
    words = line.split()
    if len(words) != 3:
        sys.exit(f"record: unparsed line in runs/056/figures.txt: {line}")
    old[words[0]] = words[2]
print(f"{'figure':<44} {'run 056':>14} {'run 060':>14}")
for key in sorted(set(old) | set(new)):
    value = new.get(key, {}).get("value") if isinstance(new.get(key), dict) else new.get(key)
    if isinstance(value, (dict, list)):
        continue
    shown = "-" if value is None else (f"{value:.4f}" if isinstance(value, float) else str(value))
    print(f"{key:<44} {old.get(key, '-'):>14} {shown:>14}")
PY
grep -E "^(setup|hold|power_mw|clock_skew_ns|port_skew_ns|clock_slew_ps|ir_|synth_cells|wire_length)" "$out/figures.txt" || true

echo "record: slack, clocks, electrical and goals items"
python3 - "$so/report.json" > "$out/items.txt" <<'PY'
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
for name in ("slack", "clocks", "electrical", "goals", "power", "ir", "size", "gatesim", "mutants", "coverage"):
    check = checks.get(name)
    if check is None:
        sys.exit(f"record: no {name} check in the report")
    print(f"{name}: {check['status']}")
    for item in check.get("items", []):
        print(f"  {item['status']:5} {item['name']}: {item['text']}")
PY
grep -E "^  \S+ +(setup|hold)/" "$out/items.txt" | head -20

echo "record: own checks"
for name in scan_flush xstate rule_counts clock_skew physical_targets floorplan_targets review_routed abstract \
            new_tests new_tests_on_3_2 new_tests_on_3_3; do
    log=$BUILD/signoff/raker_ice.$name.log
    [ -f "$log" ] || { echo "record: missing $log"; exit 1; }
    echo "== $name"
    grep -E "(PASS|FAIL|pass |fail |passed|failed)" "$log" | tail -n 12
done > "$out/own_checks.txt"
cat "$out/own_checks.txt" | head -60

echo "record: rule counts at the route, ECO and final stages"
: > "$out/rule_counts_stages.txt"
for stage in route eco final; do
    echo "== $stage" >> "$out/rule_counts_stages.txt"
    (cd "$CLONE" && RULE_ODB="$BUILD/flow/$stage.odb" openroad -no_init -threads 4 -exit scripts/rule_counts.tcl) \
        | grep -E "^(rule_counts|rule )" >> "$out/rule_counts_stages.txt" || true
done
[ "$(grep -cE '^rule_counts: (PASS|FAIL)$' "$out/rule_counts_stages.txt")" -eq 3 ] || { echo "record: a stage's rule counts gave no verdict"; exit 1; }
cat "$out/rule_counts_stages.txt"

echo "record: ECO rounds, wire length, chains"
{
    grep -hE "^eco: |^eco_timing: " "$BUILD"/flow/reports/eco*.log | head -80 || true
    grep -E "^Total wire length = " "$BUILD/flow/logs/asap7/raker_ice/base/5_2_route.log" | tail -n 1
    grep -E "^scan: " "$BUILD/flow/reports/stitch.log"
} > "$out/flow.txt"
grep -q "Total wire length" "$out/flow.txt" || { echo "record: no wire length"; exit 1; }
cat "$out/flow.txt" | tail -20

echo "record: layout picture"
(cd "$CLONE" && make -s picture PICTURE_ODB="$BUILD/flow/final.odb") > "$BUILD/picture.log" 2>&1 \
    || { tail -5 "$BUILD/picture.log"; echo "record: no picture"; exit 1; }
cp "$CLONE/runs/layout.png" "$out/layout.png"
cp "$CLONE/runs/layout_small.png" "$out/layout_small.png"
echo "record: done"
