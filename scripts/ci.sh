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

# Check the ECO 2 patch: the locked bench on the patched copy, and the new
# tests on the patch and on release 3.1's RTL
step eco2-source make -f flow/eco2.mk eco2-source
SIGNOFF_CONFIG=signoff/raker_ice_eco2.toml step eco2-bench signoff_step build/ci/eco2_bench --only lock,design,bench
step eco2-tests make -s eco2-tests
step eco2-tests-release make -s eco2-tests-release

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
