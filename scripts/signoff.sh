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

# Rebuild every stage from nothing
if [ "$reuse" -eq 0 ]; then
    rm -rf build/flow build/kit build/views build/scan_flush build/xstate build/signoff_work "$out"
    echo "signoff: building the flow to its last stage"
    if ! make -f flow/Makefile final; then
        echo "signoff: the flow stopped before the final database; the checks run on what exists"
    fi
    echo "signoff: writing the hand-off views"
    bash scripts/views.sh || echo "signoff: the views are incomplete"
fi
mkdir -p "$out"
slow_libs="$(ls build/kit/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_2*.lib* 2>/dev/null | tr '\n' ' ')"
passed=()
failed=()
verdicts=()

# Run one own check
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

# Sign off one level: the command, then every own check
# $1 configuration name, $2 final database, $3 its work folder, $4 RTL folder,
# $5 synthesis statistics, $6 planned chain lengths, $7 detailed route report,
# $8 list of used spares and retired cells
level() {
    local name=$1 final=$2 work=$3 rtl=$4 synth_stat=$5 lengths=$6 route_drc=$7 changes=$8
    echo "signoff: running every check of the sign-off command on $name"
    signoff run "signoff/$name.toml" "${record[@]}" --out "$out/$name" 2>&1 | tee "$out/$name.log"
    verdicts+=("$name: $(tail -n 1 "$out/$name.log")")

    own "$name.scan_flush" env SCAN_BUILD="$work/scan_flush" SCAN_LENGTHS="$lengths" SCAN_SPARE_CHANGES="$changes" bash scripts/scan_flush.sh "$final"
    own "$name.xstate" env XSTATE_BUILD="$work/xstate" XSTATE_RTL="$rtl" bash scripts/xstate_sim.sh "$final"
    own "$name.rule_counts" env RULE_ODB="$final" openroad -no_init -threads 4 -exit scripts/rule_counts.tcl
    own "$name.clock_skew" env SKEW_ODB="$final" SKEW_SPARE_CHANGES="$changes" openroad -no_init -threads 4 -exit scripts/clock_skew.tcl
    own "$name.physical_targets" env PHYSICAL_ODB="$final" PHYSICAL_SPARE_CHANGES="$changes" openroad -no_init -threads 4 -exit scripts/physical_targets.tcl
    own "$name.floorplan_targets" env CHECK_ODB="$final" CHECK_PIN_ORDER=flow/pin_order.cfg CHECK_SPARE_CHANGES="$changes" \
        CHECK_SYNTH_STAT="$synth_stat" CHECK_CONFIG=build/kit/asap7/config.mk \
        openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
    own "$name.review_routed" env REVIEW_ODB="$final" REVIEW_STAGE=routed \
        REVIEW_LIBS="$slow_libs build/kit/asap7/lib/NLDM/fakeram_256x64.lib" \
        REVIEW_SDC=flow/constraints/raker_ice_func.sdc REVIEW_SPEF="$out/$name/parasitics/SS.spef" \
        REVIEW_DRC="$route_drc" PLATFORM_DIR=build/kit/asap7 \
        openroad -no_init -threads 4 -exit scripts/review_runs.tcl
}

# Release 3.4
# 8,874 scan flops in eight chains, two of 1,110 and six of 1,109, and 80 spare
# flops outside them
level raker_ice build/flow/final.odb build/signoff_work/raker_ice rtl build/flow/reports/synth_stat.txt \
    "1110 1110 1109 1109 1109 1109 1109 1109" build/flow/reports/asap7/raker_ice/base/5_route_drc.rpt \
    flow/spare_changes.txt
own raker_ice.abstract python3 scripts/abstract_compare.py --reference signoff/release_1_3_abstract.txt \
    --lef build/views/raker_ice.lef --pins build/views/raker_ice_pins.rst
# The invalidation and lock cases pass on this RTL and fail on release 3.2's;
# the two lock cases of release 3.4 fail on release 3.3's
own raker_ice.new_tests bash scripts/bench_tests.sh raker_ice_cases_tb . build/signoff_work/raker_ice/new_tests \
    inval_after_ack inval_mixed_planes inval_during_transfer lock_core_reset lock_reset_before_words \
    lock_rmw_core_reset lock_read_core_reset
own raker_ice.new_tests_on_3_2 bash scripts/cases_on_release.sh 3.2 build/signoff_work/raker_ice/new_tests_on_3_2
own raker_ice.new_tests_on_3_3 bash scripts/cases_on_release.sh 3.3 build/signoff_work/raker_ice/new_tests_on_3_3

# Summarize
# The command's last line is "SIGNOFF PASS <block>: ..." when every check
# passes; run 032's summary compared the whole line with "SIGNOFF PASS" and
# said "not signed off" although every check had passed.
all_pass=1
for verdict in "${verdicts[@]}"; do
    echo "signoff: sign-off command, $verdict"
    [[ "${verdict#*: }" == "SIGNOFF PASS "* ]] || all_pass=0
done
echo "signoff: own checks passed: ${passed[*]:-none}"
echo "signoff: own checks failed: ${failed[*]:-none}"
if [ "$all_pass" -eq 1 ] && [ "${#verdicts[@]}" -eq 1 ] && [ "${#failed[@]}" -eq 0 ]; then
    echo "signoff: signed off"
    exit 0
fi
echo "signoff: not signed off"
exit 1
