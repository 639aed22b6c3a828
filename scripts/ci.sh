#!/bin/bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Accept an OPEN or PARTIAL verdict only with exit status 0
signoff_step() {
    local out=$1
    shift
    signoff run "${SIGNOFF_CONFIG:-signoff/raker_ice.toml}" "$@" --out "$out" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

step reference-model python3 model/raker_model.py --self-test
step probes make -s probes

# Start the function checks beside the flow
# The simulations use one thread each and the flow is pinned to eight, so the
# two fit the machine together. Their log is printed when they end.
signoff_step build/ci/function --only lock,design,bench,coverage,mutants >build/ci/function.out 2>&1 &
function_pid=$!
function_start=$SECONDS

# Project benches on the RTL, the invalidation and lock cases on release
# 3.2's RTL and the two lock cases of release 3.4 on release 3.3's, where
# each must fail
step store-full-tests bash scripts/bench_tests.sh raker_ice_store_full_tb . build/ci/store_full \
    set_hold clear_write set_clear_edge read_set_edge core_reset reg_reset reg_reset_write core_reset_write \
    one_edge burst_end workload
step case-tests bash scripts/bench_tests.sh raker_ice_cases_tb . build/ci/cases \
    inval_after_ack inval_mixed_planes inval_during_transfer lock_core_reset lock_reset_before_words \
    lock_rmw_core_reset lock_read_core_reset
step cases-on-3-2 bash scripts/cases_on_release.sh 3.2 build/ci/cases_on_3_2
step cases-on-3-3 bash scripts/cases_on_release.sh 3.3 build/ci/cases_on_3_3

step placement make -f flow/Makefile NUM_CORES=8 place
step placement-checks make -s check-placed
step early signoff_step build/ci/early --early build/flow/place.odb
step scan-stitch make -f flow/Makefile scan
step floorplan-targets make -s check-floorplan

# Collect the function checks
echo "=== function: signoff run --only lock,design,bench,coverage,mutants"
if wait "$function_pid"; then
    function_status=0
else
    function_status=1
fi
cat build/ci/function.out
if [ "$function_status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== function: pass ($((SECONDS - function_start)) s, beside the flow)"
else
    failed=$((failed + 1))
    failures+=("function")
    echo "=== function: FAIL ($((SECONDS - function_start)) s, beside the flow)"
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
