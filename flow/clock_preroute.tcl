# Raker-ICE clock pre-route

# Block M2 to M5 outside the given windows
proc clock_preroute_block_lower {windows} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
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
