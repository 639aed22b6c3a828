# Timing repair after the clock tree

source $::env(KIT_PADDING_TCL)

# Find the ungated leaf nets of the core clock tree
# A leaf net drives register clock pins. The walk follows buffers and
# inverters down from the clk port and stops at clock gates, so that every
# net it finds carries the free-running clock.
set block [ord::get_db_block]
set leaf_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      set is_leaf 1
    }
  }
  if {$is_leaf} {
    lappend leaf_nets $net
  }
}
if {[llength $leaf_nets] == 0} {
  error "cts: the clk tree has no ungated leaf net"
}
puts "cts: [llength $leaf_nets] ungated leaf nets on the clk tree"

# Hang each SRAM clock pin on the nearest leaf net
# The nearest leaf driver gives the macro the registers' insertion delay
# and adds one pin to a net that is already short.
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set box [$driver getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "cts: %s clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival, which the SDC can only take
# once the tree exists. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)

# Free the scan enable in the flow
# The functional SDC holds scan_en at 0. Freed here, the shift paths from
# each flop to the next one's scan input get the same hold repair as every
# other path on the tree. Sign-off holds it in each mode.
log_cmd unset_case_analysis [get_ports scan_en]
log_cmd estimate_parasitics -placement

# Balance the clock sinks
source [file join [file dirname [info script]] clock_balance.tcl]

# Buffer the scan enable
# Held constant until now, scan_en still drives every scan flop and clock
# gate from one pin.
repair_design_helper

# Repair setup and hold, then legalize
repair_timing_helper
log_cmd detailed_placement
log_cmd check_placement -verbose
log_cmd estimate_parasitics -placement

# Connect the supplies of repair buffers
log_cmd global_connect
