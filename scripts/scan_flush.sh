#!/bin/bash
# Scan chain flush
set -uo pipefail

# Take a database or a netlist, the final database unless given
input=${SCAN_INPUT:-build/flow/final.odb}
if [ $# -gt 0 ]; then
  input=$(realpath -m "$1")
fi
cd "$(dirname "$0")/.."

build=${SCAN_BUILD:-build/scan_flush}
threads=${SCAN_THREADS:-4}
limit=${SCAN_TIMEOUT:-600}
start=$SECONDS

fail() {
  echo "scan flush: $*"
  echo "scan flush: FAIL"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$input" ] || fail "no input $input"
rm -rf "$build"
mkdir -p "$build"

# Write the netlist
case "$input" in
  *.odb)
    netlist=$build/netlist.v
    echo "scan flush: writing the netlist of $input"
    NETLIST_ODB=$input NETLIST_OUT=$netlist \
      openroad -no_init -no_splash -threads "$threads" -exit scripts/write_netlist.tcl > "$build/netlist.log" 2>&1 \
      || { tail -n 20 "$build/netlist.log"; fail "openroad could not write the netlist"; }
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "input must be an .odb or a .v file: $input"
    ;;
esac
[ -s "$netlist" ] || fail "empty netlist $netlist"

# Check the scan ports
grep -qE '^ *input +\[7:0\] +scan_in *;' "$netlist" || fail "no 8-bit scan_in port in $netlist"
grep -qE '^ *output +\[7:0\] +scan_out *;' "$netlist" || fail "no 8-bit scan_out port in $netlist"

# Count the scan flops and the lockup latches
# Spare flops stay out of the chains until a metal-only fix joins one, which
# the spare list then names as used.
changes=${SCAN_SPARE_CHANGES:-flow/spare_changes.txt}
[ -f "$changes" ] || fail "no spare list $changes"
all_flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$netlist")
spare_flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ +spare_[0-9]+_flop' "$netlist")
used_flops=$(grep -cE '^used +spare_[0-9]+_flop_[0-9]+ *$' "$changes")
scan_flops=$((all_flops - spare_flops + used_flops))
latches=$(grep -cE '^ *DLL[A-Za-z0-9_]+ ' "$netlist")
plain=$(grep -cE '^ *DFFHQN[A-Za-z0-9_]+ ' "$netlist")
echo "scan flush: $scan_flops scan flops ($spare_flops spare flops, $used_flops of them used), $latches lockup latches, $plain plain flops in $netlist"
[ "$scan_flops" -gt 0 ] || fail "no scan flop in $netlist"

# Build the cell models
bash scripts/sim_models.sh "$build/cells.v" "$netlist" || fail "no cell models"

# Compile the testbench
# The run takes seconds, so the C++ is built without optimization to save
# minutes of compile time.
echo "scan flush: compiling with Verilator"
compile_start=$SECONDS
remaining=$((limit - (SECONDS - start)))
timeout "$remaining" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-COMBDLY -Wno-LATCH \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module raker_ice_scan_tb -Mdir "$build/obj" -o scan_tb \
  tb/raker_ice_scan_tb.sv "$netlist" "$build/cells.v" tb/raker_fakeram_model.v \
  > "$build/compile.log" 2>&1 \
  || { tail -n 30 "$build/compile.log"; fail "Verilator did not build the testbench in time"; }
echo "scan flush: compiled in $((SECONDS - compile_start)) s"

# Run the flush
run_start=$SECONDS
remaining=$((limit - (SECONDS - start)))
[ "$remaining" -gt 0 ] || fail "out of time before the run"
# Hold each chain to its planned length, where given
planned=()
if [ -n "${SCAN_LENGTHS:-}" ]; then
    read -r -a lengths <<< "$SCAN_LENGTHS"
    [ "${#lengths[@]}" -eq 8 ] || fail "SCAN_LENGTHS gives ${#lengths[@]} lengths, not 8"
    for chain in "${!lengths[@]}"; do
        [[ "${lengths[$chain]}" =~ ^[1-9][0-9]*$ ]] || fail "SCAN_LENGTHS has a bad length '${lengths[$chain]}'"
        planned+=("+length$chain=${lengths[$chain]}")
    done
    echo "scan flush: planned chain lengths $SCAN_LENGTHS"
fi
timeout "$remaining" "$build/obj/scan_tb" +scan_flops="$scan_flops" "${planned[@]}" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "scan flush: simulated in $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"
[ "$status" -eq 124 ] && fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -qx 'scan flush: PASS' "$build/run.log" || fail "the testbench did not pass"
[ "$(grep -c '^scan: .* pass$' "$build/run.log")" -eq 8 ] || fail "the table does not show eight passing chains"
echo "scan flush: PASS"
