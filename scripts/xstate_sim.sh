#!/bin/bash
# Four-state reset simulation
set -uo pipefail
argument=
if [ $# -gt 0 ]; then
  argument=$(realpath -m "$1")
fi
cd "$(dirname "$0")/.."

build=${XSTATE_BUILD:-build/xstate}
rtl=${XSTATE_RTL:-rtl}
runs=${XSTATE_RUNS:-gate rtl}
threads=${XSTATE_THREADS:-4}
limit=${XSTATE_TIMEOUT:-600}

fail() {
  echo "xstate: $*"
  echo "xstate sim: FAIL"
  exit 1
}

for tool in iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$build"
mkdir -p "$build"

# Pick the gate input
# A database or a netlist can be given. Without one the final database is
# used, or the synthesized netlist while no final database exists.
input=${argument:-${XSTATE_INPUT:-}}
if [ -z "$input" ]; then
  input=build/flow/final.odb
  if [ ! -f "$input" ]; then
    echo "xstate: $input does not exist yet, so the gate run reads build/flow/synth.v"
    input=build/flow/synth.v
  fi
fi

# Build the cell models
bash scripts/sim_models.sh "$build/cells.v" || fail "no cell models"

# Simulate one design
# $1 run name, remaining arguments the design files
simulate() {
  local name=$1
  shift
  local start=$SECONDS
  echo "xstate: compiling the $name run"
  timeout "$limit" iverilog -g2012 -o "$build/$name.vvp" -s raker_ice_xstate_tb \
    tb/raker_ice_xstate_tb.sv "$@" "$build/cells.v" tb/raker_fakeram_model.v \
    > "$build/$name.compile.log" 2>&1 \
    || { tail -n 30 "$build/$name.compile.log"; echo "xstate: the $name run did not compile"; return 1; }
  echo "xstate: simulating the $name run"
  timeout "$limit" vvp -n "$build/$name.vvp" 2>&1 | sed "s/^xstate:/xstate: $name:/" | tee "$build/$name.log"
  local status=${PIPESTATUS[0]}
  echo "xstate: $name run took $((SECONDS - start)) s"
  [ "$status" -eq 124 ] && { echo "xstate: the $name run timed out"; return 1; }
  [ "$status" -eq 0 ] || { echo "xstate: the $name run exited with status $status"; return 1; }
  grep -qx "xstate: $name: PASS" "$build/$name.log" || { echo "xstate: the $name run failed"; return 1; }
}

results=()
failed=0
for run in $runs; do
  case "$run" in
    gate)
      [ -f "$input" ] || fail "no gate input $input"
      case "$input" in
        *.odb)
          netlist=$build/netlist.v
          echo "xstate: writing the netlist of $input"
          NETLIST_ODB=$input NETLIST_OUT=$netlist \
            openroad -no_init -no_splash -threads "$threads" -exit scripts/write_netlist.tcl > "$build/netlist.log" 2>&1 \
            || { tail -n 20 "$build/netlist.log"; fail "openroad could not write the netlist"; }
          ;;
        *.v)
          netlist=$input
          ;;
        *)
          fail "gate input must be an .odb or a .v file: $input"
          ;;
      esac
      bash scripts/sim_models.sh "$build/gate_cells.v" "$netlist" > "$build/gate_cells.log" 2>&1 \
        || { cat "$build/gate_cells.log"; fail "no model for a cell of $netlist"; }
      # Add the physical-only cells of the netlist
      grep -E '^module (TAPCELL|FILLER|DECAP)' "$build/gate_cells.v" >> "$build/cells.v"
      files=("$netlist")
      ;;
    rtl)
      files=("$rtl"/*.v)
      [ -f "${files[0]}" ] || fail "no RTL in $rtl"
      ;;
    *)
      fail "unknown run $run"
      ;;
  esac
  if simulate "$run" "${files[@]}"; then
    results+=("$run pass")
  else
    results+=("$run FAIL")
    failed=1
  fi
done

for result in "${results[@]}"; do
  echo "xstate: $result"
done
[ ${#results[@]} -gt 0 ] || fail "no run"
if [ "$failed" -ne 0 ]; then
  echo "xstate sim: FAIL"
  exit 1
fi
echo "xstate sim: PASS"
