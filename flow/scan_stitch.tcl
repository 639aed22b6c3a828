# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Follow a clock pin back to its port
# Clock gates, buffers and inverters pass the clock; any other driver ends
# the walk without a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by clock
set domain_flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain_flops $source]} {
    error "scan: [$inst getName] is clocked from '$source', not from clk or reg_clk"
  }
  dict lappend domain_flops $source $inst
}
set core_flops [dict get $domain_flops clk]
set register_flops [dict get $domain_flops reg_clk]
set total [expr {[llength $core_flops] + [llength $register_flops]}]
puts "scan: [llength $core_flops] clk flops, [llength $register_flops] reg_clk flops"
if {[llength $core_flops] == 0 || [llength $register_flops] == 0} {
  error "scan: a clock has no scan flop"
}

# Pair each synchronizer's first stage with its second
# A first stage is followed in its chain by its own second stage, so that it
# never ends a chain and its output adds no load outside the synchronizer.
set second_of [dict create]
set is_second [dict create]
foreach inst [concat $core_flops $register_flops] {
  set name [$inst getName]
  if {![regexp {^(.*_sync\.)meta_q(.*)$} $name -> prefix suffix]} {
    continue
  }
  set second [$block findInst "${prefix}q$suffix"]
  if {$second eq "NULL"} {
    error "scan: no second stage for synchronizer flop $name"
  }
  dict set second_of $name $second
  dict set is_second [$second getName] 1
}
puts "scan: [dict size $second_of] synchronizers kept in order"

# Group flops into units placed as one
# Returns {x y inst ...} for every unit.
proc make_units {flops} {
  upvar second_of second_of is_second is_second
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $is_second $name]} {
      continue
    }
    set location [$inst getLocation]
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lappend units [list [lindex $location 0] [lindex $location 1] {*}$members]
  }
  return $units
}

# Order units east along the lower half and back west along the upper half
# Every chain starts and ends on the west edge, beside its scan ports.
proc serpentine {units} {
  set by_y [lsort -integer -index 1 $units]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -increasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lrange $unit 2 end]
  }
  return $order
}

# Size the chains
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Give the reg_clk flops to the chain whose band holds them
set register_units [make_units $register_flops]
set y_sum 0
foreach unit $register_units {
  incr y_sum [lindex $unit 1]
}
set register_y [expr {$y_sum / [llength $register_units]}]
set core_units [lsort -integer -index 1 [make_units $core_flops]]
set below 0
foreach unit $core_units {
  if {[lindex $unit 1] < $register_y} {
    incr below
  }
}
set register_chain [expr {min($chain_count - 1, $chain_count * $below / [llength $core_units])}]
puts "scan: reg_clk flops start chain $register_chain"

# Cut the clk flops into bands of the chain sizes, bottom to top
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [lindex $sizes $chain]
  if {$chain == $register_chain} {
    set wanted [expr {$wanted - [llength $register_flops]}]
  }
  set band {}
  set count 0
  while {$count < $wanted && $next < [llength $core_units]} {
    set unit [lindex $core_units $next]
    lappend band $unit
    incr count [expr {[llength $unit] - 2}]
    incr next
  }
  lappend chains [serpentine $band]
}
if {$next != [llength $core_units]} {
  error "scan: [expr {[llength $core_units] - $next}] clk flops left out of the chains"
}

# Connect a scan input to the chain's previous output
# Placement may have buffered a flop's loop from its output to its own scan
# input. A buffer left without a load by the new connection is removed, and
# so is any buffer before it that then drives nothing.
proc link_input {block flop net} {
  set si [$flop findITerm SI]
  set old_net [$si getNet]
  $si disconnect
  $si connect $net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    puts "scan: removing [$driver getName], which drove only [$flop getName]/SI"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr ::removed_buffers
    set old_net $input_net
  }
}
set ::removed_buffers 0

# Take the output net of a flop, made if the flop had none
proc output_net {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

# Find the net that a scan input port drives
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # Use the input buffer's output where the flow buffered the port
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output port from a net
# The unstitched port is tied low, maybe through the flow's output buffer.
# The tie is cut off and removed once it drives nothing.
proc drive_scan_output {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old_net $port_net
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  }
  if {$old_net eq "NULL"} {
    return
  }
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$old_net getBTerms]] > 0} {
    return
  }
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old_net
}

# Lockup latch master and the reg_clk root
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan: no DLLx1 lockup latch in the library"
}
set register_clock [[$block findBTerm reg_clk] getNet]

# Stitch every chain
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_input_net $block "scan_in\[$chain\]"]
  set flops [lindex $chains $chain]

  # Lead with the reg_clk flops and a lockup latch
  if {$chain == $register_chain} {
    set register_order [serpentine $register_units]
    foreach flop $register_order {
      link_input $block $flop $net
      set net [output_net $block $flop]
    }
    set last [lindex $register_order end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    set location [$last getLocation]
    $lockup setLocation [lindex $location 0] [expr {[lindex $location 1] + $row_height}]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect $register_clock
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $net
    puts "scan: chain $chain crosses from reg_clk to clk through [$lockup getName]"
  }

  foreach flop $flops {
    link_input $block $flop $net
    set net [output_net $block $flop]
  }
  drive_scan_output $block "scan_out\[$chain\]" $net

  # Check the chain's last flop
  set last [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }
  if {[dict exists $second_of [$last getName]]} {
    error "scan: chain $chain ends on synchronizer first stage [$last getName]"
  }
  set length [llength $flops]
  if {$chain == $register_chain} {
    incr length [llength $register_flops]
  }
  puts "scan: chain $chain has $length flops, ends on [$last getName]"
}

# Check that no flop still loops onto itself
set loops 0
foreach inst [concat $core_flops $register_flops] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loops
  }
}
if {$loops > 0} {
  error "scan: $loops flops still loop onto themselves"
}
puts "scan: $total flops in $chain_count chains, $::removed_buffers buffers left without a load removed"
