#!/bin/bash
# Record script of the ECO 2 runs, run by hand after a run; not part of the
# flow. Reads the run's build folder and writes the excerpts of the run
# record into OUT. Every step that cannot run stops the script with a message.
#
#   CLONE=/path/to/clone BUILD=/path/to/its/build OUT=runs/054 bash runs/054/record.sh
#
# Steps: the spare table as built (connect log and the ECO level's spare
# view); the frozen figures and goals of the ECO level; the new paths and the
# nets that gained a load at SS, TT and FF in both modes
# (this repository's scripts/eco2_paths.tcl, run in the clone with the ECO
# level's parasitics); both levels'
# figures side by side; rule counts at each ECO stage; the route stage's
# attempts; the changed masks.
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${BUILD:?BUILD names the build folder of the run}"
: "${CLONE:?CLONE names the clean clone whose build BUILD is}"
: "${OUT:?OUT names the record folder}"
release=$BUILD/signoff/raker_ice
eco=$BUILD/signoff/raker_ice_eco2
for path in "$eco/report.json" "$eco/parasitics/SS.spef" "$eco/parasitics/TT.spef" "$eco/parasitics/FF.spef" \
            "$BUILD/eco2/final.odb" "$BUILD/eco2/route.odb" "$BUILD/eco2/connected.odb" \
            "$BUILD/eco2/flow/reports/eco2_connect.log" "$BUILD/eco2/views/raker_ice_spares.csv"; do
    [ -e "$path" ] || { echo "record: missing $path"; exit 1; }
done
mkdir -p "$OUT"

echo "record: the spare table as built"
{
    grep "^eco2_connect:" "$BUILD/eco2/flow/reports/eco2_connect.log"
    echo "used spares in the ECO level's spare view:"
    grep '^spare_.*,yes$' "$BUILD/eco2/views/raker_ice_spares.csv"
} > "$OUT/spares.txt"
[ "$(grep -c ',yes$' "$OUT/spares.txt")" -eq "$(grep -c '^used ' "$CLONE/eco/eco2_used_spares.txt")" ] \
    || { echo "record: used spares in the view differ from the list"; exit 1; }
cat "$OUT/spares.txt"

echo "record: route attempts"
grep -h "eco2_route:\|eco2_splice:\|eco2_drc: [0-9]\|eco2_drc: Corner\|flow: eco2-route" \
    "$BUILD"/eco2/flow/reports/eco2_route_*.log "$BUILD"/eco2/flow/reports/eco2_splice_*.log \
    "$BUILD"/eco2/flow/reports/eco2_drc_*.log > "$OUT/route_attempts.txt"
grep -q "eco2_drc: 0 markers on changed nets" "$OUT/route_attempts.txt" || { echo "record: no clean route attempt"; exit 1; }
cat "$OUT/route_attempts.txt"

echo "record: frozen figures and goals"
python3 - "$eco/report.json" > "$OUT/frozen.txt" <<'EOF'
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
for name in ("frozen", "goals"):
    check = checks[name]
    print(f"{name}: {check['status']}")
    for item in check["items"]:
        print(f"  {item['status']:5} {item['name']}: {item['text']}")
    for key, figure in sorted(check.get("figures", {}).items()):
        print(f"  figure {key} = {figure['value']}")
EOF
cat "$OUT/frozen.txt"

echo "record: new paths and added loads"
: > "$OUT/paths.txt"
for corner in SS TT FF; do
    for mode in func shift; do
        (cd "$CLONE" && PATHS_ODB="$BUILD/eco2/final.odb" PATHS_SPEF="$eco/parasitics/$corner.spef" \
            PATHS_CORNER=$corner PATHS_MODE=$mode PATHS_TABLE=eco/eco2_spares.csv PATHS_OUT="$BUILD/eco2/paths_${corner}_$mode.txt" \
            openroad -no_init -threads 4 -exit "$OLDPWD/scripts/eco2_paths.tcl") > "$BUILD/eco2/paths_${corner}_$mode.log" 2>&1
        grep -q "^eco2_paths: $corner $mode:" "$BUILD/eco2/paths_${corner}_$mode.log" \
            || { echo "record: eco2_paths stopped at $corner $mode"; tail -3 "$BUILD/eco2/paths_${corner}_$mode.log"; exit 1; }
        { echo "== $corner $mode"; cat "$BUILD/eco2/paths_${corner}_$mode.txt"; echo; } >> "$OUT/paths.txt"
    done
done
cat "$OUT/paths.txt"

echo "record: both levels' figures"
python3 - "$release/report.json" "$eco/report.json" > "$OUT/figures.txt" <<'EOF'
import json, sys
old = json.load(open(sys.argv[1]))["figures"]
new = json.load(open(sys.argv[2]))["figures"]
print(f"{'figure':<44} {'release 3.1':>14} {'release 3.2':>14}")
for key in sorted(set(old) | set(new)):
    a, b = old.get(key), new.get(key)
    if isinstance(a, (dict, list)) or isinstance(b, (dict, list)):
        continue
    show = lambda v: "-" if v is None else (f"{v:.4f}" if isinstance(v, float) else str(v))
    print(f"{key:<44} {show(a):>14} {show(b):>14}")
EOF
cat "$OUT/figures.txt"

echo "record: slack items of both levels"
python3 - "$release/report.json" "$eco/report.json" > "$OUT/slack.txt" <<'EOF'
import json, sys
levels = [json.load(open(path))["checks"]["slack"]["items"] for path in sys.argv[1:]]
names = [item["name"] for item in levels[0]]
for name in names:
    texts = [next((item["text"] for item in level if item["name"] == name), "-") for level in levels]
    print(f"{name}\n  release 3.1: {texts[0]}\n  release 3.2: {texts[1]}")
EOF
grep -A2 "^setup/\|^hold/" "$OUT/slack.txt" | head -40

echo "record: rule counts at each ECO stage"
: > "$OUT/rule_counts_stages.txt"
for stage in connected route final; do
    echo "== $stage" >> "$OUT/rule_counts_stages.txt"
    (cd "$CLONE" && RULE_ODB="$BUILD/eco2/$stage.odb" openroad -no_init -threads 4 -exit scripts/rule_counts.tcl) \
        | grep -E "^(rule_counts|rule )" >> "$OUT/rule_counts_stages.txt" || true
done
[ "$(grep -cE '^rule_counts: (PASS|FAIL)$' "$OUT/rule_counts_stages.txt")" -eq 3 ] || { echo "record: a stage's rule counts gave no verdict"; exit 1; }
cat "$OUT/rule_counts_stages.txt"

echo "record: changed masks"
masks=$BUILD/signoff/raker_ice_eco2.masks.txt
if [ -f "$masks" ]; then
    cp "$masks" "$OUT/masks.txt"
else
    (cd "$CLONE" && "$PYTHON_EXE" scripts/compare_gds_layers.py build/flow/results/asap7/raker_ice/base/6_final.gds \
        build/eco2/flow/results/asap7/raker_ice/base/6_final.gds --allowed M1,M2,M3,M4,M5,V1,V2,V3,V4 \
        --out "$OLDPWD/$OUT/masks.txt") | tail -n 5
fi
grep -E "^(M[0-9]|V[0-9]) drawing" "$OUT/masks.txt"
echo "record: done"
