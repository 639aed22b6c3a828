# Raker-ICE pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set eighth [expr {([$core xMax] - [$core xMin]) / 8.0}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Share the geometry with span_interval
# The flow sources this file inside a procedure, so these are made global.
foreach name {core eighth centre_x centre_y} {
  set ::$name [set $name]
}

# Pins on M5 at the north and south edges, M4 at the west edge
set layers {north M5 south M5 west M4}
set pitch [expr {round(0.096 * $dbu)}]
set pin_length 0.240

# Expand a bus range such as fill_tag[0:27]
proc expand_pins {word} {
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $word]
}

# Read the pin order
set order_file $::env(FLOW_SCRIPTS)/pin_order.cfg
set channel [open $order_file r]
set groups {}
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(north|south|west)\s+(eighth\s+[0-7]|centre|band east|band|north half|south half)\s+(.+)$} $line -> edge span words]} {
    error "pins: cannot read '$line' in $order_file"
  }
  set names {}
  foreach word $words {
    lappend names {*}[expand_pins $word]
  }
  lappend groups [list $edge $span $names]
}
close $channel

# Turn each span into an interval along its edge
proc span_interval {span} {
  global eighth centre_x centre_y core
  switch -regexp -matchvar match -- $span {
    {^eighth ([0-7])$} {
      set middle [expr {[$core xMin] + ([lindex $match 1] + 0.5) * $eighth}]
      return [list [expr {$middle - $eighth / 4}] [expr {$middle + $eighth / 4}]]
    }
    {^centre$} {
      return [list [expr {$centre_x - $eighth / 4}] [expr {$centre_x + $eighth / 4}]]
    }
    {^band$} {
      return [list $::band_x0 $::band_x1]
    }
    {^band east$} {
      return [list [expr {$::band_x1 - $::pair_width}] $::band_x1]
    }
    {^north half$} {
      return [list $centre_y [$core yMax]]
    }
    {^south half$} {
      return [list [$core yMin] $centre_y]
    }
  }
  error "pins: unknown span $span"
}

# Spread each group evenly over its span
set targets {north {} south {} west {}}
set listed {}
foreach group $groups {
  lassign $group edge span names
  lassign [span_interval $span] low high
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name in $order_file is not a port of [$block getName]"
    }
    if {[dict exists $listed $name]} {
      error "pins: $name is listed twice in $order_file"
    }
    dict set listed $name $edge
    dict lappend targets $edge [list $name $position]
    set position [expr {$position + $step}]
  }
}

# Every port needs a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no place in $order_file"
  }
}

# Keep pins of one edge a pitch apart, in order, clear of the corners
foreach edge {north south west} {
  set pins [lsort -real -index 1 [dict get $targets $edge]]
  if {$edge eq "west"} {
    set low [expr {[$die yMin] + 2 * $pitch}]
    set high [expr {[$die yMax] - 2 * $pitch}]
  } else {
    set low [expr {[$die xMin] + 2 * $pitch}]
    set high [expr {[$die xMax] - 2 * $pitch}]
  }
  set previous [expr {$low - $pitch}]
  set legal {}
  foreach pin $pins {
    lassign $pin name position
    set position [expr {max(round($position), $previous + $pitch)}]
    lappend legal [list $name $position]
    set previous $position
  }
  if {$previous > $high} {
    error "pins: the $edge edge cannot hold its [llength $pins] pins"
  }

  # Place them, each wholly inside the die with one end on its edge
  set layer [dict get $layers $edge]
  set inset [expr {$pin_length / 2}]
  foreach pin $legal {
    lassign $pin name position
    set along [expr {$position / double($dbu)}]
    switch $edge {
      north {
        set location [list $along [expr {[$die yMax] / double($dbu) - $inset}]]
        set size [list 0.024 $pin_length]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($dbu) + $inset}]]
        set size [list 0.024 $pin_length]
      }
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $inset}] $along]
        set size [list $pin_length 0.024]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts "pins: [llength $legal] pins on the $edge edge ($layer)"
}
