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

# Extract the routed parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Report the timing before the ECO
proc report_eco {label} {
  puts "eco: timing $label, worst over both corners"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_eco before

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup, then hold
remove_fillers
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize only what repair added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells that repair changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved"

# Route the whole block again
# An incremental route of the touched nets stopped in the detailed router
# with guides that missed pins and then crashed (run 010), so every signal
# wire is routed again from new global routes, with the trunk guides moved
# to M6 and M7 as in the route stage.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  global_route -congestion_iterations 10 -allow_congestion -verbose
  source $::env(PRE_DETAIL_ROUTE_TCL)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -drc_report_iter_step 5 -verbose 1
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Report the timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
