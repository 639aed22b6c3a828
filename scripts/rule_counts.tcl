# Kit rule counts

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "rule_counts: $message"
  puts "rule_counts: FAIL"
  exit 1
}

# Read the settings
# Run from the repository root. RULE_CHECKS=padding counts the padding alone,
# which suits a placed database.
set kit build/kit/asap7
set odb_file [setting RULE_ODB build/flow/route.odb]
set checks [setting RULE_CHECKS "clock_layers padding reserved_tracks"]
set padding_file [setting RULE_PADDING $kit/rules/padding.tcl]
set clock_ports [setting RULE_CLOCKS "clk reg_clk"]
set pin_reach_um [setting RULE_PIN_REACH 1.0]
set track_band [setting RULE_TRACK_BAND spacing]
set default_libs [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_2*.lib*]]
lappend default_libs $kit/lib/NLDM/fakeram_256x64.lib
set libs [setting RULE_LIBS $default_libs]

foreach check $checks {
  if {$check ni {clock_layers padding reserved_tracks}} {
    give_up "unknown rule $check in RULE_CHECKS"
  }
}
if {$track_band ni {width spacing}} {
  give_up "RULE_TRACK_BAND must be width or spacing, not $track_band"
}
set inputs [list $odb_file]
if {"padding" in $checks} {
  lappend inputs $padding_file
}
if {"clock_layers" in $checks} {
  lappend inputs {*}$libs
}
foreach path $inputs {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# Load the database
puts "rule_counts: rules $checks"
puts "rule_counts: reading $odb_file"
if {"clock_layers" in $checks} {
  source $kit/liberty_suppressions.tcl
  foreach liberty $libs {
    read_liberty $liberty
  }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "rule_counts: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set results {}
proc result {name count checked} {
  puts "rule $name: $count violations"
  dict set ::results $name [list $count $checked]
}

# Decode routed and special wires
source [file join [file dirname [info script]] wire_shapes.tcl]

# List a via's metal boxes at its origin
proc via_boxes {via x y} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::via_cache($via) $boxes
  }
  set placed {}
  foreach box $::via_cache($via) {
    lassign $box layer_name x0 y0 x1 y1
    lappend placed [list $layer_name [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
  }
  return $placed
}

# Clock layers
if {"clock_layers" in $checks} {
  puts "rule_counts: clock_layers: tracing [join $clock_ports {, }]"

  # Sort each master by what the clock does at it
  # A register, latch or macro ends the tree at the pin that launches its
  # output. Buffers, inverters and clock gates pass the clock from one input.
  proc master_role {master} {
    set name [$master getName]
    if {[info exists ::roles($name)]} {
      return $::roles($name)
    }
    set role [list other {}]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set role [list macro {}]
    } elseif {$cell eq ""} {
      set role [list unknown {}]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$mterm getName]
        }
      }
      set role [list buffer $inputs]
    } else {
      set clock_pins {}
      set gate_pins {}
      foreach arcs [$cell timing_arc_sets] {
        set from [[$arcs from] name]
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
          lappend clock_pins $from
        } elseif {[$arcs role] eq "combinational" &&
                  [[$master findMTerm $from] getSigType] eq "CLOCK"} {
          lappend gate_pins $from
        }
      }
      if {[llength $clock_pins]} {
        set role [list register [lsort -unique $clock_pins]]
      } elseif {[llength $gate_pins]} {
        set role [list gate [lsort -unique $gate_pins]]
      }
    }
    set ::roles($name) $role
    return $role
  }

  # Walk each clock from its port
  set network {}
  set unknown {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      give_up "clock_layers: no clock port $port"
    }
    set queue [list [$bterm getNet]]
    set nets 0
    set leaves 0
    set other_loads 0
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $network $net]} {
        continue
      }
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        lassign [master_role [$inst getMaster]] role pins
        set pin [[$iterm getMTerm] getName]
        if {$role eq "macro" || ($role eq "register" && $pin in $pins)} {
          set leaf 1
        } elseif {$role in {buffer gate} && $pin in $pins} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        } else {
          if {$role eq "unknown"} {
            dict set unknown [[$inst getMaster] getName] 1
          }
          incr other_loads
        }
      }
      dict set network $net $leaf
      incr nets
      incr leaves $leaf
    }
    puts "rule_counts: clock_layers: $port network has $nets nets, [expr {$nets - $leaves}] trunk, $leaves leaf, $other_loads other loads"
  }
  if {[dict size $unknown]} {
    give_up "clock_layers: no Liberty for [join [dict keys $unknown] {, }]"
  }

  # Check each trunk wire against its own pins
  # Lower-layer wires and vias are pin access when they lie inside a box
  # RULE_PIN_REACH around a pin of the same net.
  set reach [expr {round($pin_reach_um * $dbu)}]
  set trunks 0
  set unrouted 0
  set bad_nets 0
  set bad_segments 0
  set lower_length 0
  set outside_length 0
  dict for {net leaf} $network {
    if {$leaf} {
      continue
    }
    incr trunks
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        puts "rule_counts:   [$net getName] has no routed wire"
      }
      continue
    }
    set pin_boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set outside 0
    foreach shape [concat [wire_shapes $wire] [special_shapes $net]] {
      lassign $shape layer_name is_via x0 y0 x1 y1 via
      if {$is_via} {
        set lower 0
        foreach box [via_boxes {*}$via] {
          if {[lindex $box 0] ni {M6 M7}} {
            set lower 1
          }
        }
        set length 0
      } else {
        set lower [expr {$layer_name ni {M6 M7}}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
      }
      if {!$lower} {
        continue
      }
      set lower_length [expr {$lower_length + $length}]
      set near 0
      foreach box $pin_boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr outside
        set outside_length [expr {$outside_length + $length}]
      }
    }
    if {$outside} {
      incr bad_nets
      incr bad_segments $outside
      if {$bad_nets <= 10} {
        puts "rule_counts:   [$net getName]: $outside lower-layer shapes away from its pins"
      }
    }
  }
  puts [format "rule_counts: clock_layers: %d trunk nets, %d unrouted, pin reach %.2f um" $trunks $unrouted $pin_reach_um]
  puts [format "rule_counts: clock_layers: %.2f um of trunk wire below M6, %.2f um of it away from the pins" \
    [expr {$lower_length / double($dbu)}] [expr {$outside_length / double($dbu)}]]
  puts "rule_counts: clock_layers: $bad_segments wires and vias below M6 away from the pins"
  result clock_layers [expr {$bad_nets + $unrouted}] $trunks
}

# Padding
if {"padding" in $checks} {
  source $padding_file
  if {![info exists ::kit_padded_masters]} {
    give_up "padding: $padding_file sets no ::kit_padded_masters"
  }
  foreach name $::kit_padded_masters {
    set padded_master($name) 1
  }
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    give_up "padding: the database has no rows"
  }
  set site [[$row getSite] getWidth]
  puts "rule_counts: padding: [llength $::kit_padded_masters] padded masters, site [expr {$site / double($dbu)}] um"

  # Collect cells by row, and macros apart
  # Fill and decap cells (CORE SPACER) are dropped into the gaps after
  # placement and carry no pins, so they may sit in the padding. Tap cells
  # (CORE WELLTAP) are fixed before placement and are counted apart.
  set rows {}
  set macros {}
  set widest 0
  set skipped {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {$type eq "CORE_SPACER"} {
      dict set skipped [$master getName] 1
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst [expr {$type eq "CORE_WELLTAP"}]]
    set widest [expr {max($widest, [$box xMax] - [$box xMin])}]
  }
  if {[dict size $skipped]} {
    puts "rule_counts: padding: fill and decap masters left out: [join [lsort [dict keys $skipped]] {, }]"
  }

  # Look one site to each side of every padded cell
  set checked 0
  set offenders 0
  set tap_neighbours 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 y1 inst
      if {![info exists padded_master([[$inst getMaster] getName])]} {
        continue
      }
      incr checked
      set low [expr {$x0 - $site}]
      set high [expr {$x1 + $site}]
      set crowded {}
      set tapped 0
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        lassign [lindex $cells $other] ox0 ox1 oy1 neighbour tap
        if {$ox0 + $widest <= $low} {
          break
        }
        if {$ox1 > $low} {
          if {$tap} {
            set tapped 1
          } else {
            lappend crowded [$neighbour getName]
          }
        }
      }
      for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
        lassign [lindex $cells $other] ox0 ox1 oy1 neighbour tap
        if {$ox0 >= $high} {
          break
        }
        if {$tap} {
          set tapped 1
        } else {
          lappend crowded [$neighbour getName]
        }
      }
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y && [$box xMin] < $high && [$box xMax] > $low} {
          lappend crowded [$macro getName]
        }
      }
      incr tap_neighbours $tapped
      if {[llength $crowded]} {
        incr offenders
        if {$offenders <= 10} {
          puts "rule_counts:   [$inst getName] ([[$inst getMaster] getName]) has [join $crowded {, }] within one site"
        }
      }
    }
  }
  puts "rule_counts: padding: $checked padded instances checked, $tap_neighbours next to a tap cell (allowed)"
  result padding $offenders $checked
}

# Reserved tracks
# A shape violates when it overlaps the band of a reserved track: the centre
# plus or minus half the minimum width, widened by the minimum spacing when
# RULE_TRACK_BAND is spacing. The kit's own routing obstructions mark these
# bands and are not block shapes.
if {"reserved_tracks" in $checks} {
  set die [$block getDieArea]
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      give_up "reserved_tracks: $layer_name has no track grid"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set positions [$grid getGridY]
      set origin [$die yMin]
    } else {
      set positions [$grid getGridX]
      set origin [$die xMin]
    }
    if {[llength $positions] < 4} {
      give_up "reserved_tracks: $layer_name has too few tracks"
    }

    # Number the tracks from the die origin as the kit does
    set start [lindex $positions 0]
    set pitch [expr {[lindex $positions 1] - $start}]
    set first [expr {($start - $origin) / $pitch}]
    set centres {}
    foreach position $positions {
      if {($first + ($position - $start) / $pitch) % 4 == 3} {
        lappend centres $position
      }
    }
    set reach [expr {[$layer getWidth] / 2}]
    if {$track_band eq "spacing"} {
      incr reach [$layer getSpacing]
    }
    set reserved($layer_name) [list $horizontal $reach [lsort -integer $centres]]
    puts [format "rule_counts: reserved_tracks: %s has %d reserved of %d tracks, band +-%.3f um" \
      $layer_name [llength $centres] [llength $positions] [expr {$reach / double($dbu)}]]
  }

  # Test one box against the bands of its layer
  proc on_reserved {layer_name x0 y0 x1 y1} {
    if {![info exists ::reserved($layer_name)]} {
      return 0
    }
    lassign $::reserved($layer_name) horizontal reach centres
    if {$horizontal} {
      lassign [list $y0 $y1] low high
    } else {
      lassign [list $x0 $x1] low high
    }
    set index [lsearch -integer -sorted -bisect $centres [expr {$low - $reach}]]
    for {set index [expr {max($index, 0)}]} {$index < [llength $centres]} {incr index} {
      set centre [lindex $centres $index]
      if {$centre - $reach >= $high} {
        break
      }
      if {$low < $centre + $reach && $high > $centre - $reach} {
        return 1
      }
    }
    return 0
  }

  set shape_counts {signal 0 special 0 pin 0 macro 0 fill 0}
  set hits {signal 0 special 0 pin 0 macro 0 fill 0}
  proc judge {kind owner layer_name x0 y0 x1 y1} {
    if {$layer_name ni {M6 M7}} {
      return
    }
    dict incr ::shape_counts $kind
    if {[on_reserved $layer_name $x0 $y0 $x1 $y1]} {
      dict incr ::hits $kind
      if {[dict get $::hits $kind] <= 5} {
        puts [format "rule_counts:   %s %s shape of %s at (%.3f %.3f) (%.3f %.3f)" $layer_name $kind $owner \
          [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
      }
    }
  }

  # Signal and special wires with their vias
  proc judge_shapes {kind net shapes} {
    foreach shape $shapes {
      lassign $shape layer_name is_via x0 y0 x1 y1 via
      if {$is_via} {
        foreach box [via_boxes {*}$via] {
          judge $kind [$net getName] {*}$box
        }
      } else {
        judge $kind [$net getName] $layer_name $x0 $y0 $x1 $y1
      }
    }
  }
  puts "rule_counts: reserved_tracks: reading the wires of every net"
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      judge_shapes signal $net [wire_shapes $wire]
    }
    judge_shapes special $net [special_shapes $net]
  }

  # Block pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        judge pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Pins and obstructions of instances that reach M6 or M7
  proc master_upper_boxes {master} {
    set name [$master getName]
    if {![info exists ::upper_boxes($name)]} {
      set boxes {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
          lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
              lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      set ::upper_boxes($name) $boxes
    }
    return $::upper_boxes($name)
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes [master_upper_boxes $master]
    if {[llength $boxes] == 0} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      give_up "reserved_tracks: [$inst getName] has orientation $orient, which this count does not map"
    }
    set bbox [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
      lassign $box layer_name x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      judge macro [$inst getName] $layer_name [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
    }
  }

  # Metal fill
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    judge fill fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }

  set total_shapes 0
  set total_hits 0
  foreach kind {signal special pin macro fill} {
    puts "rule_counts: reserved_tracks: [dict get $hits $kind] of [dict get $shape_counts $kind] M6 and M7 $kind shapes on a reserved band"
    incr total_shapes [dict get $shape_counts $kind]
    incr total_hits [dict get $hits $kind]
  }
  result reserved_tracks $total_hits $total_shapes
}

# Verdict
set failed 0
dict for {name outcome} $results {
  lassign $outcome count checked
  if {$checked == 0} {
    puts "rule_counts: $name found nothing to check"
    set failed 1
  } elseif {$count > 0} {
    set failed 1
  }
}
if {$failed} {
  puts "rule_counts: FAIL"
  exit 1
}
puts "rule_counts: PASS"
