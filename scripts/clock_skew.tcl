# Clock skew at the slow and fast corners

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "clock_skew: $message"
  puts "clock_skew: FAIL"
  exit 1
}

# Read the settings
# Run from the repository root. SKEW_CORNERS takes slow, fast or both.
# SKEW_PARASITICS takes extract, global, placement or auto, which picks the
# first that the database allows.
set kit build/kit/asap7
set odb_file [setting SKEW_ODB build/flow/route.odb]
set corners [setting SKEW_CORNERS "slow fast"]
set sdc_file [setting SKEW_SDC flow/constraints/raker_ice_func.sdc]
set clock_names [setting SKEW_CLOCKS "clk reg_clk"]
set limit [setting SKEW_LIMIT 80]
set parasitics [setting SKEW_PARASITICS auto]
set rules_file [setting SKEW_RCX_RULES $kit/rcx_patterns.rules]
set changes_file [setting SKEW_SPARE_CHANGES flow/spare_changes.txt]

# Read the used spares
# A spare flop's clock pin stays tied until a metal-only fix uses it, so
# only the spare flops that the list names as used are sinks.
if {![file readable $changes_file]} {
  give_up "cannot read the spare list $changes_file"
}
set used_spares {}
set channel [open $changes_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^(used|retired)\s+(\S+)\s*$} $line -> kind name]} {
    give_up "$changes_file: line not understood: $line"
  }
  if {$kind eq "used"} {
    lappend used_spares $name
  }
}
close $channel

foreach corner $corners {
  if {$corner ni {slow fast}} {
    give_up "unknown corner $corner in SKEW_CORNERS"
  }
}
if {$parasitics ni {auto extract global placement}} {
  give_up "SKEW_PARASITICS must be auto, extract, global or placement, not $parasitics"
}

# Start one session per corner
# Each session loads the Liberty of one corner only, so the run with both
# corners hands each to a child and judges the two verdicts.
if {[llength $corners] > 1} {
  set failed 0
  foreach corner $corners {
    puts "clock_skew: starting the $corner corner"
    set ::env(SKEW_CORNERS) $corner
    set channel [open "| [list [info nameofexecutable] -no_init -threads 4 -exit [info script]] 2>@1" r]
    set verdict ""
    while {[gets $channel line] >= 0} {
      puts $line
      if {[regexp {^clock_skew: (PASS|FAIL)$} $line -> word]} {
        set verdict $word
      }
    }
    if {[catch {close $channel}] || $verdict ne "PASS"} {
      puts "clock_skew: the $corner corner did not pass"
      set failed 1
    }
  }
  if {$failed} {
    puts "clock_skew: FAIL"
    exit 1
  }
  puts "clock_skew: PASS"
  exit 0
}

# Read the corner
set corner $corners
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
puts "clock_skew: $corner corner, [llength $libs] libraries"
source $kit/liberty_suppressions.tcl
foreach liberty $libs {
  read_liberty $liberty
}
read_db $odb_file
set block [ord::get_db_block]

# Read the constraints with the tree built
# Port budgets then count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Check that the tree is built
# Before the tree, each clock port drives its registers directly, which gives
# no skew to judge.
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || $clock eq ""} {
    give_up "$corner: the constraints define no clock $name"
  }
  set port_net($name) ""
  foreach source [$clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set port_net($name) [$bterm getNet]
    }
  }
  if {$port_net($name) eq ""} {
    give_up "$corner: clock $name has no source port"
  }
  set fanout [llength [$port_net($name) getITerms]]
  if {$fanout > 16} {
    give_up "$corner: the port of $name drives $fanout pins, so the database has no clock tree"
  }
}

# Load the parasitics
source $kit/setRC.tcl
set routed 0
foreach name $clock_names {
  if {[$port_net($name) getWire] ne "NULL"} {
    set routed 1
  }
}
if {$parasitics eq "auto"} {
  if {$routed} {
    set parasitics extract
  } elseif {[grt::have_routes]} {
    set parasitics global
  } else {
    set parasitics placement
  }
}
if {$parasitics eq "extract"} {
  if {!$routed} {
    give_up "$corner: extraction asked for, but the clock nets are not routed"
  }
  if {![file readable $rules_file]} {
    give_up "cannot read $rules_file"
  }
  puts "clock_skew: $corner: extracting parasitics with [file tail $rules_file]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_file

  # Hand the extracted parasitics to the timer
  # The timer reads them only from a SPEF file, which is dropped afterwards.
  file mkdir build
  set spef_file build/clock_skew_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} elseif {$parasitics eq "global"} {
  if {![grt::have_routes]} {
    give_up "$corner: global routes asked for, but the database has none"
  }
  puts "clock_skew: $corner: estimating parasitics from global routes"
  estimate_parasitics -global_routing
} else {
  puts "clock_skew: $corner: estimating parasitics from placement"
  estimate_parasitics -placement
}

# Find the clock pin of every register, latch and SRAM
# The pin and its active edge come from the Liberty arcs that launch the
# cell's output.
proc clock_pins_of {cell} {
  set name [$cell name]
  if {![info exists ::clock_pin_cache($name)]} {
    set found {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set arc [lindex [$arcs timing_arcs] 0]
        dict set found [[$arcs from] name] [$arc from_edge_name]
      }
    }
    set ::clock_pin_cache($name) $found
  }
  return $::clock_pin_cache($name)
}

set sinks {}
set spare_flops 0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  set name [get_full_name $inst]
  if {[regexp {^spare_[0-9]+_flop} $name] && $name ni $used_spares} {
    incr spare_flops
    continue
  }
  dict for {port edge} [clock_pins_of $cell] {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set kind [expr {[$cell name] eq "fakeram_256x64" ? "sram" : "register"}]
    lappend sinks [list $pin $edge $kind]
  }
}
puts "clock_skew: $corner: [llength $sinks] register, latch and SRAM clock pins, $spare_flops unused spare flops left out"
if {[llength $sinks] == 0} {
  give_up "$corner: no register clock pin found"
}

# Take each pin's clock arrival
# The arrival is counted from the clock edge that reaches the pin, which the
# path tag names, so that an inverted branch is not a half period late.
sta::find_timing 1
proc arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  if {![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
    return ""
  }
  set source_clock [sta::find_clock $clock]
  set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set time [expr {[$path arrival] - [$source_clock time $source_edge]}]
  return [list $clock [expr {$time * 1e12}]]
}

set unclocked 0
set measured {}
foreach sink $sinks {
  lassign $sink pin edge kind
  set late [arrival $pin $edge max]
  set early [arrival $pin $edge min]
  if {$late eq "" || $early eq ""} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "clock_skew:   [get_full_name $pin] has no propagated clock arrival"
    }
    continue
  }
  set clock [lindex $late 0]
  dict lappend measured $clock [list $kind [lindex $late 1] [lindex $early 1] [get_full_name $pin]]
}

# Report a group of sinks
# The skew is the spread of the late arrivals or of the early arrivals,
# whichever is wider, so that the derates do not add to it.
proc spread {label members} {
  if {[llength $members] == 0} {
    puts "clock_skew: $label: no sinks"
    return ""
  }
  set late [lsort -real -index 1 $members]
  set early [lsort -real -index 2 $members]
  set late_skew [expr {[lindex $late end 1] - [lindex $late 0 1]}]
  set early_skew [expr {[lindex $early end 2] - [lindex $early 0 2]}]
  set skew [expr {max($late_skew, $early_skew)}]
  puts [format "clock_skew: %s: %d sinks, late arrivals %.1f to %.1f ps, early %.1f to %.1f ps, skew %.1f ps" \
    $label [llength $members] [lindex $late 0 1] [lindex $late end 1] [lindex $early 0 2] [lindex $early end 2] $skew]
  puts "clock_skew:   latest at [lindex $late end 3], earliest at [lindex $early 0 3]"
  return $skew
}

# Sort the sinks into groups
# A port register is one that an interface's input ports reach or that
# reaches its output ports; it counts under its interface alone.
set interfaces {
  "fill request" {fill_req_*}
  request {req_*}
  sense {sense_*}
  egress {llr_*}
  fill {fill_valid fill_ready fill_last fill_plane* fill_tag* fill_data*}
  register {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}
set port_group {}
dict for {interface patterns} $interfaces {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {![dict exists $port_group port:[get_full_name $port]]} {
        dict set port_group port:[get_full_name $port] 1
        lappend ports $port
      }
    }
  }
  if {[llength $ports] == 0} {
    give_up "$corner: no port of the $interface interface"
  }
  set inputs [lsearch -all -inline -exact -not [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
  set outputs [lsearch -all -inline -exact -not [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] ""]
  set reached {}
  if {[llength $inputs]} {
    set reached [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $reached {
    if {![$pin is_top_level_port] && ![dict exists $port_group [get_full_name [$pin instance]]]} {
      dict set port_group [get_full_name [$pin instance]] "port registers, $interface"
    }
  }
}
proc sink_group {clock kind pin_name} {
  regsub {/[^/]+$} $pin_name {} inst_name
  if {[dict exists $::port_group $inst_name]} {
    return [dict get $::port_group $inst_name]
  }
  if {$kind eq "sram"} {
    return "SRAM clock pins"
  }
  if {$clock eq "reg_clk"} {
    return "reg_clk registers"
  }
  foreach {prefix group} {g_lane lanes u_cache cache u_params parameters u_queue "queue and scheduler"
                          u_scheduler "queue and scheduler" u_ingress ingress u_egress "egress store" u_regs "register port, clk side"} {
    if {[string match $prefix* $inst_name]} {
      return $group
    }
  }
  return "resets and other"
}
set groups {}
dict for {clock members} $measured {
  foreach member $members {
    dict lappend groups "$clock: [sink_group $clock [lindex $member 0] [lindex $member 3]]" $member
  }
}
# List the SRAM clock pins
dict for {clock members} $measured {
  foreach member [lsort -index 3 $members] {
    lassign $member kind late early name
    if {$kind eq "sram"} {
      puts [format "clock_skew: %s SRAM pin %s late %.1f ps early %.1f ps" $corner $name $late $early]
    }
  }
}

puts "clock_skew: $corner groups, late arrivals"
dict for {group members} [lsort -stride 2 -index 0 $groups] {
  set late [lsort -real -index 1 $members]
  puts [format "clock_skew:   %-40s %5d sinks, earliest %6.1f ps at %s, latest %6.1f ps at %s" $group [llength $members] \
    [lindex $late 0 1] [lindex $late 0 3] [lindex $late end 1] [lindex $late end 3]]
}

set failed 0
foreach name $clock_names {
  if {![dict exists $measured $name]} {
    puts "clock_skew: $corner $name: no sink reached"
    set failed 1
    continue
  }
  set members [dict get $measured $name]
  set registers {}
  set srams {}
  foreach member $members {
    if {[lindex $member 0] eq "sram"} {
      lappend srams $member
    } else {
      lappend registers $member
    }
  }
  set skew [spread "$corner $name" $members]
  spread "$corner $name registers" $registers
  spread "$corner $name SRAMs" $srams
  if {$skew > $limit} {
    puts [format "clock_skew: %s %s: skew %.1f ps over the %s ps limit" $corner $name $skew $limit]
    set failed 1
  }
}
dict for {clock members} $measured {
  if {$clock ni $clock_names} {
    puts "clock_skew: $corner: [llength $members] sinks on $clock, which is not judged"
  }
}
if {$unclocked} {
  puts "clock_skew: $corner: $unclocked clock pins have no propagated clock"
  set failed 1
}

if {$failed} {
  puts "clock_skew: FAIL"
  exit 1
}
puts "clock_skew: PASS"
