# Clock layer classes

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "clock_layer_classes: $message"
  puts "clock_layer_classes: FAIL"
  exit 1
}

# Read the settings
# Run from the repository root. The shapes are found as the clock_layers
# section of scripts/rule_counts.tcl finds them, and that script is run on the
# same database to check the total.
set kit build/kit/asap7
set odb_file [setting CLASS_ODB build/flow/final.odb]
set out_dir [setting CLASS_OUT build/clock_layer_classes]
set clock_ports {clk reg_clk}
set pin_reach_um [setting CLASS_PIN_REACH 1.0]
set example_count [setting CLASS_EXAMPLES 8]
set affected_file [setting CLASS_AFFECTED ""]
set window_um [setting CLASS_WINDOW 0.33]
set default_libs [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_2*.lib*]]
lappend default_libs $kit/lib/NLDM/fakeram_256x64.lib
set libs [setting CLASS_LIBS $default_libs]
set stage [file rootname [file tail $odb_file]]

foreach path [list $odb_file scripts/rule_counts.tcl $kit/liberty_suppressions.tcl {*}$libs] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
if {[llength $libs] < 6} {
  give_up "too few Liberty files: $libs"
}
file mkdir $out_dir

# Load the database
puts "clock_layer_classes: reading [llength $libs] Liberty files and $odb_file"
source $kit/liberty_suppressions.tcl
foreach liberty $libs {
  read_liberty $liberty
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_reach_um * $dbu)}]
puts "clock_layer_classes: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Shape decoding shared with rule_counts
# Each shape is {layer_name is_via x0 y0 x1 y1 via}, a via's box being its
# whole outline; the router's patches are read too.
source [file join [file dirname [info script]] wire_shapes.tcl]

# List a via's metal boxes at its origin, and name its cut layer
proc via_boxes {via x y} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    set cut ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT"} {
        set cut [$layer getName]
      }
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::via_cache($via) $boxes
    set ::via_cut($via) $cut
  }
  set placed {}
  foreach box $::via_cache($via) {
    lassign $box layer_name x0 y0 x1 y1
    lappend placed [list $layer_name [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
  }
  return $placed
}

# Metal boxes of one decoded shape
proc metal_boxes {shape} {
  lassign $shape layer_name is_via x0 y0 x1 y1 via
  if {$is_via} {
    return [via_boxes {*}$via]
  }
  return [list [list $layer_name $x0 $y0 $x1 $y1]]
}

# Sort each master by what the clock does at it
# Copied from rule_counts, so that the same Liberty gives the same roles.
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
    give_up "no clock port $port"
  }
  set queue [list [$bterm getNet]]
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
      } elseif {$role eq "unknown"} {
        dict set unknown [[$inst getMaster] getName] 1
      }
    }
    dict set network $net $leaf
    set clock_of($net) $port
  }
}
if {[dict size $unknown]} {
  give_up "no Liberty for [join [dict keys $unknown] {, }]"
}

# Name the tree level of a trunk net
# clock_tree.tcl names the H-tree nodes clock_trunk_<clock> plus one a or b
# per level, a tap's load-sharing copies get _<n>, and a tap is the H-tree
# node that drives no other node. Gate and group nets feed the leaf buffers.
proc tree_level {net} {
  set port $::clock_of($net)
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    set level port
  } else {
    set name [$driver getName]
    if {[string match clock_root_* $name]} {
      set level root
    } elseif {[string match clock_stage_* $name]} {
      set level stage
    } elseif {[regexp "^clock_trunk_${port}(\[ab\]*)(_\[0-9\]+)?\$" $name -> path copy]} {
      set level tap
      foreach load $loads {
        if {[string match clock_trunk_* $load]} {
          set level "htree [string length $path]"
        }
      }
    } elseif {[string match clock_group_* $name]} {
      set level group
    } elseif {[lindex [master_role [$driver getMaster]] 0] eq "gate"} {
      set level gate
    } elseif {[llength [lsearch -all -inline -not -glob $loads clock_leaf_*]] == 0} {
      set level "leaf input"
    } else {
      set level other
    }
  }
  if {$port ne "clk"} {
    set level "$port $level"
  }
  return $level
}

# Find the trunk shapes away from the pins
# The same test as rule_counts: a shape below M6 is pin access when its box
# lies inside a pin box of the same net grown by the pin reach.
puts "clock_layer_classes: finding trunk shapes below M6 more than $pin_reach_um um from their pins"
set trunks 0
set unrouted 0
set records {}
set lower_of {}
dict for {net leaf} $network {
  if {$leaf} {
    continue
  }
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list $term [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lower {}
  foreach shape [concat [wire_shapes $wire] [special_shapes $net]] {
    lassign $shape layer_name is_via x0 y0 x1 y1 via
    if {$is_via} {
      set is_lower 0
      foreach box [via_boxes {*}$via] {
        if {[lindex $box 0] ni {M6 M7}} {
          set is_lower 1
        }
      }
      set length 0
      set label $::via_cut([lindex $via 0])
    } else {
      set is_lower [expr {$layer_name ni {M6 M7}}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      set label $layer_name
    }
    if {!$is_lower} {
      continue
    }

    # Measure the reach to the nearest pin
    set best ""
    set best_reach 0
    foreach pin $pins {
      lassign $pin term px0 py0 px1 py1
      set need [expr {max(0, $px0 - $x0, $py0 - $y0, $x1 - $px1, $y1 - $py1)}]
      if {$best eq "" || $need < $best_reach} {
        set best $pin
        set best_reach $need
      }
    }
    set near [expr {$best ne "" && $best_reach <= $reach}]
    lappend lower [list $shape $near]
    if {!$near} {
      lappend records [dict create net $net shape $shape label $label length $length \
        distance $best_reach pin $best]
    }
  }
  if {[llength $lower]} {
    dict set lower_of $net [list $lower $pins]
  }
}
set total [llength $records]
set total_length 0
foreach record $records {
  set total_length [expr {$total_length + [dict get $record length]}]
}
puts [format "clock_layer_classes: %d trunk nets, %d unrouted, %d shapes away from the pins, %.2f um" \
  $trunks $unrouted $total [expr {$total_length / double($dbu)}]]

# Compare with rule_counts on the same database
# rule_counts exits 1 when it finds violations, so its status says nothing.
set rule_log $out_dir/rule_counts_$stage.log
puts "clock_layer_classes: running scripts/rule_counts.tcl on $odb_file, log $rule_log"
set ::env(RULE_ODB) $odb_file
set ::env(RULE_CHECKS) clock_layers
set ::env(RULE_LIBS) $libs
catch {exec openroad -no_init -threads 4 -exit scripts/rule_counts.tcl >& $rule_log}
set rule_text [read [set channel [open $rule_log]]]
close $channel
if {![regexp {clock_layers: (\d+) wires and vias below M6 away from the pins} $rule_text -> rule_total]} {
  give_up "rule_counts gave no clock_layers count, see $rule_log"
}
if {![regexp {clock_layers: (\d+) trunk nets} $rule_text -> rule_trunks]} {
  give_up "rule_counts gave no trunk count, see $rule_log"
}
if {$rule_total != $total || $rule_trunks != $trunks} {
  give_up "found $total shapes on $trunks trunk nets, rule_counts finds $rule_total on $rule_trunks"
}
puts "clock_layer_classes: rule_counts agrees: $rule_total shapes on $rule_trunks trunk nets"

# Group each net's lower shapes into connected runs
# A run that reaches a pin of the net is pin escape. A run with no pin is a
# dip: the route leaves M6 or M7 and comes back up.
proc touch {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc find_root {index} {
  while {$::parent($index) != $index} {
    set index $::parent($index)
  }
  return $index
}

set shape_form {}
set dip_boxes {}
dict for {net entry} $lower_of {
  lassign $entry lower pins
  set count [llength $lower]
  array unset ::parent
  for {set index 0} {$index < $count} {incr index} {
    set ::parent($index) $index
    set boxes($index) [metal_boxes [lindex $lower $index 0]]
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set joined 0
      foreach a $boxes($first) {
        foreach b $boxes($second) {
          if {[touch $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set ::parent([find_root $first]) [find_root $second]
      }
    }
  }
  array unset runs
  for {set index 0} {$index < $count} {incr index} {
    lappend runs([find_root $index]) $index
  }
  foreach root [array names runs] {
    set escape 0
    set box {}
    foreach index $runs($root) {
      if {[lindex $lower $index 1]} {
        set escape 1
      }
      foreach metal $boxes($index) {
        lassign $metal name x0 y0 x1 y1
        if {$box eq ""} {
          set box [list $x0 $y0 $x1 $y1]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
      }
    }
    foreach index $runs($root) {
      set key [list $net [lindex $lower $index 0]]
      dict set shape_form $key [expr {$escape ? "escape" : "dip"}]
      dict set dip_boxes $key $box
    }
  }
  array unset boxes
}

# Place the probe sites
# A stack site is the centre of the nearest pin grown by a wire width and a
# spacing on each layer M2 to M7. A dip site is the run's outline on M6 and M7,
# grown by a spacing, where something kept the route off its layers.
set bin [expr {2 * $dbu}]
set sites {}
proc add_site {key kind layer_name x0 y0 x1 y1} {
  set index [llength $::sites]
  lappend ::sites [list $key $kind $layer_name $x0 $y0 $x1 $y1]
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      lappend ::site_bins($bx,$by) $index
    }
  }
}

set stack_layers {M2 M3 M4 M5 M6 M7}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set margin($layer_name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}
set site_keys {}
set stack_keys {}
foreach record $records {
  set net [dict get $record net]
  lassign [dict get $record pin] term px0 py0 px1 py1
  set key [list $net $term]
  if {![dict exists $site_keys $key]} {
    dict set site_keys $key 1
    lappend stack_keys $key
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    foreach layer_name $stack_layers {
      add_site $key stack $layer_name [expr {$x - $margin($layer_name)}] [expr {$y - $margin($layer_name)}] \
        [expr {$x + $margin($layer_name)}] [expr {$y + $margin($layer_name)}]
    }
  }
  set shape_key [list $net [dict get $record shape]]
  if {[dict get $shape_form $shape_key] eq "dip"} {
    set run_key [list $net [dict get $dip_boxes $shape_key]]
    if {![dict exists $site_keys $run_key]} {
      dict set site_keys $run_key 1
      lassign [dict get $dip_boxes $shape_key] x0 y0 x1 y1
      foreach layer_name {M6 M7} {
        add_site $run_key dip $layer_name [expr {$x0 - $margin($layer_name)}] [expr {$y0 - $margin($layer_name)}] \
          [expr {$x1 + $margin($layer_name)}] [expr {$y1 + $margin($layer_name)}]
      }
    }
  }
}
puts "clock_layer_classes: [llength $sites] probe sites at [dict size $site_keys] pins and dips"

# Record what a foreign box covers
# Hits are kept per site as {kind owner}. A net never blocks its own sites.
proc probe {kind owner net layer_name x0 y0 x1 y1} {
  set seen {}
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![info exists ::site_bins($bx,$by)]} {
        continue
      }
      foreach index $::site_bins($bx,$by) {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $::sites $index] key site_kind site_layer sx0 sy0 sx1 sy1
        if {$site_layer ne $layer_name || ($net ne "" && [lindex $key 0] eq $net)} {
          continue
        }
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
          dict lappend ::hits($index) $kind $owner
        }
      }
    }
  }
}

# Probe instance pins and obstructions
puts "clock_layer_classes: probing instances"
proc master_boxes {master} {
  set name [$master getName]
  if {![info exists ::master_cache($name)]} {
    set boxes {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $::stack_layers} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $::stack_layers} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
          }
        }
      }
    }
    set ::master_cache($name) $boxes
  }
  return $::master_cache($name)
}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set near 0
  for {set bx [expr {[$bbox xMin] / $bin}]} {$bx <= [$bbox xMax] / $bin && !$near} {incr bx} {
    for {set by [expr {[$bbox yMin] / $bin}]} {$by <= [$bbox yMax] / $bin} {incr by} {
      if {[info exists site_bins($bx,$by)]} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    continue
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box [master_boxes $master] {
    lassign $box layer_name x0 y0 x1 y1 what
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    probe instance "[$inst getName]/$what" "" $layer_name [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
      [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
  }
}

# Probe block obstructions
# Obstructions of one layer width across the die on M6 or M7 are the kit's
# reserved tracks.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  set kind reserved
  if {[$obstruction getInstance] ne "NULL" || $layer_name ni {M6 M7}} {
    set kind instance
  }
  probe $kind obstruction "" $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Probe supply and signal wires
puts "clock_layer_classes: probing the wires of every net"
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  set shapes [special_shapes $net]
  if {!$power && [$net getWire] ne "NULL"} {
    lappend shapes {*}[wire_shapes [$net getWire]]
  }
  set kind [expr {$power ? "power" : "signal"}]
  set name [$net getName]
  foreach shape $shapes {
    foreach box [metal_boxes $shape] {
      lassign $box layer_name x0 y0 x1 y1
      if {$layer_name in $stack_layers} {
        probe $kind $name $net $layer_name $x0 $y0 $x1 $y1
      }
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  probe signal fill "" [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Read the hits of each site
set site_hits {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  lassign [lindex $sites $index] key kind layer_name
  set found {}
  if {[info exists hits($index)]} {
    set found $hits($index)
  }
  dict set site_hits $key $layer_name $found
}

# Test a point against a net's guides on one layer
proc in_guides {guides layer_name x y} {
  if {![dict exists $guides $layer_name]} {
    return 0
  }
  foreach box [dict get $guides $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Classify each shape
# The stack blocker is the first kind found going up from M2: a neighbour
# instance's pin or obstruction, a supply wire or via, a reserved track, then
# a signal wire. With none, the shape is off the stack when it shares neither
# the pin's x nor its y span, and a guide is blamed when the pin's gcell lacks
# a guide layer or the shape leaves the guides.
puts "clock_layer_classes: classifying $total shapes"

# Collect the pin windows of every trunk net
# A window is the pin's box grown by CLASS_WINDOW on each side, as the
# preroute stage opens it on M2 to M5.
set window [expr {round($window_um * $dbu)}]
set trunk_pins {}
dict for {net leaf} $network {
  if {$leaf} {
    continue
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend trunk_pins [list $net $term [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Name a pin for the tables
proc pin_label {term} {
  if {[string match *dbITerm* $term]} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return "port [$term getName]"
}

# Place a shape against the windows
# foreign: it overlaps the window of another trunk net's pin, and the nearest
# such pin is named with its distance from the shape's own nearest pin. own
# chain: it lies inside the union of its own net's windows but reaches more
# than the pin reach from any one pin. outside: part of it lies outside every
# window, so no window was open there when it was routed.
proc window_class {net x0 y0 x1 y1 px0 py0 px1 py1} {
  set w $::window
  set foreign ""
  set foreign_gap 0
  set own_boxes {}
  foreach entry $::trunk_pins {
    lassign $entry other term wx0 wy0 wx1 wy1
    set wx0 [expr {$wx0 - $w}]
    set wy0 [expr {$wy0 - $w}]
    set wx1 [expr {$wx1 + $w}]
    set wy1 [expr {$wy1 + $w}]
    if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} {
      continue
    }
    if {$other eq $net} {
      lappend own_boxes [list $wx0 $wy0 $wx1 $wy1]
      continue
    }
    lassign $entry - - ox0 oy0 ox1 oy1
    set gap [expr {max(0, $ox0 - $px1, $px0 - $ox1, $oy0 - $py1, $py0 - $oy1)}]
    if {$foreign eq "" || $gap < $foreign_gap} {
      set foreign [list $other $term]
      set foreign_gap $gap
    }
  }
  if {$foreign ne ""} {
    lassign $foreign other term
    return [list foreign "[$other getName] [pin_label $term]" [expr {$foreign_gap / double($::dbu)}]]
  }

  # Sample the shape against its own windows
  set inside 1
  set steps [expr {max(1, max($x1 - $x0, $y1 - $y0) / 20)}]
  for {set step 0} {$step <= $steps && $inside} {incr step} {
    if {$x1 - $x0 >= $y1 - $y0} {
      set points [list [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] $y0] \
        [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] $y1]]
    } else {
      set points [list [list $x0 [expr {$y0 + ($y1 - $y0) * $step / $steps}]] \
        [list $x1 [expr {$y0 + ($y1 - $y0) * $step / $steps}]]]
    }
    foreach point $points {
      lassign $point x y
      set found 0
      foreach box $own_boxes {
        lassign $box wx0 wy0 wx1 wy1
        if {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1} {
          set found 1
          break
        }
      }
      if {!$found} {
        set inside 0
        break
      }
    }
  }
  if {$inside && [llength $own_boxes] > 1} {
    return [list "own chain" "[llength $own_boxes] own windows" 0]
  }
  return [list outside "" 0]
}
set guide_count 0
set classes {}
foreach record $records {
  set net [dict get $record net]
  lassign [dict get $record shape] layer_name is_via x0 y0 x1 y1 via
  lassign [dict get $record pin] term px0 py0 px1 py1

  # Name the level, layer and distance
  if {![info exists level_of($net)]} {
    set level_of($net) [tree_level $net]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict lappend guides [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr guide_count
    }
    set guides_of($net) $guides
  }
  set distance [expr {[dict get $record distance] / double($dbu)}]
  if {$distance <= 2} {
    set band "1-2"
  } elseif {$distance <= 5} {
    set band "2-5"
  } elseif {$distance <= 10} {
    set band "5-10"
  } else {
    set band ">10"
  }

  # Sample the shape along its length against the guides
  set guides $guides_of($net)
  if {[dict size $guides] == 0} {
    set guide_state "no guides"
  } else {
    if {$is_via} {
      set layers {}
      foreach box [via_boxes {*}$via] {
        lappend layers [lindex $box 0]
      }
    } else {
      set layers [list $layer_name]
    }
    set points {}
    set steps [expr {max(1, max($x1 - $x0, $y1 - $y0) / 100)}]
    for {set step 0} {$step <= $steps} {incr step} {
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {($y0 + $y1) / 2}]]
      } else {
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
      }
    }
    set inside 0
    foreach point $points {
      foreach guide_layer $layers {
        if {[in_guides $guides $guide_layer {*}$point]} {
          incr inside
          break
        }
      }
    }
    if {$inside == [llength $points]} {
      set guide_state "in guide"
    } elseif {$inside == 0} {
      set guide_state "off guide"
    } else {
      set guide_state "partly off"
    }
  }

  # Find the stack blocker at the nearest pin
  set blocker ""
  set blocked_layer ""
  set owner ""
  set layer_hits [dict get $site_hits [list $net $term]]
  foreach stack_layer $stack_layers {
    set found [dict get $layer_hits $stack_layer]
    foreach kind {instance power reserved signal} {
      if {[dict exists $found $kind]} {
        set blocker $kind
        set blocked_layer $stack_layer
        set owner [lindex [dict get $found $kind] 0]
        break
      }
    }
    if {$blocker ne ""} {
      break
    }
  }
  if {$blocker eq "instance" && [string match *dbITerm* $term] &&
      [string first "[[$term getInst] getName]/" $owner] == 0} {
    set blocker "own cell"
  }
  if {$blocker eq ""} {
    set missing {}
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    foreach guide_layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![in_guides $guides $guide_layer $x $y]} {
        lappend missing $guide_layer
      }
    }
    if {($x1 < $px0 || $x0 > $px1) && ($y1 < $py0 || $y0 > $py1)} {
      set blocker "off stack"
    }
    if {$blocker eq "" && ([llength $missing] || $guide_state ne "in guide")} {
      set blocker guide
      set owner [expr {[llength $missing] ? "no [join $missing /] guide at pin" : $guide_state}]
    }
    if {$blocker eq ""} {
      set blocker unknown
    }
  }

  # Find what sits on M6 and M7 over a dip
  set form [dict get $shape_form [list $net [dict get $record shape]]]
  set obstacle "-"
  set obstacle_owner ""
  if {$form eq "dip"} {
    set obstacle none
    set dip_hits [dict get $site_hits [list $net [dict get $dip_boxes [list $net [dict get $record shape]]]]]
    foreach kind {power instance signal reserved} {
      foreach dip_layer {M6 M7} {
        set found [dict get $dip_hits $dip_layer]
        if {[dict exists $found $kind]} {
          set obstacle $kind
          set obstacle_owner "$dip_layer [lindex [dict get $found $kind] 0]"
          break
        }
      }
      if {$obstacle ne "none"} {
        break
      }
    }
  }

  set pin_name [pin_label $term]
  lassign [window_class $net $x0 $y0 $x1 $y1 $px0 $py0 $px1 $py1] window_kind window_owner window_gap
  lappend classes [dict create net [$net getName] level $level_of($net) layer [dict get $record label] \
    window $window_kind window_owner $window_owner window_gap $window_gap \
    band $band distance $distance guide $guide_state blocker $blocker blocked_layer $blocked_layer \
    owner $owner form $form obstacle $obstacle obstacle_owner $obstacle_owner pin $pin_name \
    length [dict get $record length] box [list $x0 $y0 $x1 $y1]]
}
if {[llength $classes] != $total} {
  give_up "classified [llength $classes] of $total shapes"
}

# Print a count and length table by one class
proc table {title field} {
  set counts {}
  set lengths {}
  foreach class $::classes {
    set value [dict get $class $field]
    dict incr counts $value
    dict incr lengths $value [dict get $class length]
  }
  puts ""
  puts [format "%-22s %7s %9s" $title shapes um]
  set sum 0
  foreach value [lsort -dictionary [dict keys $counts]] {
    puts [format "%-22s %7d %9.2f" $value [dict get $counts $value] [expr {[dict get $lengths $value] / double($::dbu)}]]
    incr sum [dict get $counts $value]
  }
  puts [format "%-22s %7d" total $sum]
  if {$sum != $::total} {
    give_up "table $title sums to $sum, not $::total"
  }
}

# Print a cross table of counts
proc cross {title row_field column_field} {
  set cells {}
  set columns {}
  foreach class $::classes {
    set row [dict get $class $row_field]
    set column [dict get $class $column_field]
    dict incr cells [list $row $column]
    dict set columns $column 1
  }
  set columns [lsort -dictionary [dict keys $columns]]
  puts ""
  set line [format "%-18s" $title]
  foreach column $columns {
    append line [format " %10s" $column]
  }
  puts $line
  foreach row [lsort -dictionary -unique [lmap key [dict keys $cells] {lindex $key 0}]] {
    set line [format "%-18s" $row]
    foreach column $columns {
      set cell ""
      if {[dict exists $cells [list $row $column]]} {
        set cell [dict get $cells [list $row $column]]
      }
      append line [format " %10s" $cell]
    }
    puts $line
  }
}

# Print the summary
puts ""
puts [format "clock_layer_classes: %s: %d shapes on %d nets, %.2f um, %d guides on those nets" \
  $odb_file $total [array size level_of] [expr {$total_length / double($dbu)}] $guide_count]
table level level
table layer layer
table "distance um" band
table guides guide
table "route form" form
table "stack blocker" blocker
table "dip obstacle" obstacle
table "pin window" window

# Count what covers the stack sites layer by layer
puts ""
puts [format "%-18s %10s %10s %10s %10s %10s" "pin sites [llength $stack_keys]" instance power reserved signal clear]
foreach layer_name $stack_layers {
  set line [format "%-18s" $layer_name]
  set clear 0
  set counts {instance 0 power 0 reserved 0 signal 0}
  foreach key $stack_keys {
    set found [dict get $site_hits $key $layer_name]
    foreach kind [dict keys $counts] {
      if {[dict exists $found $kind]} {
        dict incr counts $kind
      }
    }
    if {[dict size $found] == 0} {
      incr clear
    }
  }
  foreach kind {instance power reserved signal} {
    append line [format " %10d" [dict get $counts $kind]]
  }
  puts "$line [format %10d $clear]"
}
cross "level x layer" level layer
cross "level x blocker" level blocker
cross "level x form" level form
cross "form x guides" form guide
cross "level x window" level window
cross "layer x window" layer window

# Write every shape for the record
set detail_file $out_dir/clock_layer_classes_$stage.tsv
set channel [open $detail_file w]
puts $channel [join {net level layer x0 y0 x1 y1 distance pin form guide blocker blocked_layer owner obstacle obstacle_owner window window_owner window_gap} \t]
set affected {}
foreach class $classes {
  lassign [dict get $class box] x0 y0 x1 y1
  set row [list [dict get $class net] [dict get $class level] [dict get $class layer]]
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend row [format %.3f [expr {$value / double($dbu)}]]
  }
  lappend row [format %.3f [dict get $class distance]]
  foreach field {pin form guide blocker blocked_layer owner obstacle obstacle_owner window window_owner} {
    lappend row [dict get $class $field]
  }
  lappend row [format %.3f [dict get $class window_gap]]
  puts $channel [join $row \t]
  dict set affected [dict get $class net] 1
}
close $channel
set channel [open $out_dir/clock_layer_nets_$stage.txt w]
puts $channel [join [dict keys $affected] \n]
close $channel
puts ""
puts "clock_layer_classes: shapes in $detail_file"

# Mark examples from the largest classes
# One example per level, blocker and form, the largest groups first.
set groups {}
foreach class $classes {
  dict lappend groups [list [dict get $class level] [dict get $class blocker] [dict get $class form]] $class
}
set order [lsort -integer -decreasing -index 1 [lmap key [dict keys $groups] {list $key [llength [dict get $groups $key]]}]]
set shown 0
puts ""
foreach entry $order {
  if {$shown >= $example_count} {
    break
  }
  set class [lindex [dict get $groups [lindex $entry 0]] 0]
  lassign [dict get $class box] x0 y0 x1 y1
  incr shown
  set cause "[dict get $class blocker]"
  if {[dict get $class blocked_layer] ne ""} {
    append cause " on [dict get $class blocked_layer]"
  }
  if {[dict get $class owner] ne ""} {
    append cause " ([dict get $class owner])"
  }
  puts [format "example %d: %s (%s), %s (%.3f %.3f) (%.3f %.3f), %.2f um from %s, %s, %s; stack blocker %s; dip obstacle %s %s" \
    $shown [dict get $class net] [dict get $class level] [dict get $class layer] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [dict get $class distance] [dict get $class pin] [dict get $class form] [dict get $class guide] $cause \
    [dict get $class obstacle] [dict get $class obstacle_owner]]
}

# Check the global routes of the trunks
# Planar guides below M6 that hold no pin of the net are global route that
# left M6 and M7. After the detailed-route hook only the pin stacks remain
# below M6.
set left {}
set left_affected 0
set affected_names {}
if {$affected_file ne ""} {
  if {![file readable $affected_file]} {
    give_up "cannot read $affected_file"
  }
  set channel [open $affected_file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set affected_names $name 1
  }
  close $channel
}
dict for {net leaf} $network {
  if {$leaf} {
    continue
  }
  set pin_boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set away 0
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {$layer_name in {M6 M7} || [$guide getLayer] ne [$guide getViaLayer]} {
      continue
    }
    set box [$guide getBox]
    set holds_pin 0
    foreach pin $pin_boxes {
      lassign $pin x0 y0 x1 y1
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        set holds_pin 1
        break
      }
    }
    if {!$holds_pin} {
      incr away
    }
  }
  if {$away} {
    dict lappend left [tree_level $net] [$net getName]
    if {[dict exists $affected_names [$net getName]]} {
      incr left_affected
    }
  }
}
puts ""
puts "global route below M6 away from the pins, by level (planar guides of trunk nets):"
set left_total 0
foreach level [lsort -dictionary [dict keys $left]] {
  puts [format "  %-18s %5d nets" $level [llength [dict get $left $level]]]
  incr left_total [llength [dict get $left $level]]
}
puts "  $left_total of $trunks trunk nets"
if {$affected_file ne ""} {
  puts "  $left_affected of [dict size $affected_names] nets listed in $affected_file"
}
puts "clock_layer_classes: done"
