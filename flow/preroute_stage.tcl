# Clock pre-route stage

read_db $::env(PREROUTE_IN)
source $::env(KIT_PADDING_TCL)

# Find the trunk nets of each clock
# The walk follows buffers, inverters and clock gates down from each clock
# pin. A net that drives no register, latch or SRAM clock pin lies above the
# last buffer level.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunks {}
foreach port {clk reg_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDFH|DFF|DLL)} $master] || [string match fakeram* $master]} {
        set drives_sink 1
      }
    }
    if {!$drives_sink} {
      lappend trunks $net
    }
  }
}
puts "drt: [llength $trunks] clock trunk nets"

# Lift the trunk guides to M6 and M7
# The global router routes the trunks with the signal layers, because held to
# M6 and M7 it detoured them badly (run 009). Each trunk keeps its global
# path, moved onto both trunk layers, and a stack of every layer in the
# gcells of its pins, so that the detailed router can reach the pins.
set trunk_layers [list [$tech findLayer M6] [$tech findLayer M7]]
set stack_names {M1 M2 M3 M4 M5 M6 M7}
set lifted 0
foreach net $trunks {
  set paths {}
  set pins {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$guide isConnectedToTerm]} {
      lappend pins $corners
    }
    if {[$guide getLayer] eq [$guide getViaLayer]} {
      lappend paths $corners
    }
    odb::dbGuide_destroy $guide
  }
  foreach corners [lsort -unique $paths] {
    set box [odb::new_Rect {*}$corners]
    foreach layer $trunk_layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
  foreach corners [lsort -unique $pins] {
    set box [odb::new_Rect {*}$corners]
    for {set index 0} {$index < [llength $stack_names]} {incr index} {
      set layer [$tech findLayer [lindex $stack_names $index]]
      set above [$tech findLayer [lindex $stack_names [expr {min($index + 1, [llength $stack_names] - 1)}]]]
      set guide [odb::dbGuide_create $net $layer $above $box 0]
      if {$index == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  incr lifted
}
puts "drt: guides of $lifted trunk nets moved to M6 and M7"

# Route the trunks ahead of the signals
# Each pin keeps a window of 0.33 um on M2 to M5, so that two windows of one
# net that touch still lie inside one pin's 1.0 um reach. This runs in a
# session of its own, because the detailed router keeps the obstructions of
# its first run in a session for every later run there.
source $::env(FLOW_SCRIPTS)/clock_preroute.tcl
clock_preroute $trunks [list -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5] 330
write_db $::env(PREROUTE_OUT)
