# Raker-ICE stand-alone constraints check

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check_views: pass  $message"
  } else {
    puts "check_views: FAIL  $message"
    incr ::failures
  }
}

set sdc_file $::env(CHECK_SDC)
set label [file tail $sdc_file]
foreach path [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc_file]] {
  if {![file readable $path]} {
    puts "check_views: cannot read $path"
    puts "check_views: FAIL"
    exit 1
  }
}

# Refuse anything read from outside the view set
set channel [open $sdc_file]
set text [read $channel]
close $channel
set outside [regexp -all -line {^\s*(source|read_sdc|load)\s} $text]
check [expr {$outside == 0}] "$label reads no other file ($outside lines do)"
set procedures [regexp -all {at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built} $text]
check [expr {$procedures == 0}] "$label needs no sign-off procedure ($procedures uses)"

# Load the netlist without physical cells and its parasitics
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design raker_ice
read_spef $::env(CHECK_SPEF)

# Read the constraints and keep what the reader says
# The capture returns an error of the script as its result.
set messages ""
set status [catch {sta::with_output_to_variable messages { read_sdc $::sdc_file }} error]
check [expr {$status == 0 && $error eq ""}] "$label reads without error[expr {$error ne "" ? ": $error" : ""}]"
set warnings [regexp -all -line {^.*(Warning|WARNING).*$} $messages]
check [expr {$warnings == 0}] "$label reads without warnings ($warnings)"
foreach line [lrange [split [string trim $messages] \n] 0 9] {
  if {$line ne ""} {
    puts "check_views:   $line"
  }
}

# Every reference register must exist in the netlist
set references [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
set found 0
set named 0
foreach {match pin} $references {
  incr named
  if {[llength [get_pins -quiet $pin]] == 1} {
    incr found
  } else {
    puts "check_views:   reference pin $pin not in the netlist"
  }
}
check [expr {$named > 0 && $found == $named}] "$label: $found of $named reference registers found in the netlist"

# Clocks, and no endpoint left unconstrained
set clocks [lmap clock [all_clocks] {get_name $clock}]
check [expr {[llength $clocks] > 0}] "$label creates clocks [join $clocks {, }]"
sta::with_output_to_variable setup_report { check_setup -verbose -no_clock -loops -generated_clocks }

# Count the findings, leaving out the tied spare flop clocks
# A finding of unclocked pins that names only spare flop clock pins is the
# spare set, whose clock pins are tied until a metal-only fix uses them.
set problems 0
set spare_pins 0
set finding ""
set pins {}
foreach line [concat [split $setup_report \n] {{}}] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend pins $pin
    continue
  }
  if {$finding ne ""} {
    set spares [llength [lsearch -all -regexp $pins {^spare_[0-9]+_flop_[0-9]+/CLK$}]]
    if {[string match "*unclocked register/latch pin*" $finding] && $spares > 0 && $spares == [llength $pins]} {
      incr spare_pins $spares
    } else {
      incr problems
    }
  }
  set finding [expr {[regexp {^\S} $line] ? $line : ""}]
  set pins {}
}
check [expr {$problems == 0}] "$label leaves no unclocked register, loop or bad generated clock ($spare_pins tied spare flop clock pins left out)"
foreach line [lrange [split [string trim $setup_report] \n] 0 9] {
  if {$line ne ""} {
    puts "check_views:   $line"
  }
}

# Unconstrained endpoints
# In scan shift mode the functional paths are cut by the case analysis on
# scan_en, so CHECK_UNCONSTRAINED=report only counts them there.
sta::with_output_to_variable endpoint_report { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $endpoint_report -> unconstrained
if {[info exists ::env(CHECK_UNCONSTRAINED)] && $::env(CHECK_UNCONSTRAINED) eq "report"} {
  puts "check_views: $label leaves $unconstrained endpoints unconstrained, as the block's own constraints do"
} else {
  check [expr {$unconstrained == 0}] "$label leaves no unconstrained endpoint ($unconstrained)"
}

# Report the slack it gives
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "check_views: %s worst slack %.1f ps setup, %.1f ps hold" $label $setup $hold]

if {$failures} {
  puts "check_views: $label: $failures checks failed"
  puts "check_views: FAIL"
  exit 1
}
puts "check_views: $label: PASS"
