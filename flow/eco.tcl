# Timing ECO on the routed database
#
# The stage runs twice, one mode a session, since the timer holds one set of
# constraints at a time:
#   ECO_MODE=func  on 5_route.odb: SLVT swaps on failing setup paths, then
#                  hold repair, with the func constraints (scan_en left free)
#   ECO_MODE=shift on the func pass's database: hold repair with the shift
#                  constraints, where one tester clock drives both trees and
#                  the register port and scan inputs meet the tester's budgets
# Each pass legalizes only what it changed and routes only the touched nets.

set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "eco: ECO_MODE is '$mode', not func or shift"
}
set tag $::env(ECO_TAG)
set input_odb $::env(ECO_INPUT)
set output_odb $::env(ECO_OUTPUT)

# Read the Liberty as sign-off reads it
source $::env(ECO_LIBERTY_TCL)
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [liberty_without_gate_condition $::env($key) $::env(RESULTS_DIR)/eco_liberty_$tag]
}

# Load the database without constraints
# The constraints are read once, after the extracted parasitics (see below).
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set no_sdc 5_4_eco_${tag}_none.sdc
set channel [open $::env(RESULTS_DIR)/$no_sdc w]
puts $channel "# No constraints: flow/eco.tcl reads the mode's SDC after the parasitics"
close $channel
load_design $input_odb $no_sdc
source $::env(KIT_PADDING_TCL)
set block [ord::get_db_block]

# Extract the routed parasitics in a session of their own
# extract_parasitics strips the router's patches from every wire it reads, so
# it must never run on the database that this stage writes back.
set spef $::env(RESULTS_DIR)/5_4_eco_${tag}_input.spef
set extract_script $::env(RESULTS_DIR)/5_4_eco_${tag}_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $::env(RESULTS_DIR)/$input_odb"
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

# Read the constraints once, with the tree built and the parasitics in
# The port budgets refer to the register nearest the clock's mean arrival,
# which the SDC helper picks while the SDC is read, so the SDC is read only
# now. In a trial on the run-016 database the shift pass read its SDC before
# the parasitics and again after them: it reported every hold path at +10.8
# ps or more, and sign-off then found -59.9 ps on the scan_in paths. The
# helper measures the built tree (::clock_tree_built).
if {$mode eq "func"} {
  # scan_en stays free, as after the tree, so that shift paths keep their
  # hold repair.
  read_sdc $::env(FLOW_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
} else {
  read_sdc $::env(RESULTS_DIR)/5_eco_shift.sdc
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "eco: budget reference [string map {, " at "} $key]"
}

# Report the timing before the ECO
proc report_eco {label} {
  puts "eco: $::mode timing $label, worst over both corners"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_eco before

# Note every net's pins, with each pin's cell footprint and place
# The R, L and SL flavors of an ASAP7 cell differ only in their threshold
# implant layers, so a flavor swap keeps every pin shape and moves no wire.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {_ASAP7_75t} footprint
  return $footprint
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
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
set before_flavors {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
  dict set before_flavors [$inst getName] [[$inst getMaster] getName]
}

# Balance the clock leaves on the routed clock nets
# The first func pass does this ahead of every timing repair, which then
# works on the clock arrivals that the block keeps.
source $::env(ECO_REPAIRS_TCL)
source $::env(ECO_EXCURSIONS_TCL)
set early_leaves {}
if {$mode eq "func" && $::env(ECO_BALANCE)} {
  set early_leaves [balance_clock_leaves slow $::env(ECO_CLOCK_BAND) \
    {clk reg_clk rst_n reg_rst_n scan_en scan_mode scan_in* scan_out*} $::env(REPORTS_DIR)/5_eco_clock_leaves.rpt]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts "eco: $failing setup endpoints fail after clock balancing"
}

# Speed up failing setup paths by flavor swaps
# On this routed database the resizer's setup moves crashed (signal 11 in
# UnbufferMove, and in the global router's callback on a resized cell) or
# stopped it (RSZ-0074 with incremental global routes). A swap to the SLVT
# flavor keeps the footprint, so it needs no placement and no routing. Cells
# whose output has less than ECO_VT_HOLD_GUARD ps of hold slack keep their
# flavor, so that hold repair does not undo the gain. The swaps go on until
# every endpoint has ECO_VT_SETUP_MARGIN ps: on the run-016 database, swaps to
# zero slack ended at -2.6 ps once the touched nets were routed again.
if {$mode eq "func"} {
  vt_swap_setup 10 $::env(ECO_VT_SETUP_MARGIN) $::env(ECO_VT_HOLD_GUARD)
  # The incremental worst slack reads stale after replace_cell (-683.9 ps
  # where no path fails); the count of failing endpoints is searched afresh.
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts "eco: $failing setup endpoints fail after the flavor swaps"

  # Straighten excursions, then move detoured gates, on the paths that
  # still fail
  if {$failing > 0} {
    straighten_excursions $::env(ECO_EXCURSION_UM) $::env(ECO_EXCURSION_FAR_UM) \
      $::env(REPORTS_DIR)/5_eco_${tag}_excursions.rpt
    move_detoured_cells $::env(ECO_DETOUR_UM) $::env(REPORTS_DIR)/5_eco_${tag}_detours.rpt
  }
}

# Take slow clock leaves one size up
if {$mode eq "func" && [env_var_exists_and_non_empty ECO_HOLD_DIR]} {
  upsize_slow_leaves $::env(ECO_HOLD_DIR) {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
    $::env(REPORTS_DIR)/5_eco_${tag}_clock_slew.rpt
}

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize only what repair added or resized
# The global router routes again the nets of every cell that moves once it
# has started, so each new or resized cell is set down again in its place.
global_route -start_incremental

# Buffer the far loads of nets over the slew limit
# The buffers go in after -start_incremental, so that the router sees their
# nets made. Inserted before hold repair, a buffer left the resizer without
# parasitics (EST-0027, wire-load models), and the router then missed 71 of
# the hold buffers' nets. The clock leaves' delay stages go in here too.
if {[dict size $early_leaves]} {
  delay_clock_leaves $early_leaves slow $::env(ECO_CLOCK_DELAY_CELL) $::env(REPORTS_DIR)/5_eco_clock_leaves.rpt
  foreach net [$block getNets] {
    if {[string match eco_clock_delay_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}
if {$mode eq "func"} {
  buffer_excursion_inputs $::env(ECO_SLEW_BUFFER) $::env(REPORTS_DIR)/5_eco_${tag}_excursions.rpt eco_${tag}
  slew_buffers $::env(ECO_SLEW_BUFFER) $::env(REPORTS_DIR)/5_eco_${tag}_slew.rpt eco_${tag}

  # Upsize weak buffers that drive the slew buffers
  # A slew buffer placed at its loads has its own input at the far end of
  # the wire that they shared, behind the same driver. Behind a BUFx2 port
  # buffer that input was 416 ps at SS in run 044, so a driving buffer
  # smaller than the slew buffer takes the slew buffer's size.
  foreach inst [$block getInsts] {
    if {![string match eco_${tag}_slew_* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> size flavor] && $size < 6} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] \
          [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$flavor] 0]
        puts "eco: driver [$driver getName] of [$input_net getName] upsized from $master to BUFx6f_ASAP7_75t_$flavor"
      }
    }
  }
}
if {[env_var_exists_and_non_empty ECO_HOLD_DIR]} {
  mend_hold_endpoints $::env(ECO_HOLD_DIR) $mode $::env(ECO_HOLD_FLOOR) 2 $::env(ECO_HOLD_CELL) \
    $::env(ECO_HOLD_SETUP_GUARD) $::env(REPORTS_DIR)/5_eco_${tag}_hold.rpt eco_${tag}
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [dict get $before_cells $name] eq [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]} {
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
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
    incr changed
  } elseif {[dict get $before_flavors $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "eco: $changed cells added, resized or moved; $swapped cells changed flavor in place"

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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${tag}.rpt
proc unguided_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}
set unguided [unguided_nets $block]
foreach net [lrange $unguided 0 19] {
  puts "eco: no global route for [$net getName], [llength [$net getITerms]] pins, [expr {[dict exists $before_pins [$net getName]] ? "changed" : "new"}]"
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets to route have no global route"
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
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${tag}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_${tag}.log {*}$route_args
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database
# Its timing, one mode and corner a session as sign-off times it, is reported
# by flow/eco_timing.tcl.
orfs_write_db $::env(RESULTS_DIR)/$output_odb
