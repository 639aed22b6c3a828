# Excursions on failing setup paths

set ::excursion_far_inputs {}

# A gate with one critical input and slack on the others can sit beside its
# other inputs, far from its load, so that the critical signal runs out to it
# and back. In run 057 each of the four endpoints that failed after the
# flavor swaps (llr_ready to llr_data[38], [46], [2] and [25], -24.1 ps at
# worst) ran from the llr_ready buffers at x = 169 um east to an OA211
# beside the LLR store (x = 201 to 287 um) and back west to its port
# register (x = 118 to 163 um): 235 um of wire where 38 um lay between the
# ends. No single gate is off the line between its two path neighbours, so
# the detour move does not see it. The OA211's other inputs had 86 ps of
# slack or more.
#
# For each endpoint still under zero, the stretch of its worst path with
# the largest excursion (wire along the path less the distance between the
# stretch's ends), if over the given length, is straightened. A buffer
# inside it that drives other loads too stays where it is, and the path's
# next pin is taken from the buffer's input net, which carries the same
# value; a buffer left without a load is removed. The other gates inside the
# stretch, each with one load, go to even steps on the line between its ends.
# The legalizer then sets them down and their nets are routed again, so only
# the next round's timing judges the change.
#
# A moved gate's other inputs then run the way back instead. In run 059 two
# of them broke the 320 ps slew limit at SS (412 ps at the OA211 of
# llr_data[38], 150 um from the AO21x1 that drives it, and 345 ps at the
# eight store entries beside an INVx1 whose net now reached 81 um to a moved
# OA211). So every other input of a moved gate that lands farther than the
# given length from its driver gets a buffer beside the driver, which drives
# the long wire alone (buffer_excursion_inputs, after the router has
# started its incremental run, as for the slew buffers).

proc excursion_centre {block pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net: input instance terminals and output ports
proc excursion_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Wire along stages i to j less the distance between them
proc stretch_excursion {stages i j} {
  set along 0
  lassign [lindex $stages $i 1] x0 y0
  lassign [list $x0 $y0] px py
  for {set k [expr {$i + 1}]} {$k <= $j} {incr k} {
    lassign [lindex $stages $k 1] x y
    set along [expr {$along + abs($x - $px) + abs($y - $py)}]
    lassign [list $x $y] px py
  }
  return [expr {$along - abs($px - $x0) - abs($py - $y0)}]
}

proc straighten_excursions {min_excursion_um far_input_um report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]

  # Collect each path's stages first, since a slack query frees the path
  # objects. A stage is a gate on the path with its path input and output
  # terminals; the first entry is the endpoint, the last the startpoint.
  set paths {}
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    set endpoint [lindex $pins 0]
    # An output port takes no new driver here, so a stretch never ends on it
    if {[$endpoint is_top_level_port]} {
      set stages [list [list port [excursion_centre $block $endpoint] {} {} {}]]
    } else {
      set stages [list [list end [excursion_centre $block $endpoint] [sta::sta_to_db_pin $endpoint] {} {}]]
    }
    set start {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set output [lindex $pins $index]
      if {[$output is_top_level_port]} {
        set start [list start [excursion_centre $block $output] {} {} {}]
        break
      }
      if {$index + 1 == [llength $pins]} {
        break
      }
      set input [lindex $pins [expr {$index + 1}]]
      if {![$output is_driver] || [$input is_top_level_port] || [$output instance] ne [$input instance]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$output instance]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
        set start [list start [excursion_centre $block $output] {} {} {}]
        break
      }
      set kind fixed
      if {![string match TIE* $master] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
        set out_net [[sta::sta_to_db_pin $output] getNet]
        set in_net [[sta::sta_to_db_pin $input] getNet]
        if {[excursion_loads $out_net] == 1} {
          set kind move
        } elseif {[regexp {^BUFx} $master] && [llength [$in_net getBTerms]] == 0} {
          set kind bypass
        }
      }
      lappend stages [list $kind [excursion_centre $block $output] [sta::sta_to_db_pin $input] \
        [sta::sta_to_db_pin $output] $inst]
    }
    if {$start eq ""} {
      continue
    }
    lappend stages $start
    lappend paths [list [get_full_name $endpoint] $stages]
  }

  set moved [dict create]
  set path_inputs [dict create]
  set bypassed {}
  set straightened 0
  foreach path $paths {
    lassign $path endpoint stages
    # Find the stretch with the largest excursion whose inner stages can all
    # be moved or bypassed; stage i is nearer the endpoint than stage j
    set best {}
    set count [llength $stages]
    set first [expr {[lindex $stages 0 0] eq "port" ? 1 : 0}]
    for {set i $first} {$i < $count - 2} {incr i} {
      set along 0
      lassign [lindex $stages $i 1] x0 y0
      lassign [list $x0 $y0] px py
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $stages $j 1] x y
        set along [expr {$along + abs($x - $px) + abs($y - $py)}]
        lassign [list $x $y] px py
        set excursion [expr {$along - abs($x - $x0) - abs($y - $y0)}]
        if {$j > $i + 1 && ($best eq "" || $excursion > [lindex $best 2])} {
          set best [list $i $j $excursion]
        }
        set kind [lindex $stages $j 0]
        if {$kind ne "move" && $kind ne "bypass"} {
          break
        }
        if {[dict exists $moved [[lindex $stages $j 4] getName]]} {
          break
        }
      }
    }
    # Excursion only grows as a stretch widens, so take the narrowest
    # stretch inside it that keeps all but 5 um or 5% of it, whichever is
    # more: the ends then sit where the path turns, and the gates beside
    # them, a few um apart, stay
    if {$best ne ""} {
      lassign $best i j excursion
      set keep [expr {$excursion - max(5 * $dbu, 0.05 * $excursion)}]
      while {1} {
        if {$j - 1 > $i + 1 && [stretch_excursion $stages $i [expr {$j - 1}]] >= $keep} {
          incr j -1
        } elseif {$i + 1 < $j - 1 && [stretch_excursion $stages [expr {$i + 1}] $j] >= $keep} {
          incr i
        } else {
          break
        }
      }
      set best [list $i $j [stretch_excursion $stages $i $j]]
    }
    if {$best eq "" || [lindex $best 2] < $min_excursion_um * $dbu} {
      set shown [expr {$best eq "" ? 0.0 : [lindex $best 2] / double($dbu)}]
      puts $report [format "kept the path to %s: largest excursion %.1f um" $endpoint $shown]
      continue
    }
    lassign $best i j excursion
    lassign [lindex $stages $i 1] end_x end_y
    lassign [lindex $stages $j 1] start_x start_y

    # Walk from the start of the stretch toward the endpoint. source is the
    # net that carries the path's value into the next stage.
    set source [[lindex $stages [expr {$j - 1}] 2] getNet]
    set movers {}
    for {set k [expr {$j - 1}]} {$k > $i} {incr k -1} {
      lassign [lindex $stages $k] kind centre input output inst
      if {$kind eq "bypass"} {
        # The buffer keeps its other loads, and the value goes on from source
        lappend bypassed $inst
        puts $report [format "  %s (%s) bypassed on the path to %s" [$inst getName] [[$inst getMaster] getName] $endpoint]
        continue
      }
      if {[$input getNet] ne $source} {
        set old [[$input getNet] getName]
        $input disconnect
        $input connect $source
        puts $report [format "  %s/%s taken from %s in place of %s" [$inst getName] [[$input getMTerm] getName] \
          [$source getName] $old]
      }
      lappend movers $inst
      dict set path_inputs "[$inst getName]/[[$input getMTerm] getName]" 1
      set source [$output getNet]
    }
    # The endpoint side of the stretch takes the value from the last stage
    set last_input [lindex $stages $i 2]
    if {[$last_input getNet] ne $source} {
      set old [[$last_input getNet] getName]
      $last_input disconnect
      $last_input connect $source
      puts $report [format "  %s/%s taken from %s in place of %s" [[$last_input getInst] getName] \
        [[$last_input getMTerm] getName] [$source getName] $old]
    }
    # Even steps on the line from the start of the stretch to its end
    set steps [expr {[llength $movers] + 1}]
    set step 0
    foreach inst $movers {
      incr step
      set x [expr {$start_x + ($end_x - $start_x) * $step / $steps}]
      set y [expr {$start_y + ($end_y - $start_y) * $step / $steps}]
      lassign [$inst getLocation] old_x old_y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      dict set moved [$inst getName] 1
      puts $report [format "  moved %s (%s) from (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
        [[$inst getMaster] getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {($x - $width / 2) / double($dbu)}] [expr {($y - $height / 2) / double($dbu)}]]
    }
    incr straightened
    puts $report [format "straightened the path to %s: excursion %.1f um over %d stages" $endpoint \
      [expr {$excursion / double($dbu)}] [expr {$j - $i - 1}]]
  }

  # Remove bypassed buffers left without a load
  set removed 0
  foreach inst [lsort -unique $bypassed] {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [excursion_loads $net] == 0} {
      puts $report "  removed [$inst getName], left without a load"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  # Note the other inputs of each moved gate that now lie far from their
  # drivers
  set ::excursion_far_inputs {}
  foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [dict exists $path_inputs "$name/[[$iterm getMTerm] getName]"]} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver_box [$driver getBBox]
      set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far_input_um * $dbu} {
        lappend ::excursion_far_inputs [list "$name/[[$iterm getMTerm] getName]" [expr {double($driver_x) / $dbu}] \
          [expr {double($driver_y) / $dbu}] [expr {double($distance) / $dbu}]]
      }
    }
  }
  close $report
  puts "eco: [llength $paths] failing endpoints looked at, $straightened paths straightened, [dict size $moved] gates moved, $removed bypassed buffers removed, [llength $::excursion_far_inputs] inputs left far from their drivers"
  return [dict size $moved]
}

# Buffer beside its driver each input that straightening left far from it
proc buffer_excursion_inputs {buffer_cell report_file prefix} {
  set report [open $report_file a]
  set count 0
  foreach entry $::excursion_far_inputs {
    lassign $entry iterm_name x y distance
    set pin [get_pins [string map {[ \\[ ] \\]} $iterm_name]]
    if {[llength $pin] != 1} {
      error "eco: no single pin $iterm_name to buffer"
    }
    incr count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name ${prefix}_far_$count -net_name ${prefix}_far_net_$count
    puts $report [format "  buffer %s_far_%d at (%.2f, %.2f) um drives %s, %.1f um from its driver" $prefix $count $x $y \
      $iterm_name $distance]
  }
  close $report
  puts "eco: $count far inputs of straightened gates buffered"
  return $count
}
