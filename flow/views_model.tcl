# Raker-ICE timing model for one corner

# Read one corner only
# With both corners loaded the model of the fast corner would take the slow
# clock-to-output delays and hide hold at the top level.
set corner $::env(VIEWS_CORNER)
foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)

# Read the parasitics before the constraints
# The reference registers of the port budgets are named in the constraints,
# and the clocks are propagated through the routed tree.
read_spef $::env(VIEWS_SPEF)
set sdc_file $::env(VIEWS_SDC)
read_sdc $sdc_file

# Report the slack
report_worst_slack -max
report_worst_slack -min

# Write the model
set lib_file $::env(VIEWS_LIB)
write_timing_model -library_name raker_ice_$corner -cell_name raker_ice $lib_file

# Collect the port budgets of the constraints
# Port sets and reference clocks are held in variables, which are followed
# one level.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set port_sets {}
set references {}
set budgets {}
foreach line [split $text \n] {
  if {[regexp {^set (\w+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> name ports]} {
    dict set port_sets $name $ports
  } elseif {[regexp {^set (\w+) \[list -clock (\S+) } $line -> name clock]} {
    dict set references $name "$clock, at its mean register"
  } elseif {[regexp {^set_(input|output)_delay (.*)$} $line -> direction words]} {
    set clock ""
    if {[regexp {\{\*\}\$(\w+)} $words -> name]} {
      set clock [dict get $references $name]
    } elseif {[regexp {\-clock (\S+)} $words -> name]} {
      set clock $name
    }
    set side both
    regexp {\-(max|min) } $words -> side
    set value [lindex [regexp -inline {(?:^|\s)(-?[0-9.]+)\s} "$words "] 1]
    if {[regexp {\$(\w+)$} $words -> name] && [dict exists $port_sets $name]} {
      set ports [dict get $port_sets $name]
    } elseif {[regexp {\[get_ports \{?([^\]\}]+)\}?\]$} $words -> ports]} {
    } else {
      error "views: cannot read the budget line: $line"
    }
    dict lappend budgets [list $direction $ports $clock] "$side $value"
  }
}

# State the budgets at the head of the model
set statement "/*\n  Raker-ICE timing model, corner $corner, functional mode (scan_mode and scan_en at 0).\n"
append statement "  Written by write_timing_model from the routed database, its extracted parasitics\n"
append statement "  and [file tail $sdc_file], without derates, uncertainty or port delays.\n"
append statement "  The block meets its own paths only if the top level keeps these port budgets (ps):\n"
dict for {key values} $budgets {
  lassign $key direction ports clock
  append statement [format "    %-6s %-55s %s relative to %s\n" $direction $ports [join $values ", "] $clock]
}
append statement "*/\n"
set channel [open $lib_file]
set model [read $channel]
close $channel
set channel [open $lib_file w]
puts -nonewline $channel "$statement$model"
close $channel
puts "views: [dict size $budgets] port budgets stated in [file tail $lib_file]"

puts "views: $corner timing model done"
