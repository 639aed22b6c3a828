#!/bin/bash
# Project testbench runs
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP SOURCE_DIR OUT_DIR TEST..."
  exit 2
fi
top=$1
source_dir=$(realpath -m "$2")
out=$(realpath -m "$3")
shift 3
tests=("$@")
cd "$(dirname "$0")/.."

bench=${BENCH_FILE:-$source_dir/tb/$top.sv}
bench=$(realpath -m "$bench")
limit=${BENCH_TIMEOUT:-600}

fail() {
  echo "bench tests: $*"
  echo "bench tests: FAIL"
  exit 1
}

# Check the tools and sources
for tool in verilator yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rtl=$source_dir/rtl
modules=(raker_sync raker_reset_sync raker_clock_gate raker_sram raker_queue raker_cache raker_scheduler
         raker_ingress raker_params raker_lane raker_egress raker_regs raker_ice)
files=()
for module in "${modules[@]}"; do
  [ -f "$rtl/$module.v" ] || fail "no $rtl/$module.v"
  files+=("$rtl/$module.v")
done
[ -f "$bench" ] || fail "no testbench $bench"
memory=$source_dir/tb/raker_fakeram_model.v
[ -f "$memory" ] || memory=tb/raker_fakeram_model.v
[ -f "$memory" ] || fail "no SRAM model"
rm -rf "$out"
mkdir -p "$out"
echo "bench tests: $top, RTL from $rtl, testbench $bench"

# Build the kit cell models
# The flow's restricted kit links the stock Liberty, so the stock platform
# serves while no kit has been built in this checkout.
kit=${KIT_DIR:-build/kit/asap7}
if [ ! -d "$kit/lib/NLDM" ] && [ -n "${FLOW_HOME:-}" ]; then
  echo "bench tests: no kit at $kit, reading the stock platform"
  kit=$FLOW_HOME/platforms/asap7
fi
[ -d "$kit/lib/NLDM" ] || fail "no Liberty under $kit/lib/NLDM"
KIT_DIR=$kit bash scripts/sim_models.sh "$out/cells.v" || fail "no cell models"

# Compile
# The runs take milliseconds, so the C++ is built without optimization.
echo "bench tests: compiling with Verilator"
start=$SECONDS
timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-COMBDLY -Wno-LATCH -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module "$top" -Mdir "$out/obj" -o "$top" \
  "$bench" "${files[@]}" "$memory" "$out/cells.v" \
  > "$out/compile.log" 2>&1 \
  || { tail -n 30 "$out/compile.log"; fail "the testbench did not compile"; }
[ -x "$out/obj/$top" ] || fail "no simulator binary"
echo "bench tests: compiled in $((SECONDS - start)) s"

# Run every test and judge its log
# Verilator prints its own report after $finish, so the verdict is the last
# line that does not start with "- ".
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  timeout "$limit" "$out/obj/$top" +test="$test" +period_ns=0.833 > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    result="FAIL: timed out after $limit s"
  elif [ "$status" -ne 0 ]; then
    result="FAIL: exited with status $status"
  elif grep -q "BENCH FAIL" "$log"; then
    result="FAIL: $(grep -m 1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')"
  elif grep -qE '%Error|Assertion failed' "$log"; then
    result="FAIL: $(grep -m 1 -E '%Error|Assertion failed' "$log")"
  elif [ "$verdict" != "BENCH PASS" ]; then
    result="FAIL: no verdict"
  else
    result="PASS ($(grep -oE '[0-9]+ checks passed' "$log" | tail -n 1))"
  fi
  if [ "${result%%:*}" = "FAIL" ]; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
  printf 'bench tests: %-17s %s\n' "$test" "$result"
done

echo "bench_tests: $top: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
