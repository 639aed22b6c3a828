# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the synthesized cells by kind
set report $::env(REPORTS_DIR)/synth_stat.txt
if {![file exists $report]} {
  error "report: no synthesis report $report"
}
set channel [open $report r]
set text [read $channel]
close $channel
# With modules kept, the hierarchy section at the end holds the totals.
set hierarchy [string first "=== design hierarchy ===" $text]
if {$hierarchy >= 0} {
  set text [string range $text $hierarchy end]
}
if {![regexp -line {^\s*(\d+)\s+\S+\s+cells\s*$} $text -> synth_cells]} {
  error "report: $report has no cell count"
}
set kinds {}
foreach {match count cell} [regexp -all -line -inline {^\s*(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|fakeram\w*)\s*$} $text] {
  regsub {x[0-9p]+[A-Za-z]*_ASAP7_75t_\w+$} $cell "" kind
  regsub {_ASAP7_75t_\w+$} $kind "" kind
  dict incr kinds $kind $count
}
puts "report: synthesized cells $synth_cells"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "report:   %-12s %6d" $kind $count]
}

# Measure the placed area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr placed_cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
puts [format "report: core %.1f um2, cells %d (%.1f um2), macros %.1f um2" $core_area $placed_cells $cell_area $macro_area]
puts [format "report: utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "report:   %-3s %6d (%.1f %%)" $flavour $count [expr {100.0 * $count / $placed_cells}]]
}

# Time at the slow corner with the placement's parasitics
estimate_parasitics -placement
set failing [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set total 0.0
foreach path $failing {
  set total [expr {$total + [get_property $path slack]}]
}
set worst [find_timing_paths -scenes slow -path_delay max -group_path_count 5 -sort_by_slack]
if {[llength $worst] == 0} {
  error "report: no constrained path at the slow corner"
}
set worst [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst] 0 4]
puts [format "report: slow corner WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [get_property [lindex $worst 0] slack] $total [llength $failing]]
puts "report: worst paths at the slow corner"
foreach path $worst {
  puts [format "report:   %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Time the sideways paths of the gearboxes
# The bin selects and the egress pack cross the lane row, so their worst path
# and the distance it spans are reported on their own.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {label from_pattern to_pattern} {
  "ingress select" {*u_scheduler*beat_bins* *u_ingress*rest*} {*u_lane*bin_1*}
  "egress pack" {*u_lane*lane_llr*} {*u_egress*}
} {
  set starts [get_cells -quiet $from_pattern]
  set ends [get_cells -quiet $to_pattern]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "report: no cells for the $label paths"
  }
  set paths [find_timing_paths -scenes slow -path_delay max -from $starts -to $ends \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "report: no timed $label path"
  }
  set worst_slack 1e9
  set longest 0.0
  set longest_path ""
  foreach path $paths {
    set slack [get_property $path slack]
    set worst_slack [expr {min($worst_slack, $slack)}]
    set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    set end [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    lassign [cell_centre $start] x0 y0
    lassign [cell_centre $end] x1 y1
    set sideways [expr {abs($x1 - $x0) / double($dbu)}]
    if {$sideways > $longest} {
      set longest $sideways
      set longest_path [format "%.1f ps, %s -> %s" $slack [$start getName] [$end getName]]
    }
  }
  puts [format "report: %s: worst slack %.1f ps over %d paths" $label $worst_slack [llength $paths]]
  puts [format "report: %s: longest sideways run %.1f um (%s)" $label $longest $longest_path]
}
