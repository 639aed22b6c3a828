# Failing setup endpoints by path class, at one corner
#
# Run from the repository root:
#   openroad -no_init -threads 8 -exit scripts/failing_classes.tcl
# Settings: CLASSES_ODB (database), CLASSES_SDC, CLASSES_CORNER (slow or
# fast), CLASSES_PARASITICS (placement, global, extract or spef; spef reads
# the file CLASSES_SPEF, such as the sign-off command's SPEF of the corner),
# CLASSES_TREE
# (1 when the clock tree is built, so that clocks are propagated),
# CLASSES_OUT (table file), CLASSES_SLACK_MAX (slack in ps under which an
# endpoint counts, 0 by default). The table gives, for each class, the failing
# endpoints, their worst slack and the worst path; then, for each lane stage,
# the data-path delay of its worst path whether it fails or not.
# Each failing endpoint counts in the first class that matches it, and one
# that matches none is listed as "other". A lane stage whose registers match
# nothing stops the script.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "failing_classes: $message"
  puts "failing_classes: FAIL"
  exit 1
}

set kit build/kit/asap7
set odb_file [setting CLASSES_ODB build/flow/place.odb]
set sdc_file [setting CLASSES_SDC flow/constraints/raker_ice_func.sdc]
set corner [setting CLASSES_CORNER slow]
set parasitics [setting CLASSES_PARASITICS placement]
set tree [setting CLASSES_TREE 0]
set out_file [setting CLASSES_OUT build/failing_classes.txt]
set slack_limit [setting CLASSES_SLACK_MAX 0]

if {$corner ni {slow fast}} {
  give_up "CLASSES_CORNER must be slow or fast, not $corner"
}
if {$parasitics ni {placement global extract spef}} {
  give_up "CLASSES_PARASITICS must be placement, global, extract or spef, not $parasitics"
}
set spef_in [setting CLASSES_SPEF ""]
if {$parasitics eq "spef" && ![file readable $spef_in]} {
  give_up "CLASSES_PARASITICS spef needs a readable CLASSES_SPEF, not '$spef_in'"
}

# Read the corner
set flavour [dict get {slow SS fast FF} $corner]
set libs {}
foreach threshold {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${flavour}_nldm_$release
  }
}
# The SRAM library is in ns and pF, so it is read after the cell libraries.
lappend libs $kit/lib/NLDM/fakeram_256x64.lib
foreach path [list $odb_file $sdc_file {*}$libs] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
source $kit/liberty_suppressions.tcl
foreach liberty $libs {
  read_liberty $liberty
}
read_db $odb_file

# Read the SPEF before the constraints
# at_mean_arrival in the SDC picks the reference register of the port budgets
# from the clock arrivals at the time the SDC is read. Read without wires, it
# picked a clk register 4.8 ps later at SS than the sign-off command's, which
# moved every clk port path by that much. The other modes still read the SDC
# first, so with CLASSES_TREE=1 their ports count from a register picked
# without wires.
proc read_spef_file {file} {
  # The file's own hierarchy divider is used while it is read.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider eq ""} {
    give_up "no *DIVIDER line in $file"
  }
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}
if {$parasitics eq "spef"} {
  read_spef_file $spef_in
}

if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $kit/setRC.tcl
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  if {![grt::have_routes]} {
    give_up "global-route parasitics asked for, but the database has no global route"
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  # Read the file again after the constraints, as the sign-off command does
  read_spef_file $spef_in
} else {
  # Read the extracted parasitics back from SPEF, which the timer uses; the
  # extraction alone left the wires out of the delays.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set spef_file [file rootname $out_file].spef
  write_spef $spef_file
  read_spef $spef_file
}

# Path classes
# Each class: name, endpoint pattern, startpoint pattern (regular expressions
# on the full pin or port names). The first class that matches both wins, so
# the narrow classes come first.
set classes {
  {reg_crossing     {u_regs\.u_(request|ack)_sync\.}                {.*}}
  {reg_crossing     {.*}                                          {u_regs\.(hold_|read_hold_q)}}
  {cache_to_window  {u_lane[./]window_(even|odd)}                   {u_cache\.}}
  {window_gate      {u_lane[./]u_gate_(even|odd)}                   {.*}}
  {copy_to_select   {u_lane[./](distance_2|mean_2|bin_2|scale_2)}                {u_params\.active_}}
  {lane_1           {u_lane[./](bin_1|offset_1|cell_1|half_1|flag_1)} {.*}}
  {lane_2           {u_lane[./](distance_2|mean_2|bin_2|scale_2)}                {.*}}
  {lane_3           {u_lane[./](square_3|scale_3|weight_3)}         {.*}}
  {lane_4           {u_lane[./](metric_4|pair_4)}                   {.*}}
  {lane_5           {u_lane[./](minimum_(one|zero)|magnitude|negative)_5} {.*}}
  {lane_6           {u_lane[./]lane_llr}                             {.*}}
  {lane_gate        {u_lane[./]gen_stage_gate}                      {.*}}
  {sense_valid      {.*}                                          {^sense_valid$}}
  {llr_ready        {.*}                                          {^llr_ready$}}
  {input_port       {.*}                                          {^[a-z_]+(\[[0-9]+\])?$}}
  {output_port      {^[a-z_]+(\[[0-9]+\])?$}                      {.*}}
  {queue_head       {.*}                                          {u_queue\.read_ptr_q}}
  {active_load      {u_params\.active_}                          {.*}}
  {shadow_load      {u_params\.gen_shadow}                        {.*}}
  {params_other     {u_params\.}                                  {.*}}
  {macro_input      {u_cache\..*u_sram\.u_macro}                  {.*}}
  {cache_other      {u_cache\.}                                   {.*}}
  {regs_core        {u_regs\.}                                    {.*}}
  {egress           {u_egress\.}                                  {.*}}
  {scheduler        {u_scheduler\.}                               {.*}}
  {ingress          {u_ingress\.}                                 {.*}}
}

proc class_of {start end} {
  foreach class $::classes {
    lassign $class name end_pattern start_pattern
    if {[regexp -- $end_pattern $end] && [regexp -- $start_pattern $start]} {
      return $name
    }
  }
  return other
}

# Time the failing endpoints
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
set ui [sta::time_sta_ui 1.0]
foreach class [lsort -unique [concat [lmap c $classes {lindex $c 0}] other]] {
  set count($class) 0
  set worst($class) ""
  set total($class) 0.0
}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  incr count($class)
  set total($class) [expr {$total($class) + $slack}]
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
}

# Worst data path of each lane stage, failing or not
# The data-path delay runs from the launching clock pin to the endpoint, the
# clock-to-output included, without the clock's own latency.
set stage_rows {}
foreach {stage pattern} {
  1 {g_lane*.u_lane.bin_1* g_lane*.u_lane.offset_1* g_lane*.u_lane.cell_1* g_lane*.u_lane.half_1* g_lane*.u_lane.flag_1* g_lane*.u_lane/bin_1* g_lane*.u_lane/offset_1* g_lane*.u_lane/cell_1* g_lane*.u_lane/half_1* g_lane*.u_lane/flag_1*}
  2 {g_lane*.u_lane.distance_2* g_lane*.u_lane.mean_2* g_lane*.u_lane.bin_2* g_lane*.u_lane.scale_2* g_lane*.u_lane/distance_2* g_lane*.u_lane/mean_2* g_lane*.u_lane/bin_2* g_lane*.u_lane/scale_2*}
  3 {g_lane*.u_lane.square_3* g_lane*.u_lane.scale_3* g_lane*.u_lane.weight_3* g_lane*.u_lane/square_3* g_lane*.u_lane/scale_3* g_lane*.u_lane/weight_3*}
  4 {g_lane*.u_lane.metric_4* g_lane*.u_lane.pair_4* g_lane*.u_lane/metric_4* g_lane*.u_lane/pair_4*}
  5 {g_lane*.u_lane.minimum_one_5* g_lane*.u_lane.minimum_zero_5* g_lane*.u_lane.magnitude_5* g_lane*.u_lane.negative_5* g_lane*.u_lane/minimum_one_5* g_lane*.u_lane/minimum_zero_5* g_lane*.u_lane/magnitude_5* g_lane*.u_lane/negative_5*}
  6 {g_lane*.u_lane.lane_llr* g_lane*.u_lane/lane_llr*}
  window {g_lane*.u_lane.window_even* g_lane*.u_lane.window_odd* g_lane*.u_lane/window_even* g_lane*.u_lane/window_odd*}
} {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    give_up "lane stage $stage: no cell matches $pattern"
  }
  set ends [get_pins -of_objects $cells -filter "direction == input"]
  set ends [lsearch -all -inline -regexp [lmap p $ends {get_full_name $p}] {/(D|SE|SI)$}]
  set ends [lsearch -all -inline -regexp $ends {/D$}]
  if {[llength $ends] == 0} {
    give_up "lane stage $stage: no data pin"
  }
  set found [find_timing_paths -path_delay max -to [get_pins $ends] -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    give_up "lane stage $stage: no constrained path"
  }
  # Read the path before the clock query, which frees the path objects.
  set path [lindex $found 0]
  set arrival [expr {[$path data_arrival_time] * $ui}]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set latency 0.0
  regsub {/[^/]+$} $start {} launch
  set clock_pins [get_pins -quiet "[string map {[ \\[ ] \\]} $launch]/CLK"]
  if {[llength $clock_pins] == 1} {
    set latency [get_property [lindex $clock_pins 0] arrival_max_rise]
  }
  if {![string is double -strict $latency]} {
    give_up "lane stage $stage: no clock arrival at $launch"
  }
  lappend stage_rows [list $stage $slack [expr {$arrival - $latency}] $start $end]
}

# Write the table
set channel [open $out_file w]
set header "Setup endpoints under $slack_limit ps by class: $odb_file, $corner corner, $parasitics parasitics, tree [expr {$tree ? {propagated} : {ideal}}]"
puts $channel $header
puts $channel [format "%-16s %7s %10s %12s  %s" class count worst_ps tns_ps "worst path"]
set all 0
set order {}
foreach class [concat [lmap c $classes {lindex $c 0}] other] {
  if {$class ni $order} {
    lappend order $class
  }
}
foreach class $order {
  incr all $count($class)
  if {$count($class) == 0} {
    puts $channel [format "%-16s %7d %10s %12s" $class 0 - -]
  } else {
    lassign $worst($class) slack start end
    puts $channel [format "%-16s %7d %10.1f %12.1f  %s -> %s" $class $count($class) $slack $total($class) $start $end]
  }
}
puts $channel [format "%-16s %7d" all $all]
puts $channel ""
puts $channel "Worst path of each lane stage (data-path delay from the launching clock pin)"
puts $channel [format "%-7s %10s %10s  %s" stage slack_ps data_ps "worst path"]
foreach row $stage_rows {
  lassign $row stage slack data start end
  puts $channel [format "%-7s %10.1f %10.1f  %s -> %s" $stage $slack $data $start $end]
}
close $channel
if {$all != [llength $paths]} {
  give_up "counted $all endpoints of [llength $paths]"
}
set channel [open $out_file r]
puts [read $channel]
close $channel
puts "failing_classes: [llength $paths] failing endpoints in $out_file"
puts "failing_classes: PASS"
