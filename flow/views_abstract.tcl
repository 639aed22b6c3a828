# Raker-ICE abstract

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set name [$block getName]
set lef_file $::env(VIEWS_LEF)

set blocked_layers {M1 M2 M3 M4 M5}
set reserved_layers {M6 M7}
set supply_layers {M8 M9}

set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  set text [format %.*f $::digits [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# Find the reserved tracks
# Every fourth track, index 3 counted from the die origin, as the kit's
# reservation script marks them. The open band is the chip's wire plus its
# spacing on each side, the band that the block keeps clear.
set open_bands {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "views: $layer_name has no track grid"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set positions [$grid getGridY]
    set origin [$die yMin]
  } else {
    set positions [$grid getGridX]
    set origin [$die xMin]
  }
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set first [expr {([lindex $positions 0] - $origin) / $pitch}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set bands {}
  foreach position $positions {
    set index [expr {$first + ($position - [lindex $positions 0]) / $pitch}]
    if {$index % 4 == 3} {
      lappend bands [list [expr {$position - $half}] [expr {$position + $half}]]
    }
  }
  dict set open_bands $layer_name [list $horizontal $bands]
  puts "views: $layer_name: [llength $bands] of [llength $positions] tracks left open, band +-[um $half] um"
}

# Count the kit's own reservations as a cross-check
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict incr marked [[$box getTechLayer] getName]
}
foreach layer_name $reserved_layers {
  set count [llength [lindex [dict get $open_bands $layer_name] 1]]
  set found [expr {[info exists marked] && [dict exists $marked $layer_name] ? [dict get $marked $layer_name] : 0}]
  if {$found != $count} {
    error "views: $layer_name has $found reserved-track obstructions in the database, expected $count"
  }
}

# Collect the supply shapes on the top layers
# Straps and pins only, dropping the via landings that lie inside a strap.
proc inside {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}]
}
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer_name [[$sbox getTechLayer] getName]
      if {$layer_name in $::supply_layers} {
        dict lappend shapes $layer_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name in $::supply_layers} {
          dict lappend shapes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set kept {}
  dict for {layer_name boxes} $shapes {
    set boxes [lsort -unique $boxes]
    set large [lsort -integer -decreasing -command {apply {{a b} {
      expr {([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1]) -
            ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}
    }}} $boxes]
    set chosen {}
    foreach box $large {
      set covered 0
      set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
      foreach other $chosen {
        if {([lindex $other 2] - [lindex $other 0]) * ([lindex $other 3] - [lindex $other 1]) <= $area} {
          break
        }
        if {[inside $box $other]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend chosen $box
      }
    }
    dict set kept $layer_name [lsort -index 0 -integer [lsort -index 1 -integer $chosen]]
  }
  return $kept
}

# Write the header
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# Write the signal pins
set signal_pins 0
set supply_counts {}
foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [$bterm getSigType]
  set direction [$bterm getIoType]
  if {$direction eq "FEEDTHRU"} {
    set direction INOUT
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  if {$use in {POWER GROUND}} {
    puts $lef "    PORT"
    dict for {layer_name boxes} [supply_shapes [$bterm getNet]] {
      puts $lef "      LAYER $layer_name ;"
      foreach box $boxes {
        puts $lef "        [rect $box]"
      }
      dict set supply_counts "[$bterm getName] $layer_name" [llength $boxes]
    }
    puts $lef "    END"
  } else {
    foreach bpin [$bterm getBPins] {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
      }
      puts $lef "    END"
    }
    incr signal_pins
  }
  puts $lef "  END [$bterm getName]"
}
dict for {key count} $supply_counts {
  puts "views: supply pin [lindex $key 0]: $count shapes on [lindex $key 1]"
}
puts "views: $signal_pins signal pins"

# Block the lower layers over the whole die
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $lef "  OBS"
foreach layer_name $blocked_layers {
  puts $lef "    LAYER $layer_name ;"
  puts $lef "      [rect $die_box]"
}

# Block M6 and M7 between the open bands
foreach layer_name $reserved_layers {
  lassign [dict get $open_bands $layer_name] horizontal bands
  puts $lef "    LAYER $layer_name ;"
  if {$horizontal} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set start $low
  set strips 0
  foreach band [concat $bands [list [list $high $high]]] {
    lassign $band band_low band_high
    if {$band_low > $start} {
      if {$horizontal} {
        puts $lef "      [rect [list [$die xMin] $start [$die xMax] $band_low]]"
      } else {
        puts $lef "      [rect [list $start [$die yMin] $band_low [$die yMax]]]"
      }
      incr strips
    }
    set start $band_high
  }
  puts "views: $layer_name: $strips obstruction strips"
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "views: abstract done"
