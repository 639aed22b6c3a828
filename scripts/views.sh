#!/bin/bash
# Raker-ICE hand-off views
set -uo pipefail
export LC_ALL=C
cd "$(dirname "$0")/.."
root=$(pwd)

odb=${VIEWS_ODB:-build/flow/final.odb}
gds=${VIEWS_GDS:-build/flow/results/asap7/raker_ice/base/6_final.gds}
out=${VIEWS_OUT:-build/views}
kit=${VIEWS_KIT:-build/kit/asap7}
threads=${VIEWS_THREADS:-4}
tolerance=${VIEWS_TOLERANCE:-2}
pessimism=${VIEWS_PESSIMISM:-20}
check_only=${VIEWS_CHECK_ONLY:-0}
load_ff=5
half=$(( threads > 1 ? threads / 2 : 1 ))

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
for tool in openroad sta klayout python3; do
    command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
odb=$(realpath "$odb")
gds=$(realpath "$gds")
kit=$(realpath "$kit")
echo "views: database $odb"
echo "views: layout $gds"

# Collect the Liberty of each corner
# The fast files are named like the slow ones, as in the flow's corner lists.
# The kit also holds a newer SIMPLE RVT FF file, which the flow does not use.
ss_libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$kit"/lib/NLDM/asap7sc7p5t_${group}_*VT_SS_nldm_2*.lib*)
    [ "${#found[@]}" -eq 3 ] && [ -f "${found[0]}" ] || fail "expected 3 SS files of group $group, found ${found[*]}"
    ss_libs+=("${found[@]}")
done
ff_libs=()
for liberty in "${ss_libs[@]}"; do
    fast=${liberty/_SS_/_FF_}
    [ -f "$fast" ] || fail "missing fast Liberty $fast"
    ff_libs+=("$fast")
done
sram=$kit/lib/NLDM/fakeram_256x64.lib
[ -f "$sram" ] || fail "missing SRAM Liberty $sram"
ss_libs+=("$sram")
ff_libs+=("$sram")
corners=(ss ff)

views=(raker_ice.gds raker_ice.v raker_ice_pwr.v raker_ice.def raker_ice.lef
    raker_ice_ss.spef raker_ice_ff.spef raker_ice_ss.lib raker_ice_ff.lib
    raker_ice_func.sdc raker_ice_shift.sdc raker_ice_pin_order.cfg raker_ice_pins.rst
    raker_ice_rules.rpt raker_ice_model_ss.rpt raker_ice_model_ff.rpt raker_ice_spares.csv)
mkdir -p "$out/logs"
out=$(realpath "$out")
logs=$out/logs

# Run one openroad or sta session in the log folder
run() {
    local name=$1 tool=$2 script=$3
    local start=$SECONDS
    echo "views: $name started"
    (cd "$logs" && $tool -no_init $( [ "$tool" = openroad ] && echo "-threads $half" ) -exit "$root/$script") > "$logs/$name.log" 2>&1
    local status=$?
    grep -E '^(views|check_views|port_timing|pin_table|rule)' "$logs/$name.log" | sed 's/^/  /'
    if [ "$status" -ne 0 ]; then
        grep -E '^(Error|\[ERROR)' "$logs/$name.log" | head -n 5 | sed 's/^/  /'
        echo "views: $name failed (status $status), see $logs/$name.log"
        return 1
    fi
    echo "views: $name done ($((SECONDS - start)) s)"
}

# Run two sessions side by side and fail if either fails
pair() {
    local first=$1 second=$2
    eval "$first" &
    local first_pid=$!
    eval "$second" &
    local second_pid=$!
    wait $first_pid
    local first_status=$?
    wait $second_pid
    local second_status=$?
    [ "$first_status" -eq 0 ] && [ "$second_status" -eq 0 ]
}

export VIEWS_ODB=$odb VIEWS_DIR=$out
export VIEWS_SPARE_CHANGES=$(realpath "${VIEWS_SPARE_CHANGES:-flow/spare_changes.txt}")

if [ "$check_only" != 1 ]; then
    for view in "${views[@]}" manifest.txt; do
        rm -f "$out/$view"
    done

    # Write netlists, DEF and abstract
    VIEWS_LEF=$out/raker_ice.lef pair "run physical openroad flow/views.tcl" \
        "run abstract openroad flow/views_abstract.tcl" || fail "physical views failed"

    # Extract each corner
    # The kit has one set of extraction rules, so both corners carry the same
    # parasitics and only the cell Liberty differs.
    export VIEWS_RULES=$rules VIEWS_RC_TCL=$kit/setRC.tcl
    pair "VIEWS_CORNER=ss VIEWS_LIBS='${ss_libs[*]}' VIEWS_SPEF=$out/raker_ice_ss.spef run ss_spef openroad flow/views_spef.tcl" \
        "VIEWS_CORNER=ff VIEWS_LIBS='${ff_libs[*]}' VIEWS_SPEF=$out/raker_ice_ff.spef run ff_spef openroad flow/views_spef.tcl" ||
        fail "extraction failed"

    # Make the constraints stand alone
    export VIEWS_SS_LIBS="${ss_libs[*]}" VIEWS_FF_LIBS="${ff_libs[*]}"
    export VIEWS_SS_SPEF=$out/raker_ice_ss.spef VIEWS_FF_SPEF=$out/raker_ice_ff.spef
    pair "VIEWS_MODE_SDC=$root/flow/constraints/raker_ice_func.sdc VIEWS_MODE_OUT=$out/raker_ice_func.sdc run func_sdc openroad flow/views_sdc.tcl" \
        "VIEWS_MODE_SDC=$root/flow/constraints/raker_ice_shift.sdc VIEWS_MODE_OUT=$out/raker_ice_shift.sdc run shift_sdc openroad flow/views_sdc.tcl" ||
        fail "constraints failed"

    # Model each corner in a session of its own
    export VIEWS_SDC=$out/raker_ice_func.sdc
    pair "VIEWS_CORNER=ss VIEWS_LIBS='${ss_libs[*]}' VIEWS_SPEF=$out/raker_ice_ss.spef VIEWS_LIB=$out/raker_ice_ss.lib run ss_model openroad flow/views_model.tcl" \
        "VIEWS_CORNER=ff VIEWS_LIBS='${ff_libs[*]}' VIEWS_SPEF=$out/raker_ice_ff.spef VIEWS_LIB=$out/raker_ice_ff.lib run ff_model openroad flow/views_model.tcl" ||
        fail "timing models failed"

    # Count the kit rules and tabulate the pins
    # The rule report ships whatever its counts are, and only a run that ends
    # without a verdict stops the views.
    RULE_ODB=$odb openroad -no_init -threads "$threads" -exit scripts/rule_counts.tcl > "$logs/rules.log" 2>&1
    verdict=$(grep -E '^rule_counts: (PASS|FAIL)$' "$logs/rules.log" | tail -n 1)
    grep -E '^rule ' "$logs/rules.log" | sed 's/^/  /'
    [ -n "$verdict" ] || fail "the rule script ended without a verdict, see $logs/rules.log"
    grep -E '^(rule|kit)' "$logs/rules.log" > "$out/raker_ice_rules.rpt"
    echo "views: rule counts ${verdict#rule_counts: }"
    PIN_ODB=$odb PIN_ORDER=flow/pin_order.cfg PIN_TABLE=$out/raker_ice_pins.rst \
        openroad -no_init -exit scripts/pin_table.tcl > "$logs/pins.log" 2>&1 ||
        { grep pin_table "$logs/pins.log"; fail "pin table failed"; }
    grep pin_table "$logs/pins.log" | sed 's/^/  /'

    # Copy layout and pin order
    echo "views: copying layout and pin order"
    cp "$gds" "$out/raker_ice.gds"
    cp flow/pin_order.cfg "$out/raker_ice_pin_order.cfg"
fi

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
    case $view in raker_ice_model_*.rpt) continue ;; esac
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
for corner in "${corners[@]}"; do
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
for view in lef ss.lib ff.lib ss.spef ff.spef; do
    missing=$(comm -23 "$ports.netlist" "$ports.$view" | wc -l)
    extra=$(comm -13 "$ports.netlist" "$ports.$view" | wc -l)
    [ "$missing" -eq 0 ] && [ "$extra" -eq 0 ]
    check $? "$view has $(wc -l < "$ports.$view") signal ports, $missing missing, $extra extra"
done

# Check the models and parasitics have content
for corner in "${corners[@]}"; do
    arcs=$(grep -c 'timing() *{' "$out/raker_ice_$corner.lib")
    [ "$arcs" -gt 0 ]
    check $? "raker_ice_$corner.lib has $arcs timing groups"
    grep -q 'port budgets (ps)' "$out/raker_ice_$corner.lib"
    check $? "raker_ice_$corner.lib states its port budgets"
    nets=$(grep -c '^\*D_NET' "$out/raker_ice_$corner.spef")
    needed=$(sed -nE "s/^views: $corner: [0-9]+ of ([0-9]+) signal nets.*/\1/p" "$logs/${corner}_spef.log" 2>/dev/null)
    [ -n "$needed" ] && [ "$nets" -gt 0 ] && [ "$nets" -ge "$needed" ]
    check $? "raker_ice_$corner.spef has $nets nets for ${needed:-an unknown number of} signal nets"
done
grep -q '^DESIGN raker_ice ;' "$out/raker_ice.def"
check $? "raker_ice.def is of raker_ice"

# Check the spare list against the netlist
listed=$(grep -c '^spare_' "$out/raker_ice_spares.csv")
clusters=$(grep '^spare_' "$out/raker_ice_spares.csv" | cut -d, -f3 | sort -u | wc -l)
in_netlist=$(grep -cE '^ *[A-Za-z0-9_]+ +spare_[0-9]+_[a-z0-9_]+ +\(' "$out/raker_ice_pwr.v")
used=$(grep -c '^spare_.*,yes$' "$out/raker_ice_spares.csv")
expected_used=$(grep -cE '^used +spare_' "$VIEWS_SPARE_CHANGES")
[ "$listed" -gt 0 ] && [ "$listed" -eq "$in_netlist" ] && [ "$used" -eq "$expected_used" ]
check $? "raker_ice_spares.csv lists $listed spare cells in $clusters clusters, $in_netlist in the netlist, $used used ($expected_used in the used list)"

# Load abstract and models in openroad
export CHECK_VIEWS=$out CHECK_ODB=$odb CHECK_MODELS="$out/raker_ice_ss.lib $out/raker_ice_ff.lib"
run abstract_check openroad scripts/check_abstract.tcl
check $? "abstract and models load and match the database"
fill=$(sed -nE 's/^check_views: fill cells ([0-9]+)$/\1/p' "$logs/abstract_check.log")

# Load the layout in klayout
read -r width height < <(awk '/^  SIZE /{print $2, $4}' "$out/raker_ice.lef")
echo "views: layout_check started"
klayout -b -r scripts/check_gds.py -rd gds="$out/raker_ice.gds" -rd top=raker_ice \
    -rd width="${width:-0}" -rd height="${height:-0}" -rd fill="${fill:--1}" > "$logs/layout_check.log" 2>&1
status=$?
grep '^check_views' "$logs/layout_check.log" | sed 's/^/  /'
[ "$status" -eq 0 ] && grep -q '^check_views: layout: PASS$' "$logs/layout_check.log"
check $? "layout loads and matches the database"

# Load each mode's constraints with the netlist and SS Liberty in sta
export CHECK_LIBS="${ss_libs[*]}" CHECK_NETLIST=$out/raker_ice.v CHECK_SPEF=$out/raker_ice_ss.spef
pair "CHECK_SDC=$out/raker_ice_func.sdc run func_sdc_check sta scripts/check_sdc.tcl" \
    "CHECK_SDC=$out/raker_ice_shift.sdc CHECK_UNCONSTRAINED=report run shift_sdc_check sta scripts/check_sdc.tcl"
check $? "both modes' constraints stand alone with the netlist"

# Wrap the model for the timer
awk '/^module raker_ice /{top=1; next}
    top && /^ *(input|output|inout) / {
        line = $0; sub(/;.*/, "", line); declaration[++count] = line
        name = line; sub(/^ *(input|output|inout) +(\[[0-9]+:[0-9]+\] +)?/, "", name); names[count] = name; next
    }
    top && count && !/^ *$/ {exit}
    END {
        if (!count) exit 1
        printf "module raker_ice_model_top ("
        for (i = 1; i <= count; i++) printf "%s%s", names[i], (i < count ? ", " : ");\n")
        for (i = 1; i <= count; i++) print declaration[i] ";"
        printf " raker_ice block ("
        for (i = 1; i <= count; i++) printf ".%s(%s)%s", names[i], names[i], (i < count ? ", " : ");\n")
        print "endmodule"
    }' "$out/raker_ice.v" > "$logs/raker_ice_model_top.v"
check $? "model wrapper written"

# Time the ports of the block and of each model
export PORT_SDC=$out/raker_ice_func.sdc PORT_ODB=$odb PORT_WRAPPER=$logs/raker_ice_model_top.v PORT_LOAD=$load_ff
for corner in "${corners[@]}"; do
    if [ "$corner" = ss ]; then
        libs="${ss_libs[*]}"
    else
        libs="${ff_libs[*]}"
    fi
    rm -f "$logs/block_$corner.tsv" "$logs/model_$corner.tsv"
    pair "PORT_SIDE=block PORT_LIBS='$libs' PORT_SPEF=$out/raker_ice_$corner.spef PORT_RESULT=$logs/block_$corner.tsv run ${corner}_block_ports openroad scripts/port_timing.tcl" \
        "PORT_SIDE=model PORT_LIBS=$out/raker_ice_$corner.lib PORT_RESULT=$logs/model_$corner.tsv run ${corner}_model_ports sta scripts/port_timing.tcl"
    status=$?
    if [ "$status" -eq 0 ]; then
        python3 scripts/compare_ports.py "$logs/block_$corner.tsv" "$logs/model_$corner.tsv" --corner "$corner" \
            --tolerance "$tolerance" --pessimism "$pessimism" --report "$out/raker_ice_model_$corner.rpt" | sed 's/^/  /'
        status=${PIPESTATUS[0]}
    fi
    check $status "raker_ice_$corner.lib within $tolerance ps of the block at its ports (raker_ice_model_$corner.rpt)"
done

# Note estimated parasitics
parasitics=extracted
if grep -q 'parasitics estimated from placement' "$logs"/*_spef.log 2>/dev/null; then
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
