#!/bin/bash
# Simulation models of the kit cells
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
netlist=${2:-}
kit=${KIT_DIR:-build/kit/asap7}
work=$(mktemp -d "${out%.v}.XXXX")
trap 'rm -rf "$work"' EXIT

# Collect the slow-corner Liberty of every flavour
libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for lib in "$kit"/lib/NLDM/asap7sc7p5t_${group}_*VT_SS_nldm_2*.lib*; do
    [ -f "$lib" ] && libs+=("$lib")
  done
done
if [ ${#libs[@]} -ne 15 ]; then
  echo "models: expected 15 Liberty files under $kit/lib/NLDM, found ${#libs[@]}"
  exit 1
fi
echo "models: reading ${#libs[@]} Liberty files from $kit"

# Build cell modules from the Liberty functions
script=$work/models.ys
for lib in "${libs[@]}"; do
  echo "read_liberty -ignore_miss_func $lib" >> "$script"
done
echo "write_verilog -noattr $work/liberty.v" >> "$script"
yosys -q -l "$work/yosys.log" "$script" > /dev/null
cp "$work/liberty.v" "$out"

# Add the clock gates, which read_liberty leaves out
# Each is a latch open while CLK is low on ENA or SE, and GCLK = CLK & latch.
gates=$(grep -ho 'cell (ICG[A-Za-z0-9_]*)' "${libs[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u)
for gate in $gates; do
  cat >> "$out" <<MODEL
module $gate(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done

models=$(grep -c '^module ' "$out")
echo "models: $models cell modules, $(echo "$gates" | wc -w) of them clock gates"

# Check that every cell of the netlist has a model
# Taps, fillers and decaps have no signal pins and get empty modules.
if [ -n "$netlist" ]; then
  grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(' "$netlist" | awk '{print $1}' | sort -u \
    | grep -vxE 'module|input|output|inout|wire|assign|reg' > "$work/used" || true
  grep -oE '^module [A-Za-z0-9_]+' "$out" | awk '{print $2}' | sort -u > "$work/known"
  grep -oE '^module [A-Za-z0-9_]+' "$netlist" | awk '{print $2}' >> "$work/known"
  echo fakeram_256x64 >> "$work/known"
  sort -u -o "$work/known" "$work/known"
  missing=0
  for master in $(comm -23 "$work/used" "$work/known"); do
    if [[ $master =~ ^(TAPCELL|FILLER|DECAP) ]]; then
      echo "module $master(); endmodule" >> "$out"
    else
      echo "models: no model for $master"
      missing=1
    fi
  done
  if [ "$missing" -ne 0 ]; then
    exit 1
  fi
  echo "models: $(wc -l < "$work/used") cell types in $netlist, each has a model"
fi
