#!/bin/bash
# Probe simulation of the RTL
set -uo pipefail
argument=
if [ $# -gt 0 ]; then
  argument=$(realpath -m "$1")
fi
cd "$(dirname "$0")/.."

rtl=${argument:-${PROBE_RTL:-rtl}}
build=${PROBE_BUILD:-build/probes}
limit=${PROBE_TIMEOUT:-600}
top=raker_ice_probe_tb

fail() {
  echo "probe sim: $*"
  echo "probe sim: FAIL"
  exit 1
}

for tool in iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
files=("$rtl"/*.v)
[ -f "${files[0]}" ] || fail "no RTL in $rtl"
[ -f tb/$top.sv ] || fail "no tb/$top.sv"
rm -rf "$build"
mkdir -p "$build"
echo "probe sim: RTL from $rtl, ${#files[@]} files"

# Pick the kit for the cell models
# The flow's restricted kit links the stock Liberty, so the stock platform
# serves while no kit has been built in this checkout.
kit=${KIT_DIR:-build/kit/asap7}
if [ ! -d "$kit/lib/NLDM" ] && [ -n "${FLOW_HOME:-}" ]; then
  echo "probe sim: no kit at $kit, reading the stock platform"
  kit=$FLOW_HOME/platforms/asap7
fi
[ -d "$kit/lib/NLDM" ] || fail "no Liberty under $kit/lib/NLDM"
KIT_DIR=$kit bash scripts/sim_models.sh "$build/cells.v" || fail "no cell models"

# Compile
start=$SECONDS
echo "probe sim: compiling"
timeout "$limit" iverilog -g2012 -o "$build/probe.vvp" -s "$top" \
  tb/$top.sv "${files[@]}" "$build/cells.v" tb/raker_fakeram_model.v \
  > "$build/compile.log" 2>&1 \
  || { tail -n 30 "$build/compile.log"; fail "the probe bench did not compile"; }

# Simulate
echo "probe sim: simulating"
timeout "$limit" vvp -n "$build/probe.vvp" 2>&1 | tee "$build/probe.log"
status=${PIPESTATUS[0]}
echo "probe sim: took $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "the run timed out after $limit s"
[ "$status" -eq 0 ] || fail "the run exited with status $status"

# Judge the log
grep -q "FAIL" "$build/probe.log" && fail "a probe failed"
for probe in "clock gates" "resets" "sram reads" "stimulus" "late lock" "retimed registers"; do
  grep -qx "probes: $probe PASS" "$build/probe.log" || fail "no verdict of the $probe probe"
done
grep -qx "probes: PASS" "$build/probe.log" || fail "no overall verdict"
echo "probe sim: PASS"
