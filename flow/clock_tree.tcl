# Clock trees of clk and reg_clk

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KIT_PADDING_TCL)

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set ::core [$::block getCoreArea]
set ::row_site [[lindex [$::block getRows] 0] getSite]

# Tree cells and shapes
# Regions are the H-tree's leaves. Their largest size sets the trunk depth and
# the reach of each tap, and the leaf limits keep clock-pin slew under 60 ps at
# the typical corner.
set ::trunk_master BUFx16f_ASAP7_75t_R
set ::tap_master BUFx24_ASAP7_75t_R
set ::group_master BUFx8_ASAP7_75t_R
set ::leaf_master BUFx8_ASAP7_75t_R
set ::macro_leaf_master BUFx24_ASAP7_75t_R
set ::gate_master ICGx4_ASAP7_75t_R
set ::gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set ::leaf_sizes {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::region_width [expr {24 * $::dbu}]
set ::region_height [expr {24 * $::dbu}]
set ::leaf_sinks 14
set ::leaf_span [expr {14 * $::dbu}]
set ::gate_leaves 4
set ::size_tolerance 4
set ::leaf_tolerance 15
set ::tap_gates 10
set ::group_span [expr {40 * $::dbu}]
set ::macro_margin [expr {2 * $::dbu}]

set ::clock_cells {}
set ::clock_nets {}
set ::cell_count 0

# Find the clock pins of sequential cells
# A pin is a sink when it launches the cell's output, as its Liberty arcs say.
proc clock_pin_names {master} {
  set name [$master getName]
  if {![info exists ::clock_pin_cache($name)]} {
    set pins {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
          lappend pins [[$arcs from] name]
        }
      }
    }
    set ::clock_pin_cache($name) [lsort -unique $pins]
  }
  return $::clock_pin_cache($name)
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a planned point out of the macros
# The point goes to the nearest macro edge plus a margin, so that the legalizer
# has rows to take the cell.
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list \
        [list [expr {$x - $x0}] [expr {$x0 - $::macro_margin}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $::macro_margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $::macro_margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      return [clear_of_macros $x $y]
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  lassign [clear_of_macros $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::clock_nets $net
  return $net
}

# Add a buffer at a planned point
# Returns the net that the buffer drives.
proc add_buffer {name master_name x y input_net} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_tree: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net [new_clock_net "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  lappend ::clock_cells $inst
  incr ::cell_count
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no output pin"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc cells_named {pattern} {
  set found {}
  foreach inst $::clock_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Collect the macros
# Macros that abut or nearly abut are merged, so that a point moved out of
# one never lands in its neighbour.
set boxes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::macro_boxes {}
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box x0 y0 x1 y1
  lassign [lindex $::macro_boxes end] px0 py0 px1 py1
  if {[llength $::macro_boxes] && $x0 - $px1 < 2 * $::macro_margin && $y0 < $py1 && $y1 > $py0} {
    lset ::macro_boxes end [list $px0 [expr {min($py0, $y0)}] [expr {max($px1, $x1)}] [expr {max($py1, $y1)}]]
  } else {
    lappend ::macro_boxes $box
  }
}
puts "clock_tree: [llength $::macro_boxes] macros, core [expr {[$::core dx] / double($::dbu)}] x [expr {[$::core dy] / double($::dbu)}] um"

# Collect the sinks of a clock port
# Returns {gates sinks}: the clock gates on the port net, and every register,
# latch and macro clock pin as {iterm gate x y weight}, where gate is the clock
# gate in front of it or empty. A macro clock pin loads as much as a whole leaf.
proc collect_sinks {port} {
  set net [[$::block findBTerm $port] getNet]
  set gates {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [sink_entry $load $inst]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in [clock_pin_names [$inst getMaster]]} {
      lappend sinks [sink_entry $iterm ""]
    } else {
      error "clock_tree: $port reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither a clock gate nor a sink"
    }
  }
  return [list $gates $sinks]
}

proc sink_entry {iterm gate} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set weight $::leaf_sinks
  } elseif {[[$iterm getMTerm] getName] in [clock_pin_names [$inst getMaster]]} {
    set weight 1
  } else {
    error "clock_tree: gate [$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName], which is no sink"
  }
  return [list $iterm $gate {*}[pin_center $iterm] $weight]
}

# Split sinks into leaf clusters
# Halve along the longer side at the median until each cluster is within the
# sink and span limits.
proc split_leaves {sinks} {
  set weight 0
  set xs {}
  set ys {}
  foreach sink $sinks {
    incr weight [lindex $sink 4]
    lappend xs [lindex $sink 2]
    lappend ys [lindex $sink 3]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] == 1 || ($weight <= $::leaf_sinks && max($width, $height) <= $::leaf_span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $index $sinks]
  set half 0
  set cut 0
  foreach sink $sorted {
    if {$half * 2 >= $weight} {
      break
    }
    incr half [lindex $sink 4]
    incr cut
  }
  set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
  return [concat [split_leaves [lrange $sorted 0 [expr {$cut - 1}]]] [split_leaves [lrange $sorted $cut end]]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Build the H-tree over a box
# Each node is a buffer at the centre of its box and drives the buffers at the
# centres of the two halves, so that every tap sees the same wire and the same
# cells from the root. Returns {tap_net box} for each leaf region.
proc build_htree {prefix box input_net master {path {}}} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set leaf [expr {$width <= $::region_width && $height <= $::region_height}]
  set net [add_buffer $prefix [expr {$leaf ? $::tap_master : $master}] $x $y $input_net]
  lappend path [list $x $y]
  if {$leaf} {
    return [list [list $net $box $path]]
  }
  if {$width / double($::region_width) >= $height / double($::region_height)} {
    set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
  } else {
    set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
  }
  set taps {}
  foreach half $halves suffix {a b} {
    lappend taps {*}[build_htree "${prefix}$suffix" $half $net $master $path]
  }
  return $taps
}

# Count the H-tree levels of a box
proc htree_depth {box} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width <= $::region_width && $height <= $::region_height} {
    return 1
  }
  if {$width / double($::region_width) >= $height / double($::region_height)} {
    return [expr {1 + [htree_depth [list $x0 $y0 [expr {($x0 + $x1) / 2}] $y1]]}]
  }
  return [expr {1 + [htree_depth [list $x0 $y0 $x1 [expr {($y0 + $y1) / 2}]]]}]
}

# Group leaf clusters under one gate-level cell
# Halve the clusters at the median along the longer side until each group has
# at most gate_leaves clusters within group_span.
proc split_groups {leaves} {
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lappend xs [lindex $leaf 0]
    lappend ys [lindex $leaf 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $leaves] <= $::gate_leaves && max($width, $height) <= $::group_span} {
    return [list $leaves]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $leaves]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] [split_groups [lrange $sorted $cut end]]]
}

# Split points into a given number of compact groups
proc split_groups_by_count {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_groups_by_count [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups_by_count [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc tap_at {x y} {
  set best ""
  set best_distance 0
  foreach tap $::taps {
    lassign $tap net x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $x) / double($x1 - $x0) + abs(($y0 + $y1) / 2 - $y) / double($y1 - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Hang the sinks below the taps
# Each clock gate gets a copy for every group of its leaves, so that every
# gate sits one level below a tap and drives only a few nearby leaf buffers.
# Free-running sinks get group buffers at the same level.
proc build_gates {clock sinks} {
  set by_gate {}
  foreach sink $sinks {
    set gate [lindex $sink 1]
    dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] $sink
  }
  set gate_cells {}
  set group_index 0
  set leaf_index 0
  dict for {gate_name members} $by_gate {
    set leaves {}
    foreach leaf [split_leaves $members] {
      set points {}
      foreach sink $leaf {
        lappend points [lrange $sink 2 3]
      }
      lappend leaves [list {*}[centroid $points] $leaf]
    }
    set copy 0
    foreach group [split_groups $leaves] {
      lassign [centroid $group] gate_x gate_y
      set tap_net [tap_at $gate_x $gate_y]

      # Take the original gate for the first group, a copy for the others
      if {$gate_name eq ""} {
        set gate_net [add_buffer "clock_group_${clock}_[incr group_index]" $::group_master $gate_x $gate_y $tap_net]
        set gate_inst [[lindex [$gate_net getITerms] 0] getInst]
      } else {
        set gate [lindex $members 0 1]
        set master [$::db findMaster $::gate_master]
        if {$copy == 0} {
          set gate_inst $gate
          set old_net [[$gate findITerm GCLK] getNet]
          [$gate findITerm CLK] disconnect
          [$gate findITerm GCLK] disconnect
          $gate swapMaster $master
        } else {
          set gate_inst [odb::dbInst_create $::block $master "${gate_name}_copy$copy"]
          foreach iterm [$gate getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
              [$gate_inst findITerm $pin_name] connect [$iterm getNet]
            }
          }
          incr ::cell_count
        }
        [$gate_inst findITerm CLK] connect $tap_net
        set gate_net [new_clock_net "${gate_name}_gclk$copy"]
        [$gate_inst findITerm GCLK] connect $gate_net
        place_at $gate_inst $gate_x $gate_y
        lappend ::clock_cells $gate_inst
        incr copy
      }
      lappend gate_cells $gate_inst

      # Drive each leaf cluster from its own buffer
      # The leaf buffers stand in the rows just above and below the gate, with
      # their inputs under its output, so that the gate's net lies within pin
      # reach and needs no M6 and M7 track. Their own nets, below the last
      # buffer level, carry the clock out to the clusters on any layer.
      lassign [pin_center [output_iterm $gate_inst]] pin_x pin_y
      set row_offsets {1 -1 2 -2 3 -3 4 -4}
      set leaf_count 0
      foreach leaf $group {
        lassign $leaf x y leaf_sinks
        set master [expr {[[[[lindex $leaf_sinks 0 0] getInst] getMaster] isBlock] ? $::macro_leaf_master : $::leaf_master}]
        set row [lindex $row_offsets [expr {$leaf_count % [llength $row_offsets]}]]
        incr leaf_count
        set leaf_net [add_buffer "clock_leaf_${clock}_[incr leaf_index]" $master $pin_x \
          [expr {[lindex [$gate_inst getLocation] 1] + [$::row_site getHeight] * $row + [$::row_site getHeight] / 2}] $gate_net]
        set leaf_inst [[lindex [$leaf_net getITerms] 0] getInst]
        lassign [pin_center [$leaf_inst findITerm A]] input_x input_y
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        $leaf_inst setLocation [expr {$leaf_x + $pin_x - $input_x}] $leaf_y
        foreach sink $leaf_sinks {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
    }

    # Remove the gate's old output net, which has lost every sink
    if {$gate_name ne "" && [llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  return $gate_cells
}

# Build one clock
# The root buffer sits at the port. A clock whose sinks need fewer H-tree
# levels than the core gets the missing levels as trunk buffers on the path
# of the clk trunk to the tap nearest its sinks, so that both clocks have the
# same stages and about the same wire.
proc build_clock {clock box depth} {
  lassign [collect_sinks $clock] gates sinks
  set port_net [[$::block findBTerm $clock] getNet]
  set pin [lindex [$port_net getBTerms] 0]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [list [expr {max([$::core xMin], min([$::core xMax], $pin_x))}] \
    [expr {max([$::core yMin], min([$::core yMax], $pin_y))}]] root_x root_y
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set net [add_buffer "clock_root_$clock" $::trunk_master $root_x $root_y $port_net]

  set own_depth [htree_depth $box]
  if {$own_depth < $depth} {
    lassign $box x0 y0 x1 y1
    set path [lindex [lsort -real -index 0 [lmap tap $::trunk_paths {
      list [expr {abs([lindex $tap end 0] - ($x0 + $x1) / 2) + abs([lindex $tap end 1] - ($y0 + $y1) / 2)}] $tap
    }]] 0 1]
    for {set level 0} {$level < $depth - $own_depth} {incr level} {
      set net [add_buffer "clock_stage_${clock}_$level" $::trunk_master {*}[lindex $path $level] $net]
    }
  }
  set taps [build_htree "clock_trunk_$clock" $box $net $::trunk_master]
  if {$own_depth == $depth} {
    set ::trunk_paths [lmap tap $taps {lindex $tap 2}]
  }

  set ::taps {}
  foreach tap $taps {
    lappend ::taps [list [lindex $tap 0] {*}[lindex $tap 1]]
  }
  set gate_cells [build_gates $clock $sinks]

  # Remove the trunk buffers of empty regions
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [cells_named "clock_trunk_${clock}*"] {
      set net [output_net $inst]
      if {[llength [$net getITerms]] == 1} {
        set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $inst]
        set ::clock_nets [lsearch -all -inline -not -exact $::clock_nets $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::cell_count -1
        set removed 1
      }
    }
  }

  # Share the load of crowded regions among extra taps
  # A tap that drives more than tap_gates gate-level cells gets siblings on
  # the same H-tree node, each taking a compact share of its cells.
  foreach tap $::taps {
    set net [lindex $tap 0]
    if {[llength [$net getITerms]] <= 1} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[pin_center $iterm] $iterm]
      } else {
        set tap_inst [$iterm getInst]
      }
    }
    if {[llength $loads] <= $::tap_gates} {
      continue
    }
    set shares [split_groups_by_count $loads [expr {int(ceil([llength $loads] / double($::tap_gates)))}]]
    set parent_net [[$tap_inst findITerm A] getNet]
    set index 0
    foreach share [lrange $shares 1 end] {
      set share_net [add_buffer "[$tap_inst getName]_[incr index]" [[$tap_inst getMaster] getName] {*}[centroid $share] $parent_net]
      foreach load $share {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $share_net
      }
    }
    place_at $tap_inst {*}[centroid [lindex $shares 0]]
  }

  # Check that every sink is on the tree
  foreach sink $sinks {
    set net [[lindex $sink 0] getNet]
    if {$net eq "NULL" || ![string match clock_leaf_* [$net getName]]} {
      error "clock_tree: [[[lindex $sink 0] getInst] getName] is outside every region of $clock"
    }
  }
  puts "clock_tree: $clock has [llength $sinks] sinks, [llength $gates] clock gates, [llength $taps] taps, [llength $gate_cells] gate-level cells"
  return $gate_cells
}

# Cover the sinks of each clock
# The clk tree spans the core. The reg_clk tree spans only its own sinks, and
# its root chain makes up the levels that the smaller box saves.
proc sink_box {clock} {
  lassign [collect_sinks $clock] gates sinks
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 2]
    lappend ys [lindex $sink 3]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs end] + 1}] [expr {[lindex $ys end] + 1}]]
}

set core_box [list [$::core xMin] [$::core yMin] [$::core xMax] [$::core yMax]]
set depth [htree_depth $core_box]
puts "clock_tree: $depth H-tree levels over the core, regions up to [expr {$::region_width / $::dbu}] x [expr {$::region_height / $::dbu}] um"
set reg_box [sink_box reg_clk]
set ::gate_cells(clk) [build_clock clk $core_box $depth]
set ::gate_cells(reg_clk) [build_clock reg_clk $reg_box $depth]
puts "clock_tree: $::cell_count cells added"

# Legalize and estimate the tree
log_cmd detailed_placement
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement

# Balance the branches by sizing
# The structure fixes the stages and most of the wire. What is left, the load
# that each tap, gate and leaf drives, is evened out by choosing each cell's
# size so that the sinks below it arrive closest to the clk target.
proc loads_of {inst} {
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Find one sink pin below each leaf buffer under a cell
proc probes_below {inst} {
  set name [$inst getName]
  if {[string match clock_leaf_* $name]} {
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        return [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  set probes {}
  foreach load [loads_of $inst] {
    lappend probes {*}[probes_below $load]
  }
  return $probes
}

proc mean_arrival {probes} {
  set sum 0.0
  foreach pin $probes {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $probes]}]
}

# Swap a cell's master
# swapMaster drops the parasitics of the nets on the cell, so that the timer
# sees them without wire until the next estimate. That is small on leaf and
# gate nets, but not on the long reg_clk stage nets, which are estimated again
# at once. Doing that for every cell would take hours.
proc swap_size {inst master estimate} {
  $inst swapMaster $master
  if {!$estimate} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc best_size {inst masters target tolerance {estimate 0}} {
  set probes [probes_below $inst]
  if {[llength $probes] == 0} {
    return 0
  }
  set best [$inst getMaster]
  set best_error [expr {abs([mean_arrival $probes] - $target)}]
  if {$best_error <= $tolerance} {
    return 0
  }
  set original $best
  foreach name $masters {
    set master [$::db findMaster $name]
    if {$master eq $original || $master eq "NULL"} {
      continue
    }
    swap_size $inst $master $estimate
    set error [expr {abs([mean_arrival $probes] - $target)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {[$inst getMaster] ne $best} {
    swap_size $inst $best $estimate
  }
  return [expr {$best ne $original}]
}

proc spread_of {insts} {
  set values {}
  foreach inst $insts {
    set probes [probes_below $inst]
    if {[llength $probes]} {
      lappend values [mean_arrival $probes]
    }
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

set tap_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set macro_leaf_sizes {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
proc balance_clock {clock target tap_sizes macro_leaf_sizes} {
  set resized 0

  # Match the reg_clk root and stages to the clk target
  if {$clock eq "reg_clk"} {
    foreach inst [concat [cells_named "clock_root_$clock"] [cells_named "clock_stage_${clock}_*"]] {
      incr resized [best_size $inst $tap_sizes $target $::size_tolerance 1]
    }
  }

  # Size the taps, the gates, then the leaves still off target
  foreach inst [cells_named "clock_trunk_${clock}*"] {
    if {![string match clock_trunk_* [[lindex [loads_of $inst] 0] getName]]} {
      incr resized [best_size $inst $tap_sizes $target $::size_tolerance]
    }
  }
  foreach inst $::gate_cells($clock) {
    set sizes [expr {[string match clock_group_* [$inst getName]] ? $::buffer_sizes : $::gate_sizes}]
    incr resized [best_size $inst $sizes $target $::size_tolerance]
  }
  foreach inst [cells_named "clock_leaf_${clock}_*"] {
    set sizes [expr {[[[lindex [loads_of $inst] 0] getMaster] isBlock] ? $macro_leaf_sizes : $::leaf_sizes}]
    incr resized [best_size $inst $sizes $target $::leaf_tolerance]
  }
  lassign [spread_of [cells_named "clock_leaf_${clock}_*"]] low middle high
  puts [format "clock_tree: %s leaf branches %.1f to %.1f ps after sizing, %d cells resized" $clock $low $high $resized]
}

lassign [spread_of $::gate_cells(clk)] low target high
puts [format "clock_tree: clk gate-level branches %.1f to %.1f ps before sizing, target %.1f ps" $low $high $target]
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach clock {clk reg_clk} {
    balance_clock $clock $target $tap_sizes $macro_leaf_sizes
  }

  # Legalize the resized cells and estimate again
  log_cmd detailed_placement
  log_cmd estimate_parasitics -placement
}
puts "clock_tree: [llength $::clock_cells] tree cells, [llength $::clock_nets] tree nets"

# Clock the lockup latch from above its leaf
# The sizing above times every sink on its rising edge, but the scan lockup
# latch opens on the falling edge, which reaches it about 38 ps later at SS
# through the reg_clk tree. In shift mode both trees are one clock, so in
# release 3.0 the latch set the command's clock_skew_ns at 76.5 ps against
# 54.5 ps for the rising edges. Taken from its leaf's input net, the latch
# skips one buffer and keeps the move only if its falling edge lands nearer
# the target.
foreach latch [$::block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set clock_pin [$latch findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match clock_leaf_* [$leaf getName]]} {
    puts "clock_tree: [$latch getName] has no leaf buffer, left in place"
    continue
  }
  # The latch hangs on reg_clk, whose falling edge comes half a period in.
  set pin [sta::find_pin "[$latch getName]/CLK"]
  set fall_edge [expr {[get_property [get_clocks reg_clk] period] / 2.0}]
  set before [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm A] getNet]
  est::estimate_parasitic_net [sta::find_net [[[$leaf findITerm A] getNet] getName]]
  est::estimate_parasitic_net [sta::find_net [$leaf_net getName]]
  set after [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
  if {abs($after - $target) >= abs($before - $target)} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    log_cmd estimate_parasitics -placement
    set after $before
  }
  puts [format "clock_tree: %s falling edge %.1f -> %.1f ps, target %.1f ps" [$latch getName] $before $after $target]
}

# Repair timing and write the stage
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
