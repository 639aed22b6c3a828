#!/bin/bash
# Record script of run 050, run by hand after the run; not part of the flow.
# Reads the run's build folder and release 3.0's (run 046) and writes the
# excerpts of the run record into runs/050. Every step that cannot run stops
# the script with a message.
#
#   CLONE=/path/to/clone BUILD=/path/to/its/build REFERENCE_BUILD=/path/to/run/046/build \
#     bash runs/050/record.sh
#
# Steps: release 3.0's sign-off figures and model reports kept in runs/046,
# where missing; run 046's record steps against them (runs/046/record.sh);
# the sink pair behind clock_skew_ns in every mode and corner of both runs,
# from the sign-off command's sink latencies; the spare set as built; wire
# length and placed cells of both runs.
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${BUILD:?BUILD names the build folder of the run}"
: "${CLONE:?CLONE names the clean clone whose build BUILD is}"
: "${REFERENCE_BUILD:?REFERENCE_BUILD names the build folder of run 046}"
out=runs/050
so=$BUILD/signoff/raker_ice
reference_so=$REFERENCE_BUILD/signoff/raker_ice
for path in "$reference_so/report.json" "$REFERENCE_BUILD/views/raker_ice_model_ss.rpt" \
            "$REFERENCE_BUILD/views/raker_ice_model_ff.rpt" "$BUILD/views/raker_ice_spares.csv" \
            "$BUILD/signoff/raker_ice.physical_targets.log" "$BUILD/signoff/raker_ice.floorplan_targets.log"; do
    [ -e "$path" ] || { echo "record: missing $path"; exit 1; }
done
mkdir -p "$out"

echo "record: release 3.0's figures and model reports"
if [ ! -f runs/046/figures.json ]; then
    python3 - "$reference_so/report.json" > runs/046/figures.json <<'PY'
import json, sys
print(json.dumps(json.load(open(sys.argv[1]))["figures"], indent=1, sort_keys=True))
PY
fi
for corner in ss ff; do
    [ -f runs/046/raker_ice_model_$corner.rpt ] || cp "$REFERENCE_BUILD/views/raker_ice_model_$corner.rpt" runs/046/
done

echo "record: the steps of run 046's record"
OUT=$out REFERENCE=runs/046 REFERENCE_RELEASE=3.0 RELEASE=3.1 RUN=050 bash runs/046/record.sh

echo "record: sink pairs behind clock_skew_ns"
python3 - "$reference_so" "$so" > "$out/skew_pairs.txt" <<'PY'
import pathlib, sys
for label, folder in (("run 046", sys.argv[1]), ("run 050", sys.argv[2])):
    tables = sorted(pathlib.Path(folder, "timing").glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"record: no sta.tsv under {folder}")
    print(f"{label}: spread of the sign-off command's sink latencies (ps)")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        sinks = {}
        for line in table.read_text().splitlines():
            words = line.split("\t")
            if words[0] == "sink":
                sinks.setdefault(words[1], []).append((float(words[3]) * 1000, words[2]))
        if not sinks:
            sys.exit(f"record: no sink lines in {table}")
        for clock, pins in sorted(sinks.items()):
            pins.sort()
            early, late = pins[0], pins[-1]
            latch = [pin for pin in pins if pin[1].startswith("scan_lockup_")]
            note = f", {latch[0][1]} {latch[0][0]:.1f}" if latch else ""
            print(f"  {mode:5} {corner} {clock:8} {len(pins):5} sinks  spread {late[0] - early[0]:5.1f}  "
                  f"latest {late[1]} {late[0]:.1f}  earliest {early[1]} {early[0]:.1f}{note}")
    print()
PY
cat "$out/skew_pairs.txt"

echo "record: the spare set as built"
{
    grep -E "^check_floorplan: (pass|FAIL)  (spare_|scan_chains|placed_utilization)" "$BUILD/signoff/raker_ice.floorplan_targets.log"
    grep -E "^physical_targets: ([0-9]+ logic instances|core_area|(pass|FAIL)  (spare_|loadless))" "$BUILD/signoff/raker_ice.physical_targets.log"
    echo "cells per type in build/views/raker_ice_spares.csv:"
    grep '^spare_' "$BUILD/views/raker_ice_spares.csv" | cut -d, -f2 | sort | uniq -c
} > "$out/spares.txt"
[ "$(grep -c '^check_floorplan: pass  spare_' "$out/spares.txt")" -ge 7 ] || { echo "record: spare lines missing"; exit 1; }
cat "$out/spares.txt"

echo "record: wire length and placed cells"
{
    for pair in "run 046:$REFERENCE_BUILD" "run 050:$BUILD"; do
        label=${pair%%:*}
        folder=${pair#*:}
        length=$(grep -E "^Total wire length = " "$folder/flow/logs/asap7/raker_ice/base/5_2_route.log" | tail -n 1)
        [ -n "$length" ] || { echo "record: no wire length for $label" >&2; exit 1; }
        echo "$label detailed route: $length"
    done
    grep -E "^physical_targets: [0-9]+ logic instances" "$BUILD/signoff/raker_ice.physical_targets.log" | sed 's/^/run 050 /'
} > "$out/wire_cells.txt"
cat "$out/wire_cells.txt"
echo "record: done"
