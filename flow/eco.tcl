# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(KIT_PADDING_TCL)
set block [ord::get_db_block]

# Read the constraints with the tree built
# scan_en stays free, as after the tree, so that shift paths keep their hold
# repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extract the routed parasitics in a session of their own
# extract_parasitics strips the router's patches from every wire it reads, so
# it must never run on the database that this stage writes back.
set spef $::env(RESULTS_DIR)/5_4_eco_route.spef
set extract_script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
file delete $spef
exec $::env(OPENROAD_EXE) -no_init -threads [ord::thread_count] -exit $extract_script >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco: extraction left no $spef"
}
proc read_routed_spef {spef} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
read_routed_spef $spef

# Report the timing before the ECO
proc report_eco {label} {
  puts "eco: timing $label, worst over both corners"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_eco before

# Note every net's pins, with each pin's cell master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
proc note_nets {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}
remove_fillers
set before_pins [note_nets $block]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair hold
# Setup is left to the clock tree and the route stage. On this routed
# database the resizer's setup moves crashed (signal 11 in UnbufferMove, and
# in the global router's callback on a resized cell) or stopped it (RSZ-0074
# with incremental global routes).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize only what repair added or resized
# The global router routes again the nets of every cell that moves once it
# has started, so each new or resized cell is set down again in its place.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    $inst setLocation {*}[$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the cells that repair changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved"

# Remove the wires of nets whose pins changed or moved
# Every other wire stays as routed, clock nets included, so that the clock
# arrivals that hold repair saw are the ones that the block keeps.
set rerouted 0
set clock_rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_rerouted
  }
}
puts "eco: wires of $rerouted nets removed, $clock_rerouted of them clock nets"

# Route the changed nets globally
# The trunk guides of the route stage stay with their nets, which keep their
# wires, so the detailed-route hook is not run again.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided nets to route have no global route"
}

# Route the changed nets in detail with the route stage's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
if {$rerouted > 0} {
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$route_args
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database before extraction, which would drop the patches
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb

# Report the timing after the ECO
# The timer sees extracted parasitics only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_routed_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_eco after
