# Raker-ICE abstract and model check

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check_views: pass  $message"
  } else {
    puts "check_views: FAIL  $message"
    incr ::failures
  }
}

set views $::env(CHECK_VIEWS)
set lef_file $views/raker_ice.lef
set models $::env(CHECK_MODELS)
foreach path [concat [list $::env(CHECK_ODB) $lef_file] $models] {
  if {![file readable $path]} {
    puts "check_views: cannot read $path"
    puts "check_views: FAIL"
    exit 1
  }
}

# Load the routed block, then the abstract beside it
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
read_lef $lef_file
set master [[ord::get_db] findMaster [$block getName]]
check [expr {$master ne "NULL"}] "raker_ice.lef defines [$block getName]"
if {$master eq "NULL"} {
  puts "check_views: FAIL"
  exit 1
}

# Compare outline and pins
check [expr {[$master getType] eq "BLOCK"}] "class is [$master getType]"
check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"

set pin_errors {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend pin_errors "$name missing"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    lappend pin_errors "$name at $found, database $expected"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend pin_errors "$name is [$mterm getIoType], database [$bterm getIoType]"
  }
}
check [expr {[llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
  "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
check [expr {![llength $pin_errors]}] "$signal_pins signal pins on the database's layers and places"
foreach error [lrange $pin_errors 0 9] {
  puts "check_views:   $error"
}

# Supply pins on M8 and M9
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "supply pin $supply has shapes on M8 and M9 ($layers)"
}

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lower layers blocked over the whole die
foreach layer_name {M1 M2 M3 M4 M5} {
  set whole 0
  if {[dict exists $obstructions $layer_name]} {
    foreach box [dict get $obstructions $layer_name] {
      if {$box eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        set whole 1
      }
    }
  }
  check $whole "$layer_name blocked over the die"
}
foreach layer_name {M8 M9} {
  check [expr {![dict exists $obstructions $layer_name]}] "$layer_name left to the supply pins"
}

# Reserved tracks open, everything else on M6 and M7 blocked
# Every fourth track from the die origin, index 3, needs its wire width plus
# the spacing on each side free of obstruction.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set origin [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set low_edge $origin
  set high_edge [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  # Project the obstructions onto the cross axis
  set spans {}
  set full_length 1
  if {[dict exists $obstructions $layer_name]} {
    foreach box [dict get $obstructions $layer_name] {
      lassign $box x0 y0 x1 y1
      if {$horizontal} {
        lappend spans [list $y0 $y1]
        if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
          set full_length 0
        }
      } else {
        lappend spans [list $x0 $x1]
        if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
          set full_length 0
        }
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]

  # Find the gaps between obstructions
  set gaps {}
  set reach $low_edge
  foreach span $spans {
    lassign $span start end
    if {$start > $reach} {
      lappend gaps [list $reach $start]
    }
    set reach [expr {max($reach, $end)}]
  }
  if {$reach < $high_edge} {
    lappend gaps [list $reach $high_edge]
  }

  # Match the gaps to the reserved tracks
  set reserved {}
  foreach position $positions {
    if {(($position - $origin) / $pitch) % 4 == 3} {
      lappend reserved $position
    }
  }
  set covered 0
  set extra 0
  set gap_index 0
  foreach position $reserved {
    set open 0
    foreach gap $gaps {
      lassign $gap start end
      if {$start <= $position - $half && $end >= $position + $half} {
        set open 1
        break
      }
    }
    if {!$open} {
      incr covered
      if {$covered <= 5} {
        puts "check_views:   $layer_name reserved track at [expr {$position / 1000.0}] um is blocked"
      }
    }
  }
  foreach gap $gaps {
    lassign $gap start end
    set holds 0
    foreach position $reserved {
      if {$start <= $position - $half && $end >= $position + $half} {
        set holds 1
        break
      }
    }
    if {!$holds || $end - $start > 2 * $half} {
      incr extra
    }
  }
  check [expr {$covered == 0}] "$layer_name: [expr {[llength $reserved] - $covered}] of [llength $reserved] reserved tracks (3 mod 4) open"
  check [expr {$extra == 0 && $full_length && [llength $gaps] == [llength $reserved]}] \
    "$layer_name: blocked everywhere else, [llength $gaps] openings, $extra wider than a reserved band"
}

# Models against the abstract
foreach model $models {
  set before [llength [get_lib_cells -quiet */raker_ice]]
  read_liberty $model
  set cells [get_lib_cells -quiet */raker_ice]
  check [expr {[llength $cells] == $before + 1}] "[file tail $model] loads with cell raker_ice"
  set cell [lindex $cells end]
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    lappend ports [get_name $port]
  }
  set missing 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $ports} {
      incr missing
    }
  }
  check [expr {$missing == 0}] "[file tail $model]: every pin of the abstract present, $missing missing"
}

# Count the fill for the layout check
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "check_views: fill cells $fill"

if {$failures} {
  puts "check_views: abstract: $failures checks failed"
  puts "check_views: FAIL"
  exit 1
}
puts "check_views: abstract: PASS"
