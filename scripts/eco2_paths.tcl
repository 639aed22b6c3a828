# ECO 2 paths at one corner and mode
#
# Settings: PATHS_ODB, PATHS_SPEF (the sign-off command's SPEF of the
# corner), PATHS_CORNER (SS, TT or FF), PATHS_MODE (func or shift),
# PATHS_TABLE (the spare table), PATHS_OUT (table file). Run from the
# repository root, one corner a session. In func mode a row without a timed
# path stops the script.

proc give_up {message} {
  puts "eco2_paths: $message"
  puts "eco2_paths: FAIL"
  exit 1
}

set kit build/kit/asap7
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
if {$corner ni {SS TT FF}} {
  give_up "PATHS_CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  give_up "PATHS_MODE must be func or shift, not $mode"
}
set sdc_file flow/constraints/raker_ice_$mode.sdc

# Read the corner
set libs {}
foreach threshold {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$release
  }
}
lappend libs $kit/lib/NLDM/fakeram_256x64.lib
foreach path [list $::env(PATHS_ODB) $::env(PATHS_SPEF) $sdc_file {*}$libs] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
source $kit/liberty_suppressions.tcl
foreach liberty $libs {
  read_liberty $liberty
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Slack of the worst path to a pin, or through a pin to any endpoint
proc worst {direction delay pin} {
  set paths [find_timing_paths -path_delay $delay -$direction [get_pins $pin] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  return [list [get_property $path slack] $end]
}

# List the pins to time
# Endpoints: the flag flop's data and scan input, read hold bit 13, the
# scan input after the flag, and every data and scan input on the clock
# leaf that gained the flag flop. Through pins: the loads that the fix added
# to release 3.1's nets.
set block [ord::get_db_block]
set leaf [$block findNet clock_leaf_clk_17_net]
if {$leaf eq "NULL"} {
  give_up "no net clock_leaf_clk_17_net"
}
set rows {}
foreach pin {spare_29_flop_0/D spare_29_flop_0/SI} {
  lappend rows [list "new path" to $pin]
}
lappend rows [list "read hold bit 13" to {u_regs.read_hold_q\[13\]$_DFF_P_/D}]
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [[$iterm getInst] getName]
  foreach pin {D SI} {
    lappend rows [list "leaf sink" to "$inst/$pin"]
  }
}

# Add each data input that the spare table joins to a net of release 3.1
# The scan enable is constant in both modes, and the clock and scan inputs
# are timed with the leaf sinks above.
set channel [open $::env(PATHS_TABLE) r]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] inst_name cell cluster pin leaves joins
  if {[string match eco2_* $joins] || [string match spare_*_low $joins] || [string match spare_*_high $joins]} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {![$iterm isInputSignal] || $pin in {CLK SI SE}} {
    continue
  }
  lappend rows [list "added load" through "$inst_name/$pin"]
}
close $channel
lappend rows [list "credit select" through {u_egress.credit_above_zero}]

# Time each row
set channel [open $::env(PATHS_OUT) w]
puts $channel [format "%-17s %-7s %-45s %10s %10s  %s" group kind pin setup_ps hold_ps "worst setup endpoint"]
set missing 0
foreach row $rows {
  lassign $row group direction pin
  if {$direction eq "through" && ![string match */* $pin]} {
    set net_pins [get_pins -of_objects [get_nets $pin] -filter "direction == output"]
    set pin [get_full_name [lindex $net_pins 0]]
  }
  if {[get_pins -quiet $pin] eq ""} {
    puts "eco2_paths: no pin $pin"
    incr missing
    continue
  }
  set setup [worst $direction max $pin]
  set hold [worst $direction min $pin]
  if {$mode eq "func" && ($setup eq "" || $hold eq "")} {
    puts "eco2_paths: no timed path $direction $pin"
    incr missing
  }
  set setup_text [expr {$setup eq "" ? "unconstrained" : [format %.1f [lindex $setup 0]]}]
  set hold_text [expr {$hold eq "" ? "unconstrained" : [format %.1f [lindex $hold 0]]}]
  puts $channel [format "%-17s %-7s %-45s %10s %10s  %s" $group $direction $pin $setup_text $hold_text [lindex $setup 1]]
}
close $channel
if {$missing} {
  give_up "$missing pins not found or not timed"
}
puts "eco2_paths: $corner $mode: [llength $rows] rows in $::env(PATHS_OUT)"
