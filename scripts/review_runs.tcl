# Design-review runs R10 and R11

# Run with: openroad -no_init -threads 4 -exit scripts/review_runs.tcl
# Environment: REVIEW_ODB (database), REVIEW_STAGE (grt or routed),
# REVIEW_LIBS (slow-corner Liberty), REVIEW_SDC (functional constraints),
# REVIEW_SPEF (routed only), REVIEW_DRC (routed only, the router's report).

foreach variable {REVIEW_ODB REVIEW_STAGE REVIEW_LIBS REVIEW_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "review: FAIL  input: $variable is not set"
    exit 1
  }
}
set stage $::env(REVIEW_STAGE)
if {$stage ni {grt routed}} {
  puts "review: FAIL  input: REVIEW_STAGE is '$stage', not grt or routed"
  exit 1
}
foreach path [concat $::env(REVIEW_ODB) $::env(REVIEW_LIBS) $::env(REVIEW_SDC)] {
  if {![file exists $path]} {
    puts "review: FAIL  input: no file $path"
    exit 1
  }
}
set failures 0

# Load the design at the slow corner
foreach library $::env(REVIEW_LIBS) {
  read_liberty $library
}
read_db $::env(REVIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(REVIEW_SDC)
set_propagated_clock [all_clocks]

# Window between the lane halves
# The active copies and shadows of both lane halves meet between lanes 2 and 5
# at x = 86 to 172 um.
set window_low [expr {round(86.0 * $dbu)}]
set window_high [expr {round(172.0 * $dbu)}]

# R10: congestion in the window
if {$stage eq "grt"} {
  set report [file normalize build/review_congestion.rpt]
  file delete -force $report
  foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M6} {
    set ::env($variable) $layer
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_report_file $report -congestion_iterations 10 -allow_congestion -verbose
  if {![file exists $report]} {
    set markers {}
  } else {
    set channel [open $report r]
    set markers [regexp -all -inline {\(\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\)\s*,?\s*\(\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\)} [read $channel]]
    close $channel
  }
  set inside 0
  set total 0
  foreach {match x1 y1 x2 y2} $markers {
    incr total
    if {$x2 * $dbu >= $window_low && $x1 * $dbu <= $window_high} {
      incr inside
    }
  }
  puts "review: R10 global-route overflow markers: $inside between x = 86 and 172 um, $total in the die"
  if {$inside > 0} {
    incr failures
  }
  estimate_parasitics -global_routing
} else {
  foreach variable {REVIEW_SPEF REVIEW_DRC} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      puts "review: FAIL  input: $variable names no file"
      exit 1
    }
  }
  set channel [open $::env(REVIEW_DRC) r]
  set text [read $channel]
  close $channel
  set inside 0
  set total 0
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bounds\s*:\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $text] {
    incr total
    if {$x2 * $dbu >= $window_low && $x1 * $dbu <= $window_high} {
      incr inside
    }
  }
  puts "review: R10 routed DRC markers: $inside between x = 86 and 172 um, $total in the die"
  if {$inside > 0} {
    incr failures
  }
  read_spef $::env(REVIEW_SPEF)
}

# R11: SRAM read run to the far lane
# Find the pins by the database's names, which hold the bus brackets
set far_reads {}
set lane_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_cache.g_plane\\\[2\\\]*u_macro} $name]} {
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        lappend far_reads [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      }
    }
  } elseif {[string match {g_lane\\\[0\\\].*} $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend lane_flops [sta::find_pin "$name/D"]
  }
}
if {[llength $far_reads] == 0 || [llength $lane_flops] == 0} {
  puts "review: FAIL  R11: no plane-2 read pins or no lane-0 registers found"
  exit 1
}
set paths [find_timing_paths -from $far_reads -to $lane_flops -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "review: FAIL  R11: no timed path from plane 2 to lane 0"
  exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts [format "review: R11 worst slack from plane-2 rd_out to lane 0 at the slow corner: %.1f ps (%s)" $slack \
  [get_full_name [get_property $path endpoint]]]
report_checks -from $far_reads -to $lane_flops -path_delay max -format full_clock_expanded -digits 1
if {$slack < 0} {
  incr failures
}

if {$failures} {
  puts "review: FAIL  $failures of the review figures missed"
  exit 1
}
puts "review: PASS"
