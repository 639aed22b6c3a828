# ECO 1 on the signed-off database

set input_odb $::env(ECO1_INPUT)
set output_odb $::env(ECO1_OUTPUT)
set report_file $::env(ECO1_REPORT)
set scan_master_name SDFHx1_ASAP7_75t_R
set chain_count 8
set per_chain 2
set per_leaf 4

# Load the database without constraints
source $::env(SCRIPTS_DIR)/load.tcl
set no_sdc eco1_none.sdc
set channel [open $::env(RESULTS_DIR)/$no_sdc w]
puts $channel "# No constraints: flow/eco1.tcl and flow/eco1_route.tcl edit and route, flow/eco_timing.tcl times the result"
close $channel
load_design $input_odb $no_sdc
source $::env(KIT_PADDING_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $report_file w]
proc note {text} {
  puts "eco1: $text"
  puts $::report $text
}

# Read the patch
# scripts/eco_patch.py lists the new registers, the gates in front of their D
# inputs and the database nets that those gates read.
source $::env(ECO1_PATCH)
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Note every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# Take out the fill, keeping a list to put back
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
note "[llength $fillers] fill cells taken out"
set channel [open $::env(ECO1_FILLERS) w]
foreach filler $fillers {
  puts $channel $filler
}
close $channel

# Start the incremental global route
# The router follows every cell and net made from here on.
global_route -start_incremental

# Make the new cells and nets
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name
  if {[lsearch -exact $eco_registers $name] >= 0} {
    if {$master_name ne "DFFHQNx1_ASAP7_75t_R"} {
      error "eco1: register $name is a $master_name, which has no scan twin here"
    }
    set master_name $scan_master_name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: could not make $name"
  }
  dict set new_insts $name $inst
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name is already in the database"
  }
  odb::dbNet_create $block $name
}
foreach name $eco_anchors {
  if {[$block findNet $name] eq "NULL"} {
    error "eco1: database net $name is missing"
  }
}
foreach entry $eco_pins {
  lassign $entry name pin net_name
  set iterm [[dict get $new_insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  $iterm connect [$block findNet $net_name]
}
note "[dict size $new_insts] cells and [llength $eco_nets] nets made, [llength $eco_anchors] database nets read"

# Find the registers a net reaches
# The walk passes through every gate and stops at registers, latches, clock
# gates and macros.
proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master] || [string match DLL* $master]
                || [string match ICG* $master] || [string match fakeram* $master]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc reached_units {net} {
  set seen [dict create]
  set units [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set units [lindex [split [$inst getName] .] 0] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
    if {[llength [$current getBTerms]]} {
      dict set units port 1
    }
  }
  return [lsort [dict keys $units]]
}

# Move the lanes' shift loads to the slice shift registers
# Each CONTROL shift flop drives its register read path, its scan successor
# and one buffer tree that feeds only the lanes' quantizers. The pins of that
# tree's root move, with the tree behind them, to the QN of the slice shift
# flop of the same bit, which has the same polarity.
set moved 0
set moved_roots {}
for {set bit 0} {$bit < 4} {incr bit} {
  set control [$block findInst [database_name "u_regs.llr_shift\[$bit\]\$_SDFFE_PN0P_"]]
  set slice [dict get $new_insts "u_params.quantizer_shift\[$bit\]\$_DFFE_PP_"]
  if {$control eq "NULL"} {
    error "eco1: no CONTROL shift flop for bit $bit"
  }
  set old_net [[$control findITerm QN] getNet]
  set new_net [[$slice findITerm QN] getNet]
  set lane_pins {}
  set kept 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      incr kept
      continue
    }
    set units [reached_units [output_net $inst]]
    if {[llength $units] && [lsearch -not -glob $units g_lane*] < 0} {
      lappend lane_pins $iterm
    } elseif {[lsearch -glob $units g_lane*] >= 0} {
      error "eco1: [$inst getName] on [$old_net getName] reaches the lanes and also $units"
    } else {
      incr kept
    }
  }
  if {[llength $lane_pins] == 0} {
    error "eco1: CONTROL shift bit $bit reaches no lane"
  }
  foreach iterm $lane_pins {
    lappend moved_roots [$iterm getInst]
    $iterm disconnect
    $iterm connect $new_net
    note "bit $bit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old_net getName] to [$new_net getName]"
    incr moved
  }
  note "bit $bit: [llength $lane_pins] lane loads moved, $kept loads kept on [$old_net getName]"
}

# Set each new cell where its pins pull
# Each cell starts at the mean of the pins that it connects to, the new cells'
# own places counting once they have one, and the detailed placer then sets it
# down in a free site. Clock and scan pins come later and do not count.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pull_new_cells {new_insts pinned rounds} {
  set placed [dict create]
  dict for {name point} $pinned {
    [dict get $new_insts $name] setLocation {*}$point
    [dict get $new_insts $name] setPlacementStatus PLACED
    dict set placed $name 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name inst} $new_insts {
      if {[dict exists $pinned $name]} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $new_insts [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} {
            continue
          }
          lassign [pin_point $other] px py
          incr x $px
          incr y $py
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  dict for {name inst} $new_insts {
    if {![dict exists $placed [$inst getName]]} {
      error "eco1: $name connects to nothing placed"
    }
  }
}
set new_by_name {}
dict for {name inst} $new_insts {
  dict set new_by_name [$inst getName] $inst
}

# Set each slice shift flop beside the root buffer of its lane tree
# The flop then drives the tree as the CONTROL flop did, over a short wire.
# Placed at the mean of its pins instead, an SDFHx1 drove the root 20 um away
# with 272 ps of slew and missed setup into the lanes by 42.7 ps at SS (run
# 034).
set pinned [dict create]
foreach root $moved_roots {
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  set flop [$driver getInst]
  if {![dict exists $new_by_name [$flop getName]]} {
    error "eco1: lane tree root [$root getName] is not driven by a new flop"
  }
  dict set pinned [$flop getName] [$root getLocation]
}
pull_new_cells $new_by_name $pinned 8

# Read each database net from the copy nearest the cells that read it
# A net that the new cells read has other nets of the same function, buffer
# copies of one source, and the new pins take the one whose driver lies
# nearest to them. This keeps the new wires short and leaves the long root
# nets of reset and enable trees as they are. Copies inside the lane trees
# that moved are left out, since they now carry the slice shift.
set moved_nets [dict create]
set pending {}
foreach inst $moved_roots {
  lappend pending [output_net $inst]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $moved_nets [$net getName]]} {
    continue
  }
  dict set moved_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
    }
  }
}
dict for {anchor choices} $eco_anchor_choices {
  set net [$block findNet $anchor]
  set readers {}
  foreach iterm [$net getITerms] {
    if {[dict exists $new_by_name [[$iterm getInst] getName]]} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $readers {
    lassign [pin_point $iterm] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $readers]}]
  set y [expr {$y / [llength $readers]}]
  set best ""
  foreach choice $choices {
    set candidate [$block findNet $choice]
    if {$candidate eq "NULL" || [dict exists $moved_nets $choice]} {
      continue
    }
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_point $driver] dx dy
    set gap [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $candidate]
    }
  }
  set chosen [lindex $best 1]
  if {$chosen ne $net} {
    foreach iterm $readers {
      $iterm disconnect
      $iterm connect $chosen
    }
  }
  note [format "%s read from %s, driver %.1f um from its %d new pins" $anchor [$chosen getName] \
    [expr {[lindex $best 0] / 1000.0}] [llength $readers]]
}
pull_new_cells $new_by_name $pinned 8

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_by_name [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name inst} $new_insts {
  note [format "place %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}

# Follow a clock pin back to its port through buffers
# A clock gate on the way makes the pin gated, which the new flops must avoid.
proc ungated_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Trace the scan chains from their ports
# A chain runs from scan_in through SI and QN, or D and Q of a lockup latch,
# to scan_out. Port buffers and the hold buffers in front of SI pins pass
# through, so the next pin of a chain is the one SI, lockup D or scan_out
# that a net reaches through buffers.
proc next_scan_pin {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [output_net $inst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [$net getName] reaches [llength $found] scan pins"
  }
  return [lindex $found 0]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "eco1: no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set members {}
  set length 0
  while {1} {
    lassign [next_scan_pin $net] kind pin
    if {$kind eq "port"} {
      break
    }
    set inst [$pin getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set members {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    incr length
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$pin ne "scan_out\[$chain\]"} {
    error "eco1: chain $chain ends on $pin"
  }
  lappend chains $members
  note "chain $chain: $length flops, [llength $members] of them clk flops after any lockup latch"
  dict set chain_lengths $chain $length
}

# Give each chain two new flops, each ahead of the nearest clk member
# Flops nearest to some chain go first.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set options {}
foreach name $eco_registers {
  set flop [dict get $new_insts $name]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set best ""
    foreach member [lindex $chains $chain] {
      if {[llength [[[$member findITerm SI] getNet] getITerms]] != 2} {
        continue
      }
      set gap [distance $flop $member]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $member]
      }
    }
    if {$best ne ""} {
      lappend options [list [lindex $best 0] $name $chain [lindex $best 1]]
    }
  }
}
set taken [dict create]
set filled [dict create]
foreach option [lsort -integer -index 0 $options] {
  lassign $option gap name chain member
  if {[dict exists $taken $name] || ([dict exists $filled $chain] && [dict get $filled $chain] >= $per_chain)} {
    continue
  }
  dict set taken $name [list $chain $member]
  dict incr filled $chain
}
if {[dict size $taken] != [llength $eco_registers]} {
  error "eco1: [expr {[llength $eco_registers] - [dict size $taken]}] new flops found no chain"
}

# Take the scan enable net nearest the new flops
# Each scan enable net is a leaf of the scan_en buffer tree. One of them takes
# every new SE pin, so that only one such net routes again.
set x 0
set y 0
foreach name $eco_registers {
  lassign [[dict get $new_insts $name] getLocation] px py
  incr x $px
  incr y $py
}
set x [expr {$x / [llength $eco_registers]}]
set y [expr {$y / [llength $eco_registers]}]
set best ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_by_name [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] px py
  set gap [expr {abs($px - $x) + abs($py - $y)}]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $inst]
  }
}
set scan_enable [[[lindex $best 1] findITerm SE] getNet]
note "scan enable of the new flops: [$scan_enable getName], [llength [$scan_enable getITerms]] pins before"

# Find the flops on ungated clk leaves
set ungated {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_by_name [$inst getName]]
      && [ungated_clock [$inst findITerm CLK]] eq "clk"} {
    lappend ungated $inst
  }
}
note "[llength $ungated] flops sit on ungated clk leaves"

# Stitch, clock and enable each new flop
# The flop takes over the chain member's SI net, which has no other load,
# and drives the member's SI from its QN. It takes the clock leaf of the
# nearest flop on an ungated clk leaf that has taken fewer than per_leaf new
# flops, so that no trunk net changes and no leaf gains more than four clock
# pins.
set leaf_count [dict create]
dict for {name choice} $taken {
  lassign $choice chain member
  set flop [dict get $new_insts $name]
  set scan_in [$member findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect $scan_enable
  set nearest ""
  foreach other $ungated {
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $leaf_count $leaf] && [dict get $leaf_count $leaf] >= $per_leaf} {
      continue
    }
    set gap [distance $flop $other]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $other]
    }
  }
  set clock_net [[[lindex $nearest 1] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  dict incr leaf_count [$clock_net getName]
  note [format "scan: %s joins chain %d ahead of %s, %.1f um away, clock %s" [$flop getName] $chain [$member getName] \
    [expr {[distance $flop $member] / 1000.0}] [$clock_net getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {[dict exists $filled $chain] ? [dict get $filled $chain] : 0}]
  note "chain $chain: [dict get $chain_lengths $chain] flops, [expr {[dict get $chain_lengths $chain] + $count}] with ECO 1"
}

# Remove the wires of nets whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  if {[$net getSigType] eq "CLOCK"} {
    note "clock net [$net getName] routes again"
  }
}
note "$rerouted nets route again"

# Route the changed nets globally
# flow/eco1_route.tcl routes them in detail in a session of its own, which
# can be repeated.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
close $report
orfs_write_db $::env(RESULTS_DIR)/$output_odb
