# Final report preparation

# Give the supply layers resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Use the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Check the wires before they are streamed
# extract_parasitics rewrites every wire it reads: it drops the router's
# patches and can append a short end segment without extension to a longer
# path. KLayout's DEF reader joins such a path and draws it without the
# extension at the inner point, so the GDS misses metal that the database
# has. Stop here rather than stream it.
proc short_end {points half_width} {
  if {[llength $points] <= 2} {
    return 0
  }
  foreach {end inner} [list [lindex $points end] [lindex $points end-1] [lindex $points 0] [lindex $points 1]] {
    lassign $end x y extension
    lassign $inner inner_x inner_y
    if {$extension ne "" && $extension < $half_width
        && abs($x - $inner_x) + abs($y - $inner_y) < $half_width} {
      return 1
    }
  }
  return 0
}
set path_ends [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA $odb::dbWireDecoder_END_DECODE]
set decoder [odb::dbWireDecoder]
set patches 0
set short_nets {}
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set points {}
  set half_width 0
  set found 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode in $path_ends} {
      # Close the path, and carry a via's point onto the next layer
      incr found [short_end $points $half_width]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set points [list [lrange [lindex $points end] 0 1]]
      } else {
        set points {}
      }
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        set half_width [expr {[$layer getWidth] / 2}]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend points [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [$decoder getPoint_ext]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      incr patches
    }
  }
  if {$found} {
    lappend short_nets [$net getName]
  }
}
puts "final: $patches router patches in the signal wires"
if {[llength $short_nets] > 0} {
  error "final: [llength $short_nets] nets have a wire end that the GDS would shorten\
    ([lrange $short_nets 0 4]), so parasitics were extracted before the database was written"
}
puts "final: no wire end that the GDS would shorten"
