#!/bin/bash
# Timing at the 937 ps grade
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/grade_937.sh BUILD_DIR OUT_DIR"
    exit 2
fi
build=$(realpath -m "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/.."

fail() {
    echo "grade 937: $*"
    echo "grade 937: FAIL"
    exit 1
}

# Check the build
for file in flow/synth.v flow/final.odb flow/results/asap7/raker_ice/base/6_final.gds; do
    [ -f "$build/$file" ] || fail "$build/$file is missing"
done
mkdir -p "$out"

# Copy one SDC at 937 ps
# The line is matched on its whole form, and the copy must differ from the
# source in that line alone. A file that never names clk_period (the shift
# mode runs on the 10 ns tester clock) is copied as it is, but only when the
# caller allows it.
grade_sdc() {
    local source=$1 target=$2 optional=$3
    local pattern='^set clk_period [0-9.]+$'
    local count
    count=$(grep -cE "$pattern" "$source")
    if [ "$count" -eq 0 ] && [ "$optional" = optional ] && ! grep -q clk_period "$source"; then
        cp "$source" "$target"
        echo "grade 937: $source names no clk_period, copied unchanged"
        return
    fi
    [ "$count" -eq 1 ] || fail "$source holds $count lines 'set clk_period N', not exactly one"
    sed -E "s/$pattern/set clk_period 937/" "$source" > "$target"
    local changed
    changed=$(diff "$source" "$target" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "$target differs from $source in $changed lines"
    echo "grade 937: $source: $(grep -E "$pattern" "$source") -> $(grep -E "$pattern" "$target")"
}

func_sdc=${GRADE_FUNC_SDC:-flow/constraints/raker_ice_func.sdc}
shift_sdc=${GRADE_SHIFT_SDC:-flow/constraints/raker_ice_shift.sdc}
grade_sdc "$func_sdc" "$out/raker_ice_func.sdc" required
grade_sdc "$shift_sdc" "$out/raker_ice_shift.sdc" optional

# Write the configuration
# Move the period_clk_ns goal to 0.937, since 0.833 is release 3.1's own goal
# and not the grade's.
config=$out/raker_ice_937.toml
python3 - signoff/raker_ice.toml "$config" "$build" "$out" <<'EOF' || fail "cannot write $config"
import re
import sys
import tomllib

source, target, build, out = sys.argv[1:]
text = open(source).read()

def replace(pattern, new):
    global text
    text, count = re.subn(pattern, new, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{source}: {count} matches of {pattern!r}, not exactly one")

replace(r'^synth = "build/flow/synth\.v"$', f'synth = "{build}/flow/synth.v"')
replace(r'^odb = "build/flow/final\.odb"$', f'odb = "{build}/flow/final.odb"')
replace(r'^gds = "build/flow/results/asap7/raker_ice/base/6_final\.gds"$',
        f'gds = "{build}/flow/results/asap7/raker_ice/base/6_final.gds"')
replace(r'^sdc = \["flow/constraints/raker_ice_func\.sdc"\]$', f'sdc = ["{out}/raker_ice_func.sdc"]')
replace(r'^sdc = \["flow/constraints/raker_ice_shift\.sdc"\]$', f'sdc = ["{out}/raker_ice_shift.sdc"]')
replace(r'^(figure = "period_clk_ns"\nmax = )0\.833$', r'\g<1>0.937')
open(target, "w").write(text)

parsed = tomllib.loads(text)
goal = [g for g in parsed["goal"] if g["figure"] == "period_clk_ns"]
assert [g["max"] for g in goal] == [0.937], goal
assert [m["sdc"] for m in parsed["mode"]] == [[f"{out}/raker_ice_func.sdc"], [f"{out}/raker_ice_shift.sdc"]]
EOF
echo "grade 937: wrote $config"

# Validate it
signoff validate "$config" || fail "signoff validate rejects $config"

# Run the timing group
log=$out/signoff.log
echo "grade 937: signoff run $config --only timing -j 8 --out $out/signoff (log in $log)"
start=$SECONDS
signoff run "$config" --only timing -j 8 --out "$out/signoff" > "$log" 2>&1
status=$?
echo "grade 937: the command took $((SECONDS - start)) s and exited with $status"

# Print the summary
tail -n 30 "$log"
exit $status
