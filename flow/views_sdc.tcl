# Raker-ICE stand-alone constraints for one mode

set mode_sdc $::env(VIEWS_MODE_SDC)
set out_sdc $::env(VIEWS_MODE_OUT)

# Load both corners
# The reference register of each port budget is the one nearest the mean
# clock arrival at every corner, as sign-off picks it with both corners.
define_corners ss ff
foreach liberty $::env(VIEWS_SS_LIBS) {
  read_liberty -corner ss $liberty
}
foreach liberty $::env(VIEWS_FF_LIBS) {
  read_liberty -corner ff $liberty
}
read_db $::env(VIEWS_ODB)
read_spef -corner ss $::env(VIEWS_SS_SPEF)
read_spef -corner ff $::env(VIEWS_FF_SPEF)

# Read the block constraints with the tree built
set ::clock_tree_built 1
read_sdc $mode_sdc

# Find the chosen reference registers
array set reference {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  set reference($clock) $pin
  puts "views: [file tail $mode_sdc]: $clock budgets refer to $pin"
}

# Rewrite the constraints
# The measuring procedures belong to the sign-off installation, so each call
# is replaced by the register that it chose on this layout, and the clocks are
# propagated explicitly. The driving cell is dropped because the top level
# drives the ports, and write_timing_model would add its delay to every arc.
set input [open $mode_sdc]
set lines [split [read $input] \n]
close $input
set output [open $out_sdc w]
puts $output "# Raker-ICE [file rootname [file tail $mode_sdc]] constraints, stand-alone"
puts $output "#"
puts $output "# Written by make views from the block's [file tail $mode_sdc] and the routed database"
puts $output "# [file tail $::env(VIEWS_ODB)]. Each port budget refers to the register nearest the mean"
puts $output "# clock arrival of this layout. The block was closed with BUFx4_ASAP7_75t_R driving"
puts $output "# every input, which is left to the top level here."
set dropped 0
set replaced 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
    if {![info exists reference($clock)]} {
      error "views: no reference register was chosen for $clock"
    }
    puts $output "set_propagated_clock \[get_clocks $clock\]"
    puts $output "${head}\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"
    incr replaced
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    error "views: cannot make this line stand alone: $line"
  }
  puts $output $line
}
close $output
puts "views: [file tail $out_sdc]: $replaced budgets fixed to their reference registers, $dropped lines dropped"

# Report the slack of the block constraints
report_worst_slack -max
report_worst_slack -min

puts "views: [file tail $out_sdc] done"
