# Raker-ICE timing at the ports

proc give_up {message} {
  puts "port_timing: $message"
  puts "port_timing: FAIL"
  exit 1
}

set side $::env(PORT_SIDE)
set sdc_file $::env(PORT_SDC)
set result_file $::env(PORT_RESULT)
foreach path [concat $::env(PORT_LIBS) [list $sdc_file]] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# Load the routed block or its model
foreach liberty $::env(PORT_LIBS) {
  read_liberty $liberty
}
if {$side eq "block"} {
  read_db $::env(PORT_ODB)
  read_spef $::env(PORT_SPEF)
} elseif {$side eq "model"} {
  read_verilog $::env(PORT_WRAPPER)
  link_design [file rootname [file tail $::env(PORT_WRAPPER)]]
} else {
  give_up "PORT_SIDE must be block or model, not $side"
}
puts "port_timing: $side loaded"

# Take the clocks, test pins and hold exceptions of the mode
# Port delays, loads and derates are what write_timing_model sets aside, so
# only these are kept, with the clocks propagated from their ports and every
# port budget at zero. The ports without a hold check then have none here.
set channel [open $sdc_file]
set clocks {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(create_clock|set_case_analysis)\s} $line] || [regexp {^\s*set\s+\w+_period\s+[0-9.]+\s*$} $line] ||
      [regexp {^\s*set_false_path -hold -(from|to) \[get_ports} $line]} {
    eval $line
  }
}
close $channel
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {![llength $clocks]} {
  give_up "$sdc_file creates no clock"
}
set_propagated_clock [all_clocks]
set_load $::env(PORT_LOAD) [all_outputs]

set clock_ports [get_ports $clocks]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Measure each port against each clock
# Launch and capture by the same clock only, since the model keeps one arc
# for each clock and port.
set result [open $result_file w]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs

  foreach port $inputs {
    set name [get_name $port]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        puts $result [format "%s\t%s\t%s\t%.2f" $name $clock $kind $value]
      }
    }
  }

  # Take the outputs with no input delay, so that only registers launch
  unset_input_delay -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set name [get_name $port]
    foreach {kind delay} {clock_to_output_max max clock_to_output_min min} {
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        puts $result [format "%s\t%s\t%s\t%.2f" $name $clock $kind $arrival]
      }
    }
  }

  unset_output_delay -clock $clock $outputs
  puts "port_timing: $side measured against $clock"
}
close $result
puts "port_timing: PASS"
