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
# The incremental global route follows every net that repair changes.
remove_fillers
global_route -start_incremental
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

# Find the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Report the timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
