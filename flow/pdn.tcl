# Raker-ICE power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2, straps on M8 and M9
# M8 straps are narrow and sit right over a rail of their own net, so that the
# via stacks of the other net's rails, two tracks away, keep their spacing.
# The M9 straps run to the die edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.240 -pitch 5.40 -offset 2.43 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 0.240 -pitch 5.40 -offset 4.86 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 0.800 -spacing 1.900 -pitch 5.40 -offset 1.00 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Space the M8 to M9 cuts as the deck wants
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Collect the grid's shapes by net and layer
proc supply_boxes {net_name layer_name {shape_type ""}} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$shape_type ne "" && [$sbox getWireShapeType] ne $shape_type} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

# Check that each M8 strap lies over a rail of its own net
foreach net {VDD VSS} {
  set rail_centres {}
  foreach box [supply_boxes $net M2 FOLLOWPIN] {
    dict set rail_centres [expr {([lindex $box 1] + [lindex $box 3]) / 2}] 1
  }
  foreach box [supply_boxes $net M8] {
    set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    if {![dict exists $rail_centres $centre]} {
      error "pdn: $net M8 strap at [expr {$centre / double($dbu)}] um is not over a $net rail"
    }
  }
}

# Find the free M6 and M7 tracks
# Tracks 3 mod 4 from the die origin belong to the chip. Every via stack lands
# on the other tracks only, at the layer's minimum width, so that it keeps
# legal spacing from a chip wire on a reserved track.
set die [$block getDieArea]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
    set origin [$die yMin]
  } else {
    set positions [$grid getGridX]
    set origin [$die xMin]
  }
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set first [expr {([lindex $positions 0] - $origin) / $pitch}]
  set free {}
  foreach position $positions {
    if {($first + ($position - [lindex $positions 0]) / $pitch) % 4 != 3} {
      lappend free $position
    }
  }
  set ::free_tracks($layer_name) $free
  set ::track_grid($layer_name) [list [lindex $positions 0] $pitch $first [expr {[$layer getWidth] / 2}]]
}

# Nearest free track to a point, within a window
proc free_track {layer_name low high target} {
  set best ""
  foreach position $::free_tracks($layer_name) {
    if {$position < $low || $position > $high} {
      continue
    }
    if {$best eq "" || abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return $best
}

set vias {}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
  dict set vias $name [$tech findVia $name]
}
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Patches that bring each landing to its layer's minimum area
# name: layer, half length along the layer's direction, half width
set patches {
  M4 {0.046 0.012}
  M5 {0.046 0.012}
  M6 {0.036 0.016}
  M7 {0.036 0.016}
  M8 {0.096 0.020}
}

# Other net's M8 shapes, which a landing must clear by the layer's spacing
set m8_spacing [um 0.040]
foreach net {VDD VSS} {
  set m8_boxes($net) [supply_boxes $net M8]
}
proc clears_m8 {net x y} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set half_x [um 0.096]
  set half_y [um 0.020]
  foreach box $::m8_boxes($other) {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x + $::m8_spacing > $x0 && $x - $half_x - $::m8_spacing < $x1
        && $y + $half_y + $::m8_spacing > $y0 && $y - $half_y - $::m8_spacing < $y1} {
      return 0
    }
  }
  return 1
}

# Reach of VIA78's M8 enclosure from the via's centre
set via78_m8 {0 0}
foreach box [[dict get $vias VIA78] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M8"} {
    set via78_m8 [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
  }
}
if {$via78_m8 eq {0 0}} {
  error "pdn: VIA78 has no M8 enclosure"
}

# A landing's M8 against its own net's M8 shapes
# Either the stack stops on an own strap, with VIA78's M8 enclosure wholly
# inside it, or its M8 patch clears every own strap by the layer's spacing. A
# landing that overhangs a strap's edge, or stands beside it closer than the
# spacing, leaves a notch shorter than M8.L.1 or a gap under M8.S.1.
proc m8_landing_ok {net x y} {
  lassign $::via78_m8 reach_x reach_y
  set half_x [um 0.096]
  set half_y [um 0.020]
  foreach box $::m8_boxes($net) {
    lassign $box x0 y0 x1 y1
    set inside [expr {$x - $reach_x >= $x0 && $x + $reach_x <= $x1 && $y - $reach_y >= $y0 && $y + $reach_y <= $y1}]
    set near [expr {$x + $half_x + $::m8_spacing > $x0 && $x - $half_x - $::m8_spacing < $x1
      && $y + $half_y + $::m8_spacing > $y0 && $y - $half_y - $::m8_spacing < $y1}]
    if {$near && !$inside} {
      return 0
    }
  }
  return 1
}

# Free M6 tracks in a window, nearest the target first
proc free_tracks_by_distance {layer_name low high target} {
  set found {}
  foreach position $::free_tracks($layer_name) {
    if {$position >= $low && $position <= $high} {
      lappend found [list [expr {abs($position - $target)}] $position]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# First free M6 track in a window whose landing suits both nets' M8
proc landing_track {net x low high target} {
  foreach y [free_tracks_by_distance M6 $low $high $target] {
    if {[clears_m8 $net $x $y] && [m8_landing_ok $net $x $y]} {
      return $y
    }
  }
  return ""
}

# Own net's M8 shapes, which a landing may fall on
proc on_own_m8 {net x y} {
  set half_x [um 0.096]
  set half_y [um 0.020]
  foreach box $::m8_boxes($net) {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 1
    }
  }
  return 0
}

# Stack vias from a landing up to M9
# A landing on an M8 strap of its own net stops at M8. The strap reaches M9
# through pdngen's via array at the same crossing, and a V8 of the stack
# there would overlap the array's cuts (V8.W.1, V8.S.1-2).
proc stack_vias {swire x y first_via} {
  set net [[$swire getNet] getName]
  set top_via [expr {[on_own_m8 $net $x $y] ? "VIA78" : "VIA89"}]
  set started 0
  foreach name {VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
    if {$name eq $first_via} {
      set started 1
    }
    if {$started} {
      odb::dbSBox_create $swire [dict get $::vias $name] $x $y STRIPE
    }
    if {$name eq $top_via} {
      break
    }
  }
  dict for {layer_name size} $::patches {
    if {$first_via eq "VIA45" && $layer_name eq "M4"} {
      continue
    }
    if {$top_via eq "VIA78" && $layer_name eq "M8"} {
      continue
    }
    lassign $size along across
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbSBox_create $swire $layer [expr {$x - [um $along]}] [expr {$y - [um $across]}] \
        [expr {$x + [um $along]}] [expr {$y + [um $across]}] STRIPE
    } else {
      odb::dbSBox_create $swire $layer [expr {$x - [um $across]}] [expr {$y - [um $along]}] \
        [expr {$x + [um $across]}] [expr {$y + [um $along]}] STRIPE
    }
  }
  return $top_via
}

# Join each rail to every other M9 strap of its net
# A rail that lies on a reserved M6 track jogs on M3 to the nearest free one.
# Every stack must land inside its strap: check_power_grid loses the strap's
# pin when a via top hangs off the strap's end. Successive rails of a net take
# alternate straps, which halves the stacks that the M6 and M7 clock trunks
# must pass (176 of the 599 trunk shapes below M6 in run 018 dipped under a
# stack's M6 patch); a rail that would get none that way takes every strap.
set m3 [$tech findLayer M3]
set jog_reach [um 0.096]
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set straps [lsort -integer -index 0 [supply_boxes $net M9]]
  set rails [supply_boxes $net M2 FOLLOWPIN]
  set rail_rows [lsort -integer -unique [lmap rail $rails {expr {[lindex $rail 1] + [lindex $rail 3]}}]]
  set count 0
  set on_strap 0
  set skipped 0
  foreach rail $rails {
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    set rail_y [expr {($rail_y0 + $rail_y1) / 2}]
    set row [lsearch -exact -integer $rail_rows [expr {$rail_y0 + $rail_y1}]]
    set crossings {}
    set strap_index 0
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set low [expr {max($strap_x0, $rail_x0) + [um 0.100]}]
      set high [expr {min($strap_x1, $rail_x1) - [um 0.100]}]
      if {$low <= $high} {
        lappend crossings [list $strap_index $strap $low $high]
      }
      incr strap_index
    }
    set chosen $crossings
    set alternate {}
    foreach crossing $crossings {
      if {([lindex $crossing 0] + $row) % 2 == 0} {
        lappend alternate $crossing
      }
    }
    if {[llength $alternate]} {
      set chosen $alternate
    }
    foreach crossing $chosen {
      lassign $crossing strap_index strap low high
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set x [free_track M7 $low $high [expr {($low + $high) / 2}]]
      if {$x eq ""} {
        incr skipped
        continue
      }
      set y [landing_track $net $x [expr {max($rail_y - $jog_reach, $strap_y0 + [um 0.100])}] \
        [expr {min($rail_y + $jog_reach, $strap_y1 - [um 0.100])}] $rail_y]
      if {$y eq ""} {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire [dict get $vias VIA23] $x $rail_y STRIPE
      odb::dbSBox_create $swire $m3 [expr {$x - [um 0.009]}] [expr {min($rail_y, $y) - [um 0.024]}] \
        [expr {$x + [um 0.009]}] [expr {max($rail_y, $y) + [um 0.024]}] STRIPE
      if {[stack_vias $swire $x $y VIA34] eq "VIA78"} {
        incr on_strap
      }
      incr count
    }
  }
  puts "pdn: $count $net rail stacks, $on_strap of them ending on an M8 strap, $skipped crossings left without one"
}

# Join each SRAM supply pin row to the M9 straps that cross it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "pdn: [$inst getName] has orientation $orient, which the grid does not serve"
  }
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set straps [supply_boxes $net M9]
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[[$pin_box getTechLayer] getName] ne "M4"} {
            continue
          }
          # Map the pin into the die
          set pin_x0 [$pin_box xMin]
          set pin_x1 [$pin_box xMax]
          set pin_y0 [$pin_box yMin]
          set pin_y1 [$pin_box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $pin_x1}] [expr {$width - $pin_x0}]] pin_x0 pin_x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $pin_y1}] [expr {$height - $pin_y0}]] pin_y0 pin_y1
          }
          set rect_x0 [expr {[$bbox xMin] + $pin_x0}]
          set rect_x1 [expr {[$bbox xMin] + $pin_x1}]
          set rect_y0 [expr {[$bbox yMin] + $pin_y0}]
          set rect_y1 [expr {[$bbox yMin] + $pin_y1}]
          foreach strap $straps {
            lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
            set low [expr {max($strap_x0, $rect_x0) + [um 0.100]}]
            set high [expr {min($strap_x1, $rect_x1) - [um 0.100]}]
            if {$low > $high} {
              continue
            }
            set x [free_track M7 $low $high [expr {($low + $high) / 2}]]
            if {$x eq ""} {
              continue
            }
            set y [landing_track $net $x [expr {$rect_y0 + [um 0.016]}] [expr {$rect_y1 - [um 0.016]}] \
              [expr {($rect_y0 + $rect_y1) / 2}]]
            if {$y eq ""} {
              continue
            }
            stack_vias $swire $x $y VIA45
            incr count
          }
        }
      }
    }
    if {$count == 0} {
      error "pdn: [$inst getName] $net has no via stack to M9"
    }
    dict incr ::macro_stacks $net $count
  }
}
dict for {net count} $::macro_stacks {
  puts "pdn: $count $net SRAM pin stacks"
}

# Check that no supply shape touches a reserved track
proc on_reserved_track {layer_name low high} {
  lassign $::track_grid($layer_name) start pitch first half
  set from [expr {int(ceil(($low - $half - $start) / double($pitch)))}]
  set to [expr {int(floor(($high + $half - $start) / double($pitch)))}]
  for {set index $from} {$index <= $to} {incr index} {
    if {($first + $index) % 4 == 3} {
      return 1
    }
  }
  return 0
}
set touching 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      # Offset a via's own boxes to where it stands
      set shapes {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        }
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {$layer_name eq "M6"} {
          incr touching [on_reserved_track M6 $y0 $y1]
        } elseif {$layer_name eq "M7"} {
          incr touching [on_reserved_track M7 $x0 $x1]
        }
      }
    }
  }
}
if {$touching > 0} {
  error "pdn: $touching supply shapes lie on reserved M6 or M7 tracks"
}
puts "pdn: no supply shape on a reserved track"

# Check the connectivity of each supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}
