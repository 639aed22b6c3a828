# Clock sink balancing after the tree

# Needs the constraints read with the tree built and clocks propagated.
set block [ord::get_db_block]
set balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set balance_step 0

# Collect the clock sinks of each leaf net
# A sink is a register or latch clock pin, or an SRAM clock pin. The result
# maps each leaf net to its sinks' latest and earliest arrival.
proc leaf_arrivals {clock_name} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DLL)} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match fakeram* $master]} {
      set iterm [$inst findITerm clk]
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [$net getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] low high
      dict set leaves $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set leaves $name [list $arrival $arrival]
    }
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own
# The buffer hangs on the same net as the nearest leaf driver of the register
# tree, so the macro's clock pin arrives with that driver's registers.
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  set source_net [[$driver findITerm A] getNet]
  $iterm disconnect
  set name "sram_clock_[incr balance_step]"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clk on $name, beside [$driver getName]"
}
log_cmd detailed_placement
estimate_parasitics -placement

# Split the late ends off long leaf nets
# A leaf net that spans a wide stretch of the strip clocks its far sinks late.
# Those sinks move to new buffers beside them, driven from the same net as the
# leaf's own buffer, each buffer taking sinks within 25 um of one another.
proc sink_pins {net clock_name} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {!([regexp {^(SDFH|DFF|DLL)} $master] && $pin_name eq "CLK") && !([string match fakeram* $master] && $pin_name eq "clk")} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/$pin_name"]
    lappend sinks [list $iterm [get_property $pin arrival_max_rise]]
  }
  return $sinks
}
set late_margin 30
set group_span [expr {25 * [$block getDbUnitsPerMicron]}]
foreach clock_name {clk reg_clk} {
  set leaves [leaf_arrivals $clock_name]
  set lows {}
  dict for {name range} $leaves {
    lappend lows [lindex $range 0]
  }
  set middle [lindex [lsort -real $lows] [expr {[llength $lows] / 2}]]
  set split 0
  dict for {name range} $leaves {
    if {[lindex $range 1] <= $middle + $late_margin} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set late {}
    foreach sink [sink_pins $net $clock_name] {
      if {[lindex $sink 1] > $middle + $late_margin} {
        lassign [[lindex $sink 0] getAvgXY] found x y
        lappend late [list $x $y [lindex $sink 0]]
      }
    }
    set late [lsort -integer -index 0 $late]
    set groups {}
    while {[llength $late]} {
      set first_x [lindex $late 0 0]
      set group {}
      while {[llength $late] && [lindex $late 0 0] - $first_x <= $group_span} {
        lappend group [lindex $late 0]
        set late [lrange $late 1 end]
      }
      lappend groups $group
    }

    # Leave the group nearest the leaf buffer on it when every sink is late
    set all_late 1
    foreach sink [sink_pins $net $clock_name] {
      if {[lindex $sink 1] <= $middle + $late_margin} {
        set all_late 0
      }
    }
    if {$all_late && [llength $groups] == 1} {
      continue
    }
    set nearest -1
    if {$all_late} {
      lassign [$driver getLocation] driver_x driver_y
      set nearest_distance 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        set distance [expr {abs([lindex $groups $index 0 0] - $driver_x) + abs([lindex $groups $index 0 1] - $driver_y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set group [lindex $groups $index]
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        incr x_sum [lindex $sink 0]
        incr y_sum [lindex $sink 1]
      }
      set name "clock_split_[incr balance_step]"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set buffer_net [odb::dbNet_create $block "${name}_net"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $buffer_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  puts [format "cts: %s median leaf %.1f ps, %d buffers take the late ends of long leaf nets" $clock_name $middle $split]
}
log_cmd detailed_placement
estimate_parasitics -placement

# Report the latest leaf nets
set ranked {}
dict for {name range} [leaf_arrivals clk] {
  lappend ranked [list [lindex $range 1] [lindex $range 0] $name]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  puts [format "cts: late leaf %s, sinks %.1f to %.1f ps" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
}

# Delay the branches that arrive early
# Each round puts one buffer ahead of the highest tree cell whose sinks all
# arrive more than the skew budget before the latest sink of the clock, as
# long as one more buffer keeps its latest sink within the clock's latest.
# The latest sink is taken once, before the first round, so that no round
# can move the target.
# A branch that cannot take the buffer whole is searched further down. The
# budget leaves room for routing to move the arrivals.
set skew_budget 55
set buffer_delay 40

# Find the sink arrival range below a net
# Returns {earliest latest}, or an empty list for a net with no sink.
proc branch_range {net} {
  upvar sink_arrival sink_arrival branch_memo branch_memo
  set name [$net getName]
  if {[dict exists $branch_memo $name]} {
    return [dict get $branch_memo $name]
  }
  set range {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $sink_arrival $key]} {
      set below [list [dict get $sink_arrival $key] [dict get $sink_arrival $key]]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [branch_range $output]
    } else {
      continue
    }
    if {[llength $below] == 0} {
      continue
    }
    if {[llength $range] == 0} {
      set range $below
    } else {
      set range [list [expr {min([lindex $range 0], [lindex $below 0])}] [expr {max([lindex $range 1], [lindex $below 1])}]]
    }
  }
  dict set branch_memo $name $range
  return $range
}

# Collect the tree cells to delay below a net
proc early_branches {net floor latest} {
  upvar sink_arrival sink_arrival branch_memo branch_memo buffer_delay buffer_delay
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      continue
    }
    set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set range [branch_range $output]
    if {[llength $range] == 0 || [lindex $range 0] >= $floor} {
      continue
    }
    if {[lindex $range 1] + $buffer_delay <= $latest} {
      lappend found $iterm
    } else {
      lappend found {*}[early_branches $output $floor $latest]
    }
  }
  return $found
}

foreach clock_name {clk reg_clk} {
  set root [[$block findBTerm $clock_name] getNet]
  set target 0
  for {set round 1} {$round <= 5} {incr round} {
    set sink_arrival {}
    set latest 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF|DLL)} $master]} {
        set pin_name CLK
      } elseif {[string match fakeram* $master]} {
        set pin_name clk
      } else {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      dict set sink_arrival "[$inst getName]/$pin_name" $arrival
      set latest [expr {max($latest, $arrival)}]
    }
    if {$round == 1} {
      set target $latest
    }
    set floor [expr {$target - $skew_budget}]
    set branch_memo {}
    set inputs [early_branches $root $floor $target]
    foreach iterm $inputs {
      set inst [$iterm getInst]
      set location [$inst getLocation]
      set name "clock_balance_[incr balance_step]"
      insert_buffer -buffer_cell [$balance_buffer getName] \
        -load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
                        [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name $name -net_name "${name}_net"
    }
    puts [format "cts: %s round %d, latest sink %.1f ps, %d branches delayed" $clock_name $round $latest [llength $inputs]]
    if {[llength $inputs] == 0} {
      break
    }
    log_cmd detailed_placement
    estimate_parasitics -placement
  }
}

# Mark the new clock nets
foreach net [$block getNets] {
  if {[string match clock_balance_*_net* [$net getName]] || [string match sram_clock_*_net [$net getName]]} {
    $net setSigType CLOCK
  }
}
