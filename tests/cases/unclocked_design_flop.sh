#!/bin/bash
# Bad input for the placed-database check: a design flop without a clock
#
# The check accepts the timer's unclocked-pin finding only when it names
# spare flop clock pins alone. This case disconnects the clock pin of one
# design flop in a copy of the placed database, so that the finding names 81
# pins, and runs scripts/check_placed.sh on the copy. The case passes only
# when the check fails there and passes on the unchanged database.
#
# Usage, from the repository root after make -f flow/Makefile place:
#   bash tests/cases/unclocked_design_flop.sh [DATABASE]
set -uo pipefail

label="unclocked design flop"
database=${1:-build/flow/place.odb}
work=build/cases/unclocked_design_flop
libs="$(ls build/kit/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_2*.lib* 2>/dev/null | tr '\n' ' ')"
libs="$libs build/kit/asap7/lib/NLDM/fakeram_256x64.lib"

give_up() {
    echo "$label: $1"
    echo "$label: FAIL"
    exit 1
}
[ -s "$database" ] || give_up "missing $database"
mkdir -p "$work"

# Run the check on one database
placed_check() {
    CHECK_ODB=$1 CHECK_SDC=flow/constraints/raker_ice_func.sdc CHECK_LIBS="$libs" \
        bash scripts/check_placed.sh > "$2" 2>&1
    local status=$?
    grep -E "^check_placed: [0-9]+ kinds" "$2"
    grep -q "^check_placed: done" "$2" || give_up "the check did not finish, see $2"
    return $status
}

echo "$label: the unchanged database"
placed_check "$database" "$work/unchanged.log" || give_up "the unchanged database fails the check"

echo "$label: disconnecting the clock of u_regs.param_wr_valid"
cat > "$work/edit.tcl" <<TCL
read_db {$database}
set block [ord::get_db_block]
set flop [\$block findInst {u_regs.param_wr_valid\$_SDFFE_PN0P_}]
if {\$flop eq "NULL"} {
  puts "$label: no flop u_regs.param_wr_valid"
  exit 1
}
[\$flop findITerm CLK] disconnect
write_db {$work/unclocked.odb}
TCL
openroad -no_init -threads 4 -exit "$work/edit.tcl" > "$work/edit.log" 2>&1 || { cat "$work/edit.log"; give_up "the edit did not run"; }

echo "$label: the database with one unclocked design flop"
if placed_check "$work/unclocked.odb" "$work/unclocked.log"; then
    give_up "the check passed with a design flop unclocked"
fi
grep -q "^  u_regs.param_wr_valid" "$work/unclocked.log" || give_up "the finding does not name the flop"
echo "$label: the check fails and names the flop, as it should"
echo "$label: PASS"
