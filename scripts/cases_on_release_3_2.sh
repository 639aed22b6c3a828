#!/bin/bash
# Invalidation and lock cases on release 3.2
set -uo pipefail
cd "$(dirname "$0")/.."
out=$(realpath -m "${1:-build/cases_on_3_2}")
tests=(inval_after_ack inval_mixed_planes inval_during_transfer lock_core_reset lock_reset_before_words)

fail() {
  echo "cases on release 3.2: $*"
  echo "cases on release 3.2: FAIL"
  exit 1
}

command -v patch > /dev/null || fail "patch is not installed"
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/rtl"
patch -s -p1 -d "$out/src" < "${CASES_PATCH:-tests/cases/release_3_2_rtl.patch}" || fail "the patch does not apply to rtl/"
grep -q "inval_window" "$out/src/rtl/raker_cache.v" && fail "the patched RTL still has the invalidation window"

BENCH_FILE=tb/raker_ice_cases_tb.sv bash scripts/bench_tests.sh raker_ice_cases_tb "$out/src" "$out/run" "${tests[@]}" \
  > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ "$status" -eq 1 ] || fail "the bench script exited with $status, not 1"
grep -q "^bench_tests: raker_ice_cases_tb: 0 passed, 5 failed$" "$out/run.log" || fail "not every test failed"
for test in "${tests[@]}"; do
  grep -q "^BENCH FAIL .*match no allowed set and neighbor state" "$out/run/$test.log" \
    || fail "$test did not fail on its LLRs"
  echo "cases on release 3.2: $test fails on its LLRs, as expected"
done
echo "cases on release 3.2: PASS"
