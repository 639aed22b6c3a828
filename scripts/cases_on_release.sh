#!/bin/bash
# Invalidation and lock cases on an earlier release
# usage: cases_on_release.sh RELEASE [OUT_DIR], RELEASE 3.2 or 3.3. Each case
# named for the release must fail on its LLRs there.
set -uo pipefail
cd "$(dirname "$0")/.."
release=${1:-}
case "$release" in
  3.2)
    tests=(inval_after_ack inval_mixed_planes inval_during_transfer lock_core_reset lock_reset_before_words
           lock_rmw_core_reset lock_read_core_reset)
    marker_file=raker_cache.v
    marker=inval_window
    marker_there=0
    ;;
  3.3)
    tests=(lock_rmw_core_reset lock_read_core_reset)
    marker_file=raker_regs.v
    marker=kept_q
    marker_there=1
    ;;
  *)
    echo "usage: $0 3.2|3.3 [OUT_DIR]"
    exit 2
    ;;
esac
name=${release/./_}
out=$(realpath -m "${2:-build/cases_on_$name}")

fail() {
  echo "cases on release $release: $*"
  echo "cases on release $release: FAIL"
  exit 1
}

command -v patch > /dev/null || fail "patch is not installed"
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/rtl"
patch -s -p1 -d "$out/src" < "${CASES_PATCH:-tests/cases/release_${name}_rtl.patch}" \
  || fail "the patch does not apply to rtl/"
# The patched RTL must be the release's: 3.2 has no invalidation window, 3.3
# holds locked sets beside LOCK
if grep -q "$marker" "$out/src/rtl/$marker_file"; then found=1; else found=0; fi
[ "$found" -eq "$marker_there" ] || fail "the patched $marker_file is not release $release's ($marker)"

BENCH_FILE=tb/raker_ice_cases_tb.sv bash scripts/bench_tests.sh raker_ice_cases_tb "$out/src" "$out/run" "${tests[@]}" \
  > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ "$status" -eq 1 ] || fail "the bench script exited with $status, not 1"
grep -q "^bench_tests: raker_ice_cases_tb: 0 passed, ${#tests[@]} failed$" "$out/run.log" || fail "not every test failed"
for test in "${tests[@]}"; do
  grep -q "^BENCH FAIL .*match no allowed set and neighbor state" "$out/run/$test.log" \
    || fail "$test did not fail on its LLRs"
  echo "cases on release $release: $test fails on its LLRs, as expected"
done
echo "cases on release $release: PASS"
