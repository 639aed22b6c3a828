# Setup and slew repairs on the routed database, sourced by flow/eco.tcl

# Flavor swaps for setup
# The ASAP7 flavors share one footprint, pin for pin, so a swap moves no wire.
# Every endpoint below the setup margin counts, so that the reroute of the
# touched nets and the hold and slew buffers that follow keep it above zero.
# A cell whose output has less hold slack than the guard keeps its flavor, and
# registers and the clock network keep theirs.
proc vt_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}
proc vt_swap_setup {rounds setup_margin hold_guard} {
  set total 0
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    # Collect the names first: a slack query updates the search and frees
    # the path objects.
    set drivers {}
    foreach path_end $ends {
      # Pins run from the endpoint back to the clock source; the data path
      # ends at the startpoint register.
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          break
        }
        if {![$pin is_driver]} {
          continue
        }
        set master [get_property [$pin instance] ref_name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
          break
        }
        dict set drivers [get_full_name $pin] $master
      }
    }
    set candidates {}
    dict for {pin_name master} $drivers {
      regsub {/[^/]+$} $pin_name {} name
      if {[dict exists $swapped $name]} {
        continue
      }
      set twin [vt_twin $master]
      if {$twin eq ""} {
        continue
      }
      set hold [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_min]
      if {![string is double -strict $hold] || $hold < $hold_guard} {
        continue
      }
      dict set candidates $name $twin
    }
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name twin} $candidates {
      set lib_cells [get_lib_cells */$twin]
      if {[llength $lib_cells] == 0} {
        continue
      }
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex $lib_cells 0]
      dict set swapped $name $twin
      incr total
    }
    puts "vt_swap: round $round, [llength $ends] endpoints below $setup_margin ps, [dict size $candidates] cells swapped"
  }
  puts "vt_swap: $total cells swapped to SLVT"
  return $total
}

# Buffers for the loads of nets that break the slew limit
# The resizer's repair_design finds these nets but leaves them as they are on
# a routed database. Each such net gets one buffer, placed at the centre of
# its failing load pins, which drives those pins alone; the detailed placer
# then sets it down in a free site. The report is read line by line, and a
# line that is not understood stops the stage.
proc slew_buffers {buffer_cell report_file} {
  report_check_types -max_slew -violators -digits 3 > $report_file
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set loads {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "eco: slew report line not understood: $line"
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      error "eco: slew violation on $pin_name, which is not one load pin"
    }
    set net [get_nets -of_objects $pin]
    dict set loads [get_full_name $net] $pin_name 1
  }
  set block [ord::get_db_block]
  set count 0
  dict for {net_name pins} $loads {
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      error "eco: slew violation on net $net_name, which this repair does not serve"
    }
    set xs 0
    set ys 0
    set pin_list {}
    foreach pin_name [dict keys $pins] {
      set inst [[sta::sta_to_db_inst [[get_pins [string map {[ \\[ ] \\]} $pin_name]] instance]] getBBox]
      set xs [expr {$xs + ([$inst xMin] + [$inst xMax]) / 2.0}]
      set ys [expr {$ys + ([$inst yMin] + [$inst yMax]) / 2.0}]
      lappend pin_list [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    }
    set n [llength $pin_list]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$xs / $n / $dbu}]
    set y [expr {$ys / $n / $dbu}]
    incr count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [string map {[ \\[ ] \\]} $net_name]] -load_pins $pin_list \
      -location [list $x $y] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts "eco: slew buffer eco_slew_$count at ([format %.2f $x], [format %.2f $y]) um drives $n loads of $net_name"
  }
  puts "eco: $count slew buffers"
  return $count
}
