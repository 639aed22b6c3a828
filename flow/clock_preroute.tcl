# Raker-ICE clock pre-route

# Boxes that cover an area outside the given windows
# area: {x0 y0 x1 y1}; windows: boxes, which may overlap one another and
# reach past the area.
proc clock_preroute_cover {area windows} {
  lassign $area die_x0 die_y0 die_x1 die_y1
  set clipped {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set x0 [expr {max($x0, $die_x0)}]
    set y0 [expr {max($y0, $die_y0)}]
    set x1 [expr {min($x1, $die_x1)}]
    set y1 [expr {min($y1, $die_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set windows $clipped
  set edges [list $die_y0 $die_y1]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]

  # Sweep the bands between window edges
  # Each band is the die width less the windows that span it, and a gap that
  # continues from the band below grows instead of starting a new box.
  set gaps {}
  set boxes {}
  set active {}
  set next 0
  set count [llength $windows]
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set band_y0 [lindex $edges $index]
    while {$next < $count && [lindex $windows $next 1] <= $band_y0} {
      lappend active [lindex $windows $next]
      incr next
    }
    set active [lsearch -all -inline -index 3 -integer -not -exact $active $band_y0]
    set spans {}
    foreach window $active {
      lappend spans [list [lindex $window 0] [lindex $window 2]]
    }
    set band_gaps {}
    set from $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $from} {
        lappend band_gaps [list $from $x0]
      }
      set from [expr {max($from, $x1)}]
    }
    if {$from < $die_x1} {
      lappend band_gaps [list $from $die_x1]
    }
    set open {}
    foreach gap $band_gaps {
      if {[dict exists $gaps $gap]} {
        dict set open $gap [dict get $gaps $gap]
      } else {
        dict set open $gap $band_y0
      }
    }
    dict for {gap start} $gaps {
      if {![dict exists $open $gap]} {
        lappend boxes [list [lindex $gap 0] $start [lindex $gap 1] $band_y0]
      }
    }
    set gaps $open
  }
  dict for {gap start} $gaps {
    lappend boxes [list [lindex $gap 0] $start [lindex $gap 1] $die_y1]
  }
  return $boxes
}

# Block M2 to M5 outside the given windows
proc clock_preroute_block_lower {windows} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set boxes [clock_preroute_cover [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]

  # Block the lower layers
  set obstructions {}
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach box $boxes {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  puts "clock_preroute: [llength $windows] pin windows open, [llength $boxes] boxes blocked on each of M2 to M5"
  return $obstructions
}

# Hide a net's guides and return them
proc clock_preroute_take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  return $guides
}

# Give a net back the guides that clock_preroute_take_guides returned
proc clock_preroute_give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    if {$to_term} {
      $made setIsConnectedToTerm 1
    }
  }
}

# Route the clock trunks ahead of the signals
# A trunk net whose pins lie a few microns apart is otherwise joined on M2
# to M5, because that takes fewer vias than a climb to M6 and back. Each
# pin gets a window, and the trunks route alone with the lower layers
# blocked outside the windows. The router has no net filter, so every other
# net's guides are hidden meanwhile. The router keeps a routed net's wires
# when the signals route.
# trunks: the trunk nets, whose guides already lie on M6 and M7 with stacks
# at their pins. route_args: the flow's detailed_route arguments. margin:
# the window around each pin, in database units.
proc clock_preroute {trunks route_args margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set trunk_ids {}
  foreach net $trunks {
    dict set trunk_ids [$net getId] 1
  }

  # Hide every other net's guides
  set signal_guides {}
  set hidden_guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk_ids [$net getId]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      error "clock_preroute: signal net [$net getName] is routed already"
    }
    set guides [clock_preroute_take_guides $net]
    if {[llength $guides]} {
      lappend signal_guides [list $net $guides]
      incr hidden_guides [llength $guides]
    }
  }
  puts "clock_preroute: guides of [llength $signal_guides] signal nets hidden ($hidden_guides guides)"

  # Open a window around each trunk pin
  set windows {}
  foreach net $trunks {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {max([$die xMin], [$box xMin] - $margin)}] \
        [expr {max([$die yMin], [$box yMin] - $margin)}] \
        [expr {min([$die xMax], [$box xMax] + $margin)}] \
        [expr {min([$die yMax], [$box yMax] + $margin)}]]
    }
  }

  # Route the trunks alone
  set obstructions [clock_preroute_block_lower $windows]
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set unrouted {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "clock_preroute: [llength $unrouted] trunk nets left unrouted: [lrange $unrouted 0 9]"
  }
  puts "clock_preroute: [llength $trunks] trunk nets routed ahead of the signals"

  # Give the signal nets their guides back
  foreach entry $signal_guides {
    clock_preroute_give_guides {*}$entry
  }
}

# Find the trunk nets of each clock
# The walk follows buffers, inverters and clock gates down from each clock
# pin. A net that drives no register, latch or SRAM clock pin lies above the
# last buffer level.
proc clock_preroute_trunks {ports} {
  set block [ord::get_db_block]
  set trunks {}
  foreach port $ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set drives_sink 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDFH|DFF|DLL)} $master] || [string match fakeram* $master]} {
          set drives_sink 1
        }
      }
      if {!$drives_sink} {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

# Metal boxes of a net's routed wire below M6
# Returns {layer_name x0 y0 x1 y1} for each wire, patch and via metal on M1
# to M5, read with wire_shapes (scripts/wire_shapes.tcl).
proc clock_preroute_lower_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach shape [wire_shapes $wire] {
    lassign $shape layer_name is_via x0 y0 x1 y1 via
    if {$is_via} {
      lassign $via tech_via vx vy
      foreach box [$tech_via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getName] in {M6 M7 M8 M9 Pad}} {
          continue
        }
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
          [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
      }
    } elseif {$layer_name ni {M6 M7 M8 M9 Pad}} {
      lappend boxes [list $layer_name $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

# Trunk nets with a lower-layer shape beyond their pins' reach
# The test of scripts/rule_counts.tcl: a wire, patch or via below M6 counts
# as pin access only when it lies inside a pin box of its own net grown by
# the reach (database units).
proc clock_preroute_strays {trunks reach} {
  set strays {}
  foreach net $trunks {
    set pin_boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set away 0
    foreach shape [clock_preroute_lower_boxes $net] {
      lassign $shape layer_name x0 y0 x1 y1
      set near 0
      foreach box $pin_boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr away
      }
    }
    if {$away} {
      lappend strays $net
    }
  }
  return $strays
}

# Trunk nets that a pass may route again
# Every trunk, before the signals route and after the ECO. The detailed
# route of the signals can also move a lifted trunk below M6, as it did to
# one net in run 048, which no ECO trunk pass took up while only the nets
# with a new global route were candidates.
proc clock_preroute_candidates {trunks signals_routed} {
  return $trunks
}

# Pin windows of a net
proc clock_preroute_windows {net margin} {
  set die [[ord::get_db_block] getDieArea]
  set windows {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr {max([$die xMin], [$box xMin] - $margin)}] \
      [expr {max([$die yMin], [$box yMin] - $margin)}] \
      [expr {min([$die xMax], [$box xMax] + $margin)}] \
      [expr {min([$die yMax], [$box yMax] + $margin)}]]
  }
  return $windows
}

# Pick the nets of one pass
# No two nets of a pass have windows closer than gap, so that no net of the
# pass can pass through another's window: between them lies an obstruction
# at least that wide. Nets with the most pins go first; the rest wait for a
# later pass.
proc clock_preroute_group {nets margin gap} {
  set order {}
  foreach net $nets {
    lappend order [list $net [llength [$net getITerms]]]
  }
  set chosen {}
  set taken {}
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set net [lindex $entry 0]
    set windows [clock_preroute_windows $net $margin]
    set clash 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
          set clash 1
          break
        }
      }
      if {$clash} {
        break
      }
    }
    if {!$clash} {
      lappend chosen $net
      lappend taken {*}$windows
    }
  }
  return $chosen
}

# Lift trunk guides to M6 and M7
# The global router routes the trunks with the signal layers, because held
# to M6 and M7 it detoured them badly (run 009). Each trunk keeps its global
# path, moved onto both trunk layers, and a stack of every layer in the
# gcells of its pins, so that the detailed router can reach the pins. A net
# lifted already keeps the same guides.
proc clock_preroute_lift {nets} {
  set tech [ord::get_db_tech]
  set trunk_layers [list [$tech findLayer M6] [$tech findLayer M7]]
  set stack_names {M1 M2 M3 M4 M5 M6 M7}
  foreach net $nets {
    set paths {}
    set pins {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$guide isConnectedToTerm]} {
        lappend pins $corners
      }
      if {[$guide getLayer] eq [$guide getViaLayer]} {
        lappend paths $corners
      }
      odb::dbGuide_destroy $guide
    }
    foreach corners [lsort -unique $paths] {
      set box [odb::new_Rect {*}$corners]
      foreach layer $trunk_layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
    }
    foreach corners [lsort -unique $pins] {
      set box [odb::new_Rect {*}$corners]
      for {set index 0} {$index < [llength $stack_names]} {incr index} {
        set layer [$tech findLayer [lindex $stack_names $index]]
        set above [$tech findLayer [lindex $stack_names [expr {min($index + 1, [llength $stack_names] - 1)}]]]
        set guide [odb::dbGuide_create $net $layer $above $box 0]
        if {$index == 0} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
  }
}

# Pin outline of a net: {x0 y0 x1 y1}, or {} for a net without pins
proc clock_preroute_pin_outline {net} {
  set outline {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    if {$outline eq ""} {
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $outline x0 y0 x1 y1
      set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $outline
}

# Route some trunk nets again with only their own windows open
# The nets lose their wires, get lifted guides and route alone, as in
# clock_preroute, but M2 to M5 are blocked only in a ring of width ring
# around each of their pin windows, so that they can leave a window only on
# M6 or M7. The rings stay open in the other windows of these nets and
# around the lower shapes of the nets that keep their wires (grown by the
# layer's clearance in the dict clearance), which would otherwise lie under
# an obstruction.
# With signals_routed 0 the signals have no wires yet and their guides are
# hidden, and the nets that keep their wires are the other trunks. With 1
# (after the ECO) every net keeps its wires and guides, and the nets that
# keep their wires are those whose pin outline comes within detour of a
# ring.
proc clock_preroute_again {trunks nets route_args margin clearance ring {signals_routed 0} {detour 5000}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set again {}
  foreach net $nets {
    dict set again [$net getId] 1
  }
  set trunk_ids {}
  foreach net $trunks {
    dict set trunk_ids [$net getId] 1
  }

  # Hide the signals' guides while they are unrouted
  set signal_guides {}
  if {!$signals_routed} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $trunk_ids [$net getId]]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        error "clock_preroute: signal net [$net getName] is routed already"
      }
      set guides [clock_preroute_take_guides $net]
      if {[llength $guides]} {
        lappend signal_guides [list $net $guides]
      }
    }
  }
  clock_preroute_lift $nets

  # Windows of the nets to route, and the rings around them
  set windows {}
  set areas {}
  foreach net $nets {
    foreach window [clock_preroute_windows $net $margin] {
      lappend windows $window
      lassign $window x0 y0 x1 y1
      lappend areas [list [expr {max([$die xMin], $x0 - $ring)}] [expr {max([$die yMin], $y0 - $ring)}] \
        [expr {min([$die xMax], $x1 + $ring)}] [expr {min([$die yMax], $y1 + $ring)}]]
    }
  }

  # Keep room around the lower shapes of the nets that keep their wires
  # The rings are found through a grid of 10 um buckets.
  set keep {}
  if {$signals_routed} {
    set bucket 10000
    set grid {}
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      for {set bx [expr {($x0 - $detour) / $bucket}]} {$bx <= ($x1 + $detour) / $bucket} {incr bx} {
        for {set by [expr {($y0 - $detour) / $bucket}]} {$by <= ($y1 + $detour) / $bucket} {incr by} {
          dict lappend grid [list $bx $by] $area
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $again [$net getId]] || [$net getWire] eq "NULL"} {
        continue
      }
      set outline [clock_preroute_pin_outline $net]
      if {$outline eq ""} {
        continue
      }
      lassign $outline nx0 ny0 nx1 ny1
      set near 0
      for {set bx [expr {$nx0 / $bucket}]} {$bx <= $nx1 / $bucket && !$near} {incr bx} {
        for {set by [expr {$ny0 / $bucket}]} {$by <= $ny1 / $bucket && !$near} {incr by} {
          if {![dict exists $grid [list $bx $by]]} {
            continue
          }
          foreach area [dict get $grid [list $bx $by]] {
            lassign $area ax0 ay0 ax1 ay1
            if {$nx0 - $detour < $ax1 && $ax0 < $nx1 + $detour && $ny0 - $detour < $ay1 && $ay0 < $ny1 + $detour} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} {
        lappend keep $net
      }
    }
  } else {
    foreach net $trunks {
      if {![dict exists $again [$net getId]]} {
        lappend keep $net
      }
    }
  }
  set holes {M2 {} M3 {} M4 {} M5 {}}
  foreach net $keep {
    foreach shape [clock_preroute_lower_boxes $net] {
      lassign $shape layer_name x0 y0 x1 y1
      if {[dict exists $holes $layer_name]} {
        set room [dict get $clearance $layer_name]
        dict lappend holes $layer_name [list [expr {$x0 - $room}] [expr {$y0 - $room}] \
          [expr {$x1 + $room}] [expr {$y1 + $room}]]
      }
    }
  }

  # Block M2 to M5 in each ring outside the windows and holes
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set obstructions {}
  set counts {}
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set open [concat $windows [dict get $holes $layer_name]]
    foreach area $areas {
      foreach box [clock_preroute_cover $area $open] {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        dict incr counts $layer_name
      }
    }
  }
  puts "clock_preroute: [llength $nets] trunk nets to route again, [llength $windows] pin windows open,\
    lower shapes of [llength $keep] nets kept clear,\
    obstructions [join [lmap {layer count} $counts {format "%s %d" $layer $count}] {, }]"

  # Route them alone
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "clock_preroute: [llength $unrouted] trunk nets left unrouted: [lrange $unrouted 0 9]"
  }
  foreach entry $signal_guides {
    clock_preroute_give_guides {*}$entry
  }
}
