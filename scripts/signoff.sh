#!/bin/bash
# Full sign-off from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

# With --reuse, judge the databases already built instead of rebuilding
# With --record, write the run's main figures to runs/signoff.csv
reuse=0
record=()
for argument in "$@"; do
    case "$argument" in
        --reuse) reuse=1 ;;
        --record) record=(--record) ;;
        *) echo "signoff: unknown option $argument"; exit 2 ;;
    esac
done

out=build/signoff
final=build/flow/final.odb

# Rebuild every stage from nothing
if [ "$reuse" -eq 0 ]; then
    rm -rf build/flow build/kit build/views build/scan_flush build/xstate "$out"
    echo "signoff: building the flow to its last stage"
    if ! make -f flow/Makefile final; then
        echo "signoff: the flow stopped before the final database; the checks run on what exists"
    fi
    echo "signoff: writing the hand-off views"
    bash scripts/views.sh || echo "signoff: the views are incomplete"
fi
mkdir -p "$out"

# Run the sign-off command
echo "signoff: running every check of the sign-off command"
signoff run signoff/raker_ice.toml "${record[@]}" --out "$out/raker_ice" 2>&1 | tee "$out/raker_ice.log"
verdict=$(tail -n 1 "$out/raker_ice.log")

# Run the project's own checks
slow_libs="$(ls build/kit/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_2*.lib* 2>/dev/null | tr '\n' ' ')"
passed=()
failed=()
own() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed+=("$name")
        echo "signoff: own check $name: PASS"
    else
        failed+=("$name")
        echo "signoff: own check $name: FAIL (see $out/$name.log)"
    fi
    tail -n 12 "$out/$name.log"
}

own scan_flush bash scripts/scan_flush.sh "$final"
own xstate bash scripts/xstate_sim.sh "$final"
own rule_counts env RULE_ODB="$final" openroad -no_init -threads 4 -exit scripts/rule_counts.tcl
own clock_skew env SKEW_ODB="$final" openroad -no_init -threads 4 -exit scripts/clock_skew.tcl
own physical_targets env PHYSICAL_ODB="$final" openroad -no_init -threads 4 -exit scripts/physical_targets.tcl
own floorplan_targets env CHECK_ODB="$final" CHECK_PIN_ORDER=flow/pin_order.cfg \
    CHECK_SYNTH_STAT=build/flow/reports/synth_stat.txt CHECK_CONFIG=build/kit/asap7/config.mk \
    openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
own review_routed env REVIEW_ODB="$final" REVIEW_STAGE=routed REVIEW_LIBS="$slow_libs build/kit/asap7/lib/NLDM/fakeram_256x64.lib" \
    REVIEW_SDC=flow/constraints/raker_ice_func.sdc REVIEW_SPEF="$out/raker_ice/parasitics/SS.spef" \
    REVIEW_DRC=build/flow/reports/asap7/raker_ice/base/5_route_drc.rpt PLATFORM_DIR=build/kit/asap7 \
    openroad -no_init -threads 4 -exit scripts/review_runs.tcl

# Summarize
echo "signoff: sign-off command: $verdict"
echo "signoff: own checks passed: ${passed[*]:-none}"
echo "signoff: own checks failed: ${failed[*]:-none}"
# The command's last line is "SIGNOFF PASS <block>: ..." when every check
# passes; run 032's summary compared the whole line with "SIGNOFF PASS" and
# said "not signed off" although every check had passed.
if [[ "$verdict" == "SIGNOFF PASS "* ]] && [ "${#failed[@]}" -eq 0 ]; then
    echo "signoff: signed off"
    exit 0
fi
echo "signoff: not signed off"
exit 1
