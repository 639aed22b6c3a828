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

# Move detoured cells back onto failing paths
# A gate that placement pulled toward its other inputs can leave a path
# running out and back, which no flavor swap recovers. In run 048 the worst
# path from llr_ready ran 167 um through an OA211 placed 43 um east of both
# its path neighbours, where 80 um lay between them. For each endpoint still
# under zero, the gate on its worst path with the largest detour, if over
# the given length, goes to the midpoint between the driver of its path input
# and its path load. The legalizer then sets it down and its nets are routed
# again, so only the next round's timing judges the move.
proc pin_centre {block pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc move_detoured_cells {min_detour_um report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  set moves [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]

  # Collect each path's gates with their neighbours first, since a slack
  # query frees the path objects
  set candidates {}
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    set endpoint [get_full_name [lindex $pins 0]]
    set best {}
    for {set index 1} {$index + 2 < [llength $pins]} {incr index} {
      set output [lindex $pins $index]
      set input [lindex $pins [expr {$index + 1}]]
      if {[$output is_top_level_port] || [$input is_top_level_port]} {
        break
      }
      if {![$output is_driver] || [$output instance] ne [$input instance]} {
        continue
      }

      # Stop at the startpoint, before the clock path
      set inst [sta::sta_to_db_inst [$output instance]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
        break
      }
      if {[string match TIE* $master] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [pin_centre $block [lindex $pins [expr {$index - 1}]]] load_x load_y
      lassign [pin_centre $block [lindex $pins [expr {$index + 2}]]] driver_x driver_y
      lassign [pin_centre $block $output] x y
      set detour [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($x - $load_x) + abs($y - $load_y)
                        - abs($load_x - $driver_x) - abs($load_y - $driver_y)}]
      if {$best eq "" || $detour > [lindex $best 1]} {
        set best [list $inst $detour [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
      }
    }
    if {$best ne ""} {
      lappend candidates [list $endpoint {*}$best]
    }
  }

  # Move each chosen gate once
  foreach candidate $candidates {
    lassign $candidate endpoint inst detour x y
    set name [$inst getName]
    if {$detour < $min_detour_um * $dbu || [dict exists $moves $name]} {
      puts $report [format "kept %s on the path to %s: detour %.1f um" $name $endpoint [expr {$detour / double($dbu)}]]
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    dict set moves $name 1
    puts $report [format "moved %s (%s) on the path to %s: detour %.1f um, from (%.2f, %.2f) to (%.2f, %.2f) um" \
      $name [[$inst getMaster] getName] $endpoint [expr {$detour / double($dbu)}] \
      [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
      [expr {($x - $width / 2) / double($dbu)}] [expr {($y - $height / 2) / double($dbu)}]]
  }
  close $report
  puts "eco: [llength $candidates] failing endpoints looked at, [dict size $moves] detoured gates moved"
  return [dict size $moves]
}

# Buffers for the loads of nets that break the slew limit
# The resizer's repair_design finds these nets but leaves them as they are on
# a routed database. Each such net gets one buffer, placed at the centre of
# its failing load pins, which drives those pins alone; the detailed placer
# then sets it down in a free site. The report is read line by line, and a
# line that is not understood stops the stage.
proc slew_buffers {buffer_cell report_file prefix} {
  report_check_types -max_slew -violators -digits 3 > $report_file
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set loads {}
  set drivers {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "eco: slew report line not understood: $line"
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      error "eco: slew violation on $pin_name, which is not one pin"
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]

    # Take every load of a net whose driver is over the limit
    # The buffer then goes beside the driver, which sees only its input.
    if {[get_property $pin direction] eq "output"} {
      dict set drivers $net_name $pin_name
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        dict set loads $net_name [get_full_name $load] 1
      }
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      error "eco: slew violation on $pin_name, which is neither a driver nor a load"
    }
    dict set loads $net_name $pin_name 1
  }
  set block [ord::get_db_block]
  set count 0
  dict for {net_name pins} $loads {
    # Serve clock-gate enables, which the tree marks CLOCK, but no net that
    # drives a clock pin
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    if {[llength $sta_net] != 1} {
      error "eco: slew violation on net $net_name, which is not one net"
    }
    set db_net [sta::sta_to_db_net $sta_net]
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        error "eco: slew violation on net $net_name, which drives a clock pin and which this repair does not serve"
      }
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
    if {[dict exists $drivers $net_name]} {
      set inst [[sta::sta_to_db_inst [[get_pins [string map {[ \\[ ] \\]} [dict get $drivers $net_name]]] instance]] getBBox]
      set x [expr {([$inst xMin] + [$inst xMax]) / 2.0 / $dbu}]
      set y [expr {([$inst yMin] + [$inst yMax]) / 2.0 / $dbu}]
    }
    incr count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [string map {[ \\[ ] \\]} $net_name]] -load_pins $pin_list \
      -location [list $x $y] -buffer_name ${prefix}_slew_$count -net_name ${prefix}_slew_net_$count
    puts "eco: slew buffer ${prefix}_slew_$count at ([format %.2f $x], [format %.2f $y]) um drives $n loads of $net_name"
  }
  puts "eco: $count slew buffers"
  return $count
}

# Clock leaf balancing on the routed clock nets
# The tree balances its leaves on placement estimates, and once routed some
# leaf branches of port registers arrive far from the clock's mean, against
# which the port budgets count. A leaf buffer that drives such a register
# more than the band early is returned, to get a delay stage in front of all
# its sinks, placed beside it, so that the net between the two stays within
# pin reach of the clock-layer rule. A leaf buffer or clock gate whose latest sink comes
# more than half the band past the mean changes to its LVT flavor, which moves
# no wire. Arrivals are the midpoints of the early and late latencies at the
# slow corner, as the SDC helper measures them.
proc clock_sink_arrivals {corner} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set arrivals $clock [get_full_name $pin] [dict get $corners $corner]
      }
    }
  }
  return $arrivals
}
proc clock_means {arrivals} {
  set means {}
  dict for {clock pins} $arrivals {
    set values [dict values $pins]
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
proc excluded_port {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc port_register_pins {ports_excluded} {
  set registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![excluded_port [get_full_name $port] $ports_excluded]} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![excluded_port [get_full_name $port] $ports_excluded]} {
      lappend outputs $port
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    foreach clock_pin {CLK clk} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$clock_pin]
      if {[llength $pin] == 1} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}
proc iterm_pin {iterm} {
  set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}
proc leaf_sink_arrivals {leaf_net corner} {
  # Bring the arrivals up to date after a cell change.
  sta::worst_slack_cmd max
  set found {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [iterm_pin $iterm]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      if {[dict exists $corners $corner]} {
        lappend found [dict get $corners $corner]
      }
    }
  }
  return $found
}
proc report_clock_sinks {report label arrivals port_pins} {
  dict for {clock pins} $arrivals {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_offset 0
    set ports 0
    foreach pin_name $port_pins {
      if {[dict exists $pins $pin_name]} {
        set port_offset [expr {max($port_offset, abs([dict get $pins $pin_name] - $mean))}]
        incr ports
      }
    }
    set line [format "%s %s: %d sinks %.1f..%.1f ps, mean %.1f ps, %d port registers within %.1f ps of the mean" $clock $label \
      [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
      [expr {$mean * 1e12}] $ports [expr {$port_offset * 1e12}]]
    puts $report $line
    puts "eco: $line"
  }
}
proc balance_clock_leaves {corner band_ps ports_excluded report_file} {
  set block [ord::get_db_block]
  set arrivals [clock_sink_arrivals $corner]
  set means [clock_means $arrivals]
  set port_pins [port_register_pins $ports_excluded]
  set band [expr {$band_ps * 1e-12}]
  set half [expr {$band / 2.0}]
  set report [open $report_file w]
  puts $report "clock leaf balancing at the $corner corner, band $band_ps ps"
  report_clock_sinks $report before $arrivals $port_pins

  # Sort port registers by leaf driver
  set early {}
  foreach pin_name $port_pins {
    foreach clock [dict keys $arrivals] {
      if {![dict exists $arrivals $clock $pin_name]} {
        continue
      }
      set offset [expr {[dict get $arrivals $clock $pin_name] - [dict get $means $clock]}]
      if {$offset >= -$band} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {[string match BUF* [[$driver getMaster] getName]]} {
            dict set early [$driver getName] [list $clock $net]
          }
        }
      }
    }
  }

  # Speed up late leaves by flavor
  set swapped 0
  set late_leaves {}
  set leaf_clock {}
  dict for {clock pins} $arrivals {
    set mean [dict get $means $clock]
    dict for {pin_name time} $pins {
      if {$time - $mean <= $half} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set late_leaves [[$iterm getInst] getName] $net
          dict set leaf_clock [[$iterm getInst] getName] $clock
        }
      }
    }
  }
  dict for {name net} $late_leaves {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|ICG)\S*_ASAP7_75t_)R$} $master -> stem]} {
      continue
    }
    set before [leaf_sink_arrivals $net $corner]
    set cell [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
    replace_cell $cell [lindex [get_lib_cells */${stem}L] 0]
    set after [leaf_sink_arrivals $net $corner]
    if {[tcl::mathfunc::min {*}$after] < [dict get $means [dict get $leaf_clock $name]] - $band} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts $report [format "flavor %s kept: an early sink would leave the band" $name]
      continue
    }
    puts $report [format "flavor %s %s -> %sL: sinks %.1f..%.1f ps -> %.1f..%.1f ps" $name $master $stem \
      [expr {[tcl::mathfunc::min {*}$before] * 1e12}] [expr {[tcl::mathfunc::max {*}$before] * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$after] * 1e12}] [expr {[tcl::mathfunc::max {*}$after] * 1e12}]]
    incr swapped
  }

  # Report the clocks after balancing
  report_clock_sinks $report after [clock_sink_arrivals $corner] $port_pins
  close $report
  puts "eco: clock leaves balanced, [dict size $early] early leaf buffers to delay, $swapped leaf cells changed to LVT"
  return $early
}

# Delay early leaf buffers
# The buffers go in after global_route -start_incremental, as the slew
# buffers do, so that the router sees their nets made.
proc delay_clock_leaves {early corner delay_cell report_file} {
  set block [ord::get_db_block]
  set report [open $report_file a]
  set delayed 0
  dict for {name entry} $early {
    lassign $entry clock net
    set inst [$block findInst $name]
    set before [leaf_sink_arrivals $net $corner]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [iterm_pin $iterm]
      }
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    incr delayed
    insert_buffer -buffer_cell $delay_cell -net [get_nets [string map {[ \\[ ] \\]} [string map {\\ ""} [$net getName]]]] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_delay_$delayed -net_name eco_clock_delay_net_$delayed
    # The new net is found through a load, since insert_buffer adds a number
    # to the name that it is given.
    set after [leaf_sink_arrivals [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] $corner]
    puts $report [format "delay %s with eco_clock_delay_%d: %d sinks %.1f..%.1f ps -> %.1f..%.1f ps (new net unrouted)" \
      $name $delayed [llength $loads] \
      [expr {[tcl::mathfunc::min {*}$before] * 1e12}] [expr {[tcl::mathfunc::max {*}$before] * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$after] * 1e12}] [expr {[tcl::mathfunc::max {*}$after] * 1e12}]]
  }
  close $report
  puts "eco: $delayed leaf buffers delayed by a $delay_cell each"
  return $delayed
}

# Hold endpoints from the one-corner sessions
# With both corners loaded the repair sees a few ps more hold slack at FF
# than sign-off's one-corner session does (run 022: -1.9 ps on one shift
# endpoint that this session counted as repaired). Each endpoint that a
# session of flow/eco_timing.tcl found under the floor gets delay buffers in
# front of its pin, about 10 ps each at FF, unless its setup slack here is
# under the guard.
proc mend_hold_endpoints {timing_dir mode floor_ps margin_ps delay_cell guard_ps report_file prefix} {
  set worst {}
  set lists [glob -nocomplain $timing_dir/hold_${mode}_*.txt]
  if {[llength $lists] == 0} {
    error "eco: no hold endpoint lists for $mode in $timing_dir"
  }
  foreach list_file $lists {
    set channel [open $list_file]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
        error "eco: $list_file: line not understood: $line"
      }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    close $channel
  }

  set report [open $report_file w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {name slack} $worst {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts $report "$name: $slack ps, a port or no single pin, not mended"
      continue
    }
    set setup_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    set setup [expr {$setup_end eq "" ? 1e6 : [$setup_end slack] * 1e12}]
    if {$setup < $guard_ps} {
      puts $report [format "%s: hold %s ps, setup %.1f ps under the %s ps guard, not mended" $name $slack $setup $guard_ps]
      continue
    }
    set count [expr {min(4, int(ceil(($floor_ps + $margin_ps - $slack) / 10.0)))}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set load $pin
    for {set index 0} {$index < $count} {incr index} {
      incr added
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $load] -load_pins [list $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_hold_$added -net_name ${prefix}_hold_net_$added
      # Take the new buffer's input through the net that now drives the load
      set driver ""
      foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $load]] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "eco: no delay buffer found in front of $name"
      }
      set load [iterm_pin [$driver findITerm A]]
    }
    puts $report [format "%s: hold %s ps, setup %.1f ps, %d x %s" $name $slack $setup $count $delay_cell]
  }
  close $report
  puts "eco: $added hold delay buffers for [dict size $worst] endpoints under the floor"
  return $added
}

# Clock leaves over the slew limit
# The tree sizes its leaf buffers for arrival alone, and a small one beside
# its gate can drive a far cluster too slowly (run 022: a BUFx2 gave 63.8 ps
# at TT on 14 pins 21 um away, against 60 ps). Each leaf buffer that drives a
# clock pin listed by the TT session goes up one size, in its own flavor.
proc upsize_slow_leaves {timing_dir sizes report_file} {
  set list_file $timing_dir/clock_slew_func_TT.txt
  if {![file exists $list_file]} {
    error "eco: no clock slew list $list_file"
  }
  set block [ord::get_db_block]
  set drivers {}
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
      error "eco: $list_file: line not understood: $line"
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![dict exists $drivers [$driver getName]] || $slew > [dict get $drivers [$driver getName]]} {
          dict set drivers [$driver getName] $slew
        }
      }
    }
  }
  close $channel

  set report [open $report_file w]
  set resized 0
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
      puts $report "$name ($master): $slew ps, not a buffer, kept"
      continue
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      puts $report "$name ($master): $slew ps, no larger size, kept"
      continue
    }
    set new_master [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
    set lib_cell [lindex [get_lib_cells */$new_master] 0]
    if {$lib_cell eq ""} {
      error "eco: no Liberty cell $new_master"
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] $lib_cell
    puts $report "$name: $slew ps, $master to $new_master"
    incr resized
  }
  close $report
  puts "eco: $resized clock leaf buffers one size up for slew"
  return $resized
}
