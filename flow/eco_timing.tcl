# ECO timing, one mode and corner a session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings
# Run from the repository root. The parent extracts the database once and
# times each mode and corner in a child of its own, with only that corner's
# Liberty loaded and the SDC read after the parasitics, as sign-off does.
set kit [setting ECO_TIMING_KIT build/kit/asap7]
set odb_file $::env(ECO_TIMING_ODB)
set work_dir $::env(ECO_TIMING_DIR)
set floor_ps [setting ECO_TIMING_HOLD_FLOOR 2]
set slew_limit_ps [setting ECO_TIMING_CLOCK_SLEW 59]
set modes {func shift}
set corners {SS TT FF}
set sdc(func) flow/constraints/raker_ice_func.sdc
set sdc(shift) flow/constraints/raker_ice_shift.sdc
set spef $work_dir/eco_timing.spef
set script [file normalize [info script]]

# Time one mode and corner
if {[info exists ::env(ECO_TIMING_CORNER)]} {
  set corner $::env(ECO_TIMING_CORNER)
  set mode $::env(ECO_TIMING_MODE)
  source [file dirname $script]/eco_liberty.tcl
  set libs {}
  foreach threshold {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$release
    }
  }
  lappend libs $kit/lib/NLDM/fakeram_256x64.lib
  source $kit/liberty_suppressions.tcl
  foreach liberty [liberty_without_gate_condition $libs $work_dir/liberty_${mode}_$corner] {
    read_liberty $liberty
  }
  read_db $odb_file
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc($mode)

  # Report the worst paths
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  # Take the least slack over every path group
  # Each clock is a path group of its own, and the worst path of each comes
  # back in group order, not by slack.
  set output_hold ""
  foreach path_end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
    if {$output_hold eq "" || [$path_end slack] < $output_hold} {
      set output_hold [$path_end slack]
    }
  }
  set below_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $floor_ps]
  set below [llength $below_ends]
  set channel [open $work_dir/hold_${mode}_$corner.txt w]
  foreach path_end $below_ends {
    puts $channel [format "%s %.2f" [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e12}]]
  }
  close $channel

  # List the clock pins over the slew limit, which sign-off judges at TT
  # Shift mode has the same tree and slews, so only func mode lists them.
  set slew_over 0
  if {$mode eq "func" && $corner eq "TT"} {
    set channel [open $work_dir/clock_slew_${mode}_$corner.txt w]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit_ps} {
        puts $channel [format "%s %.2f" [get_full_name $pin] $slew]
        incr slew_over
      }
    }
    close $channel
  }

  set worst_hold ""
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst_hold eq "" || [$path_end slack] < [$worst_hold slack]} {
      set worst_hold $path_end
    }
  }
  set hold_end ""
  if {$worst_hold ne ""} {
    set hold_end "[get_full_name [get_property $worst_hold startpoint]] to [get_full_name [get_property $worst_hold endpoint]]"
  }
  puts [format "eco_timing: %s %s setup %.1f hold %.1f output_hold %s below_floor %d slew_over %d worst_hold %s" $mode $corner \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
    [expr {$output_hold eq "" ? "none" : [format %.1f [expr {$output_hold * 1e12}]]}] $below $slew_over $hold_end]
  exit 0
}

# Extract the parasitics once
file mkdir $work_dir
puts "eco_timing: reading $odb_file"
read_db $odb_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef

# Start a child for each mode and corner
set children {}
foreach mode $modes {
  foreach corner $corners {
    set ::env(ECO_TIMING_MODE) $mode
    set ::env(ECO_TIMING_CORNER) $corner
    set channel [open "| [list [info nameofexecutable] -no_init -threads 2 -exit $script] 2>@1" r]
    lappend children $mode $corner $channel
  }
}
unset ::env(ECO_TIMING_MODE) ::env(ECO_TIMING_CORNER)

# Collect the figures
set repair {}
set failed 0
set table [open $work_dir/eco_timing.rpt w]
puts $table [format "%-6s %-3s %9s %9s %12s %12s %9s  %s" mode corner setup_ps hold_ps output_hold below_floor slew_over worst_hold_path]
foreach {mode corner channel} $children {
  set found ""
  while {[gets $channel line] >= 0} {
    if {[string match "eco_timing: *" $line]} {
      set found $line
    } elseif {[regexp {^(\[ERROR|Error)} $line]} {
      puts "eco_timing: $mode $corner: $line"
    }
  }
  if {[catch {close $channel}] || ![regexp {^eco_timing: (\S+) (\S+) setup (\S+) hold (\S+) output_hold (\S+) below_floor (\d+) slew_over (\d+) worst_hold (.*)$} \
        $found -> - - setup hold output_hold below slew_over path]} {
    puts "eco_timing: the $mode $corner session gave no figures"
    set failed 1
    continue
  }
  puts $found
  puts $table [format "%-6s %-3s %9s %9s %12s %12s %9s  %s" $mode $corner $setup $hold $output_hold $below $slew_over $path]
  if {$below > 0 || $slew_over > 0 || ($corner eq "SS" && $setup < 0)} {
    dict set repair $mode 1
  }
}
close $table
set channel [open $work_dir/eco_repair_modes w]
puts $channel [join [dict keys $repair] \n]
close $channel
if {$failed} {
  puts "eco_timing: FAIL"
  exit 1
}
puts "eco_timing: modes to repair again: [expr {[dict size $repair] ? [join [dict keys $repair] {, }] : {none}}]"
