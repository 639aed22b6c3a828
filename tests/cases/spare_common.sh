# Shared steps of the spare cases
# Sourced by tests/cases/spare_*.sh from the repository root, with the
# database to edit as the first argument of the case.

if [ -z "${label:-}" ] || [ -z "${work:-}" ]; then
    echo "spare cases: source this file from a case script"
    exit 1
fi
database=${1:-build/flow/scan.odb}
synth_stat=${CHECK_SYNTH_STAT:-build/flow/reports/synth_stat.txt}
config=${CHECK_CONFIG:-build/kit/asap7/config.mk}
changes=flow/spare_changes.txt

# Stop the case with a reason
give_up() {
    echo "$label: $1"
    echo "$label: FAIL"
    exit 1
}

for file in "$database" "$synth_stat" "$config" "$changes"; do
    [ -s "$file" ] || give_up "missing $file"
done
mkdir -p "$work"

# Write an edited copy of the database
# The edit is a Tcl fragment that sees the block as $block.
edit_copy() {
    local target=$1 fragment=$2
    {
        echo "read_db {$database}"
        echo "set block [ord::get_db_block]"
        echo "$fragment"
        echo "write_db {$target}"
    } > "$work/edit.tcl"
    openroad -no_init -threads 4 -exit "$work/edit.tcl" > "$work/edit.log" 2>&1 || { cat "$work/edit.log"; give_up "the edit did not run"; }
    grep "^$label:" "$work/edit.log" || true
    [ -s "$target" ] || give_up "no edited database $target"
}

# Run the floorplan check and keep its spare lines
floorplan_check() {
    local odb=$1 list=$2 log=$3
    CHECK_ODB=$odb CHECK_PIN_ORDER=flow/pin_order.cfg CHECK_SYNTH_STAT=$synth_stat CHECK_CONFIG=$config \
        CHECK_SPARE_CHANGES=$list openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    grep -E "^check_floorplan: (pass|FAIL)  spare_|^check_floorplan:   " "$log"
    grep -q "^check_floorplan: [0-9]* passed, [0-9]* failed" "$log" || give_up "the check did not finish, see $log"
    return $status
}

# Require one verdict line
expect() {
    local verdict=$1 name=$2 log=$3
    grep -q "^check_floorplan: $verdict  $name: " "$log"
}
