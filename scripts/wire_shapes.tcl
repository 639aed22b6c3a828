# Routed wire shapes
# Sourced by rule_counts.tcl and clock_layer_classes.tcl, so that both read
# the same shapes of a net.

# Decode a routed wire into {layer_name is_via x0 y0 x1 y1 via} shapes
# A via's box is its whole outline, and its own layer boxes come from via_boxes.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_item [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  set paths $::wire_paths
  set item $::wire_item
  $paths begin $wire
  while {[$paths getNextPath $::wire_path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        lappend shapes [list "" 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [list $via [$point getX] [$point getY]]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] 0 [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] {}]
      }
    }
  }

  # Add the router's patches, which the path iterator skips
  # A patch is stored as four offsets from the last point, in the data
  # words from its junction id on.
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign $point x y
      lappend shapes [list [[$decoder getLayer] getName] 0 [expr {$x + [$wire getData $id]}] \
        [expr {$y + [$wire getData [expr {$id + 1}]]}] [expr {$x + [$wire getData [expr {$id + 2}]]}] \
        [expr {$y + [$wire getData [expr {$id + 3}]]}] {}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# Decode a net's special wires the same way
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes [list "" 1 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [list $via {*}[$sbox getViaXY]]]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] 0 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] {}]
      }
    }
  }
  return $shapes
}
