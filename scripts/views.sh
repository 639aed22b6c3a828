#!/bin/bash
# Raker-ICE hand-off views
set -uo pipefail
export LC_ALL=C
cd "$(dirname "$0")/.."
root=$(pwd)

odb=${VIEWS_ODB:-build/flow/final.odb}
gds=${VIEWS_GDS:-build/flow/results/asap7/raker_ice/base/6_final.gds}
out=${VIEWS_OUT:-build/views}
threads=${VIEWS_THREADS:-4}
kit=$root/build/kit/asap7
logs=$out/logs

fail() {
    echo "views: $*"
    echo "views: FAIL"
    exit 1
}

# Check the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
for input in "$odb" "$gds" "$rules" "$kit/setRC.tcl" flow/pin_order.cfg \
    flow/constraints/raker_ice_func.sdc flow/constraints/raker_ice_shift.sdc; do
    [ -s "$input" ] || fail "missing input $input"
done
command -v openroad > /dev/null || fail "openroad is not on the PATH"
odb=$(realpath "$odb")
gds=$(realpath "$gds")
echo "views: database $odb"
echo "views: layout $gds"

# Collect the Liberty of each corner
# The fast files are named like the slow ones, as in the flow's corner lists.
# The kit also holds a newer SIMPLE RVT FF file, which the flow does not use.
slow_libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$kit"/lib/NLDM/asap7sc7p5t_${group}_*VT_SS_nldm_2*.lib*)
    [ "${#found[@]}" -eq 3 ] && [ -f "${found[0]}" ] || fail "expected 3 SS files of group $group, found ${found[*]}"
    slow_libs+=("${found[@]}")
done
fast_libs=()
for liberty in "${slow_libs[@]}"; do
    fast=${liberty/_SS_/_FF_}
    [ -f "$fast" ] || fail "missing fast Liberty $fast"
    fast_libs+=("$fast")
done
sram=$kit/lib/NLDM/fakeram_256x64.lib
[ -f "$sram" ] || fail "missing SRAM Liberty $sram"
slow_libs+=("$sram")
fast_libs+=("$sram")

# Clear the previous views
views=(raker_ice.gds raker_ice.v raker_ice_pwr.v raker_ice.def raker_ice.lef
    raker_ice_slow.spef raker_ice_fast.spef raker_ice_slow.lib raker_ice_fast.lib
    raker_ice_func.sdc raker_ice_shift.sdc raker_ice_pin_order.cfg)
mkdir -p "$out" "$logs"
out=$(realpath "$out")
logs=$out/logs
for view in "${views[@]}" manifest.txt; do
    rm -f "$out/$view"
done

# Drop the driving cell from the model constraints
# write_timing_model would add the clock port's driving cell to every arc.
model_sdc=$logs/raker_ice_func_model.sdc
grep -v '^set_driving_cell' flow/constraints/raker_ice_func.sdc > "$model_sdc"
removed=$(( $(wc -l < flow/constraints/raker_ice_func.sdc) - $(wc -l < "$model_sdc") ))
[ "$removed" -eq 1 ] || fail "expected one set_driving_cell line in raker_ice_func.sdc, removed $removed"

# Run one openroad session in the log folder
session() {
    local name=$1 script=$2
    local start=$SECONDS
    echo "views: $name"
    (cd "$logs" && openroad -no_init -threads "$threads" -exit "$root/$script") > "$logs/$name.log" 2>&1
    local status=$?
    grep '^views:' "$logs/$name.log" | sed 's/^/  /'
    if [ "$status" -ne 0 ] || ! grep -q "^views: .* done$" "$logs/$name.log"; then
        grep -E '^(Error|\[ERROR)' "$logs/$name.log" | head -n 5 | sed 's/^/  /'
        fail "$name failed (status $status), see $logs/$name.log"
    fi
    echo "views: $name done ($((SECONDS - start)) s)"
}

export VIEWS_ODB=$odb VIEWS_DIR=$out VIEWS_RULES=$rules VIEWS_RC_TCL=$kit/setRC.tcl VIEWS_SDC=$model_sdc

# Write netlists, DEF and abstract
session physical flow/views.tcl

# Extract and model each corner
for corner in slow fast; do
    if [ "$corner" = slow ]; then
        libs=("${slow_libs[@]}")
    else
        libs=("${fast_libs[@]}")
    fi
    export VIEWS_CORNER=$corner VIEWS_LIBS="${libs[*]}"
    export VIEWS_SPEF=$out/raker_ice_$corner.spef VIEWS_LIB=$out/raker_ice_$corner.lib
    session "${corner}_spef" flow/views_spef.tcl
    session "${corner}_model" flow/views_model.tcl
done

# Copy layout, constraints and pin order
echo "views: copying layout, constraints and pin order"
cp "$gds" "$out/raker_ice.gds"
cp flow/constraints/raker_ice_func.sdc flow/constraints/raker_ice_shift.sdc "$out/"
cp flow/pin_order.cfg "$out/raker_ice_pin_order.cfg"

failures=0
check() {
    if [ "$1" -eq 0 ]; then
        echo "views: pass  $2"
    else
        echo "views: FAIL  $2"
        failures=$((failures + 1))
    fi
}

# Check every view is present
for view in "${views[@]}"; do
    [ -s "$out/$view" ]
    check $? "$view present, $(stat -c %s "$out/$view" 2>/dev/null || echo 0) bytes"
done

# List the signal ports of each view
ports=$logs/ports
awk '/^module raker_ice /{top=1} top && /^endmodule/{exit}
    top && /^ *(input|output|inout) / {
        sub(/;.*/, ""); sub(/^ *(input|output|inout) +/, "")
        width = ""
        if (match($0, /^\[[0-9]+:[0-9]+\] */)) {
            width = substr($0, RSTART, RLENGTH); $0 = substr($0, RLENGTH + 1)
            gsub(/[\[\] ]/, "", width); split(width, range, ":")
        }
        n = split($0, names, / *, */)
        for (i = 1; i <= n; i++) {
            if (width == "") { print names[i]; continue }
            low = range[1] < range[2] ? range[1] : range[2]
            high = range[1] < range[2] ? range[2] : range[1]
            for (bit = low; bit <= high; bit++) print names[i] "[" bit "]"
        }
    }' "$out/raker_ice.v" | sort > "$ports.netlist"
awk '/^MACRO raker_ice$/{top=1} top && /^  PIN /{pin=$2} top && /^    USE /{if ($2 !~ /POWER|GROUND/) print pin}
    /^END raker_ice$/{top=0}' "$out/raker_ice.lef" | sort > "$ports.lef"
for corner in slow fast; do
    grep -oE '^ *pin\("[^"]+"\)' "$out/raker_ice_$corner.lib" | sed -E 's/^ *pin\("(.*)"\)/\1/' |
        grep -vxE 'VDD|VSS' | sort > "$ports.$corner.lib"
    awk '/^\*NAME_MAP/{section="map"; next} /^\*PORTS/{section="ports"; next}
        section == "map" && /^\*[0-9]+ / {name[$1] = $2; next}
        section == "ports" && /^\*[0-9]+ / {print ($1 in name) ? name[$1] : $1; next}
        section == "ports" && /^\*/ {exit}
        section == "ports" && NF {print $1}' "$out/raker_ice_$corner.spef" |
        sed 's/\\//g' | sort > "$ports.$corner.spef"
done
total=$(wc -l < "$ports.netlist")
[ "$total" -gt 0 ]
check $? "netlist has $total signal ports"

# Compare the ports
for view in lef slow.lib fast.lib slow.spef fast.spef; do
    missing=$(comm -23 "$ports.netlist" "$ports.$view" | wc -l)
    extra=$(comm -13 "$ports.netlist" "$ports.$view" | wc -l)
    [ "$missing" -eq 0 ] && [ "$extra" -eq 0 ]
    check $? "$view has $(wc -l < "$ports.$view") signal ports, $missing missing, $extra extra"
done
for supply in VDD VSS; do
    grep -q "^  PIN $supply$" "$out/raker_ice.lef"
    check $? "LEF has supply pin $supply"
done

# Check the models and parasitics have content
for corner in slow fast; do
    arcs=$(grep -c 'timing() *{' "$out/raker_ice_$corner.lib")
    [ "$arcs" -gt 0 ]
    check $? "raker_ice_$corner.lib has $arcs timing groups"
    nets=$(grep -c '^\*D_NET' "$out/raker_ice_$corner.spef")
    needed=$(sed -nE "s/^views: $corner: [0-9]+ of ([0-9]+) signal nets.*/\1/p" "$logs/${corner}_spef.log")
    [ -n "$needed" ] && [ "$nets" -gt 0 ] && [ "$nets" -ge "$needed" ]
    check $? "raker_ice_$corner.spef has $nets nets for ${needed:-an unknown number of} signal nets"
done

# Check the layout holds the top cell
python3 - "$out/raker_ice.gds" <<'EOF'
import mmap, sys
with open(sys.argv[1], "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
    sys.exit(0 if data.find(b"\x00\x0e\x06\x06raker_ice\x00") >= 0 else 1)
EOF
check $? "raker_ice.gds defines raker_ice"
grep -q '^DESIGN raker_ice ;' "$out/raker_ice.def"
check $? "raker_ice.def is of raker_ice"

# Note estimated parasitics
parasitics=extracted
if grep -q 'parasitics estimated from placement' "$logs"/*_spef.log; then
    parasitics="estimated from placement, not for hand-off"
    echo "views: WARNING parasitics and timing models are placement estimates"
fi

if [ "$failures" -ne 0 ]; then
    echo "views: $failures checks failed, no manifest written"
    echo "views: FAIL"
    exit 1
fi

# Write the manifest
{
    echo "# Raker-ICE views"
    echo "# database $odb"
    echo "# layout $gds"
    echo "# parasitics $parasitics"
    for view in "${views[@]}"; do
        printf '%-26s %12d  %s\n' "$view" "$(stat -c %s "$out/$view")" "$(sha256sum "$out/$view" | cut -d' ' -f1)"
    done
} > "$out/manifest.txt"
cat "$out/manifest.txt"

if [ "$parasitics" = extracted ]; then
    echo "views: PASS"
else
    echo "views: PASS with estimated parasitics, not for hand-off"
fi
