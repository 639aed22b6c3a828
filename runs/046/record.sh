#!/bin/bash
# Record script of run 046, run by hand after the run; not part of the flow.
# Reads the run's build folder (BUILD, the clean clone's build) and writes the
# excerpts of the run record into runs/046. Every step that cannot run stops
# the script with a message.
#
#   CLONE=/path/to/clone BUILD=/path/to/its/build [OUT=runs/046] bash runs/046/record.sh
#
# A later release's record compares with another run by REFERENCE (the
# folder with figures.json and the model reports, runs/039 by default),
# REFERENCE_RELEASE (2.0), RELEASE (3.0) and RUN (046).
#
# Steps: the sign-off command's worst paths of every mode and corner, the
# clock-skew and rule-count lines (scripts/report_excerpts.py); every hold
# path that the command's FF reports list; setup endpoints by class at SS with
# the command's SS parasitics (scripts/failing_classes.tcl, worst of every
# class and the failing ones); setup and hold into every macro input at SS and
# FF (runs/039/macro_pin_slack.tcl) and out of every macro
# (runs/046/macro_read_slack.tcl); rule counts on the preroute, route and
# ECO databases; the sign-off figures against release 2.0's; the timing
# models against release 2.0's (scripts/compare_model_reports.py).
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${BUILD:?BUILD names the build folder of the run}"
out=${OUT:-runs/046}
reference=${REFERENCE:-runs/039}
reference_release=${REFERENCE_RELEASE:-2.0}
release=${RELEASE:-3.0}
run=${RUN:-046}
mkdir -p "$out"
so=$BUILD/signoff/raker_ice
clone=${CLONE:?CLONE names the clean clone whose build BUILD is}
for path in "$so/report.json" "$so/parasitics/SS.spef" "$so/layout/final.odb" \
            "$BUILD/flow/preroute.odb" "$BUILD/flow/route.odb" "$BUILD/flow/eco.odb" \
            "$BUILD/views/raker_ice_model_ss.rpt" "$BUILD/views/raker_ice_model_ff.rpt" \
            "$reference/raker_ice_model_ss.rpt" "$reference/raker_ice_model_ff.rpt" "$reference/figures.json"; do
    [ -e "$path" ] || { echo "record: missing $path"; exit 1; }
done

echo "record: report excerpts"
python3 scripts/report_excerpts.py "$BUILD" "$out"

echo "record: hold paths of the FF reports"
python3 - "$so" > "$out/hold_paths_FF.txt" <<'EOF'
import pathlib, re, sys
so = pathlib.Path(sys.argv[1])
for mode in ("func", "shift"):
    report = so / "timing" / mode / "FF" / "hold.rpt"
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", report.read_text()) if b.startswith("Startpoint: ")]
    if not blocks:
        sys.exit(f"record: no path in {report}")
    print(f"Hold paths listed by the sign-off command, {mode} mode, FF ({report.name}), worst first")
    rows = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            sys.exit(f"record: a path of {report} does not parse")
        rows.append((float(slack.group(1)) * 1000, start.group(1), end.group(1)))
    for slack, start, end in sorted(rows):
        print(f"  {slack:+8.1f} ps  {start} -> {end}")
    print()
EOF
head -n 12 "$out/hold_paths_FF.txt"

# The class tables read the command's database and SS parasitics, and the
# clone's kit and constraints.
echo "record: setup by class at SS"
for limit in 10000 0; do
    (cd "$clone" && CLASSES_ODB="$so/layout/final.odb" CLASSES_PARASITICS=spef \
        CLASSES_SPEF="$so/parasitics/SS.spef" CLASSES_TREE=1 CLASSES_SLACK_MAX=$limit \
        CLASSES_OUT="$BUILD/classes_ss_$limit.txt" \
        openroad -no_init -threads 4 -exit "$OLDPWD/scripts/failing_classes.tcl") > "$BUILD/classes_ss_$limit.log" 2>&1
    grep -q "^failing_classes: PASS" "$BUILD/classes_ss_$limit.log" || { echo "record: failing_classes stopped"; tail -3 "$BUILD/classes_ss_$limit.log"; exit 1; }
done
cp "$BUILD/classes_ss_10000.txt" "$out/classes_ss_worst.txt"
cp "$BUILD/classes_ss_0.txt" "$out/classes_ss_failing.txt"

echo "record: macro inputs at SS and FF"
: > "$out/macro_pin_slack.txt"
for corner in SS FF; do
    SIGNOFF_TIMING_DIR="$so/timing/func/$corner" openroad -no_init -threads 4 -exit runs/039/macro_pin_slack.tcl \
        > "$BUILD/macro_pin_slack_$corner.log" 2>&1
    grep "^macro_pins $corner " "$BUILD/macro_pin_slack_$corner.log" >> "$out/macro_pin_slack.txt"
done
[ "$(grep -c '^macro_pins' "$out/macro_pin_slack.txt")" -eq 24 ] || { echo "record: macro pin lines missing"; exit 1; }

echo "record: macro read paths at SS and FF"
: > "$out/macro_read_slack.txt"
for corner in SS FF; do
    SIGNOFF_TIMING_DIR="$so/timing/func/$corner" openroad -no_init -threads 4 -exit runs/046/macro_read_slack.tcl \
        > "$BUILD/macro_read_slack_$corner.log" 2>&1
    grep "^macro_read $corner p" "$BUILD/macro_read_slack_$corner.log" >> "$out/macro_read_slack.txt"
done
[ "$(grep -c '^macro_read' "$out/macro_read_slack.txt")" -eq 24 ] || { echo "record: macro read lines missing"; exit 1; }

echo "record: rule counts at each stage"
: > "$out/rule_counts_stages.txt"
for stage in preroute route eco; do
    echo "== $stage" >> "$out/rule_counts_stages.txt"
    # The script's status is its verdict, which the count below reads.
    (cd "$clone" && RULE_ODB="$BUILD/flow/$stage.odb" openroad -no_init -threads 4 -exit scripts/rule_counts.tcl) \
        | grep -E "^(rule_counts|rule )" >> "$out/rule_counts_stages.txt" || true
done
# A stage that fails is recorded; one that gives no verdict stops the record.
[ "$(grep -cE '^rule_counts: (PASS|FAIL)$' "$out/rule_counts_stages.txt")" -eq 3 ] || { echo "record: a stage's rule counts gave no verdict"; exit 1; }
awk '/^== /{stage = $2} /^rule_counts: FAIL$/{print "record: rule counts fail at the " stage " stage"}' "$out/rule_counts_stages.txt"

echo "record: figures against release $reference_release"
python3 - "$reference/figures.json" "$so/report.json" "$reference_release" "$run" > "$out/figures.txt" <<'EOF'
import json, sys
old = json.load(open(sys.argv[1]))
new = json.load(open(sys.argv[2]))["figures"]
print(f"{'figure':<44} {'release ' + sys.argv[3]:>14} {'run ' + sys.argv[4]:>14}")
for key in sorted(set(old) | set(new)):
    a, b = old.get(key), new.get(key)
    if isinstance(a, dict) or isinstance(b, dict) or isinstance(a, list) or isinstance(b, list):
        continue
    show = lambda v: "-" if v is None else (f"{v:.4f}" if isinstance(v, float) else str(v))
    print(f"{key:<44} {show(a):>14} {show(b):>14}")
EOF
grep -E "^(power_mw|setup_slack_ns|hold_slack_ns|clock_skew_ns|period_clk_ns) " "$out/figures.txt"

echo "record: macro power and the SLVT share"
python3 - "$so/power/instances.tsv" > "$out/macros.txt" <<'EOF'
import csv, sys
rows = [r for r in csv.DictReader(open(sys.argv[1]), delimiter="\t") if r["cell"] == "fakeram_256x64"]
if len(rows) != 12:
    sys.exit(f"record: {len(rows)} macro rows in {sys.argv[1]}, not 12")
print("The twelve macros in the sign-off command's power/instances.tsv (uW); the")
print("power section's 2 mW a macro is not in this file")
for r in rows:
    print(f"{r['instance']:<48} internal {float(r['internal_w'])*1e6:8.2f} switching {float(r['switching_w'])*1e6:6.2f} leakage {float(r['leakage_w'])*1e6:8.2f}")
for key in ("internal_w", "switching_w", "leakage_w"):
    print(f"sum {key[:-2]}: {sum(float(r[key]) for r in rows)*1e3:.3f} mW")
EOF
grep -E "^physical_targets: (slvt_share:|[0-9]+ logic instances)" "$BUILD/signoff/raker_ice.physical_targets.log" > "$out/slvt.txt"
[ "$(wc -l < "$out/slvt.txt")" -eq 2 ] || { echo "record: SLVT lines missing"; exit 1; }

echo "record: timing models against release $reference_release"
for corner in ss ff; do
    python3 scripts/compare_model_reports.py "$reference/raker_ice_model_$corner.rpt" \
        "$BUILD/views/raker_ice_model_$corner.rpt" "$reference_release" "$release" > "$out/models_$corner.txt"
done
echo "record: done"
