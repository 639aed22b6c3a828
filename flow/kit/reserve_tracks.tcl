# Reserved M6 and M7 tracks

# Block tracks 3 mod 4 of the M6 and M7 grids, counted from the die origin, with
# a routing obstruction of the layer's minimum width on the track and across
# the die. The router, pdngen and every ECO then keep each shape at legal
# spacing from a wire that the chip may draw there. A thinned track grid would
# not do, because via landings and patches are not held to the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "kit: $layer_name has no track grid to reserve"
  }
  set half [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]

  # Take the tracks of the preferred direction
  if {$horizontal} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  if {[llength $positions] < 4} {
    error "kit: $layer_name has too few tracks to reserve"
  }

  # Count from the die origin, whose first track is index 0
  set origin [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set first [expr {([lindex $positions 0] - $origin) / $pitch}]

  set count 0
  foreach position $positions {
    set index [expr {$first + ($position - [lindex $positions 0]) / $pitch}]
    if {$index % 4 != 3} {
      continue
    }
    if {$horizontal} {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
    }
    incr count
  }
  puts "kit: reserved $count of [llength $positions] $layer_name tracks for the chip"
}
