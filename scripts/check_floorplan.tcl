# Floorplan and scan targets

# Run with: openroad -no_init -exit scripts/check_floorplan.tcl
# Environment: CHECK_ODB (placed database), CHECK_PIN_ORDER (pin-order file),
# CHECK_SYNTH_STAT (synthesis statistics), CHECK_CONFIG (flow settings),
# CHECK_SPARE_CHANGES (used spares and retired cells, flow/spare_changes.txt
# by default).
# Every target prints one line; any miss or missing input ends with status 1.

set failures 0
set checks 0

proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_floorplan: pass  $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr failures
  }
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "check_floorplan: FAIL  input: $variable names no file"
    exit 1
  }
  return $::env($variable)
}

set odb_file [need_file CHECK_ODB]
set pin_file [need_file CHECK_PIN_ORDER]
set stat_file [need_file CHECK_SYNTH_STAT]
set config_file [need_file CHECK_CONFIG]

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spare cells
set spare_prefix check_floorplan
source [file join [file dirname [info script]] spare_checks.tcl]
set spare_file [file normalize [file join [file dirname [info script]] .. flow spare_changes.txt]]
if {[info exists ::env(CHECK_SPARE_CHANGES)] && $::env(CHECK_SPARE_CHANGES) ne ""} {
  set spare_file $::env(CHECK_SPARE_CHANGES)
}
spare_load $block $spare_file

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Outline aspect
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 4.0) <= 0.02}] \
  [format "die %.2f x %.2f um, %.3f:1 (target 4:1 within 0.02)" [um [$die dx]] [um [$die dy]] $aspect]

# Starting utilization from the synthesized area
set channel [open $stat_file r]
set stat [read $channel]
close $channel
# With the lanes kept as modules, the top's own line leaves them out, and the
# line for the top module counts the whole hierarchy.
if {![regexp {Chip area for top module '\\?raker_ice':\s*([0-9.]+)} $stat -> synth_area] &&
    ![regexp {Chip area for module '\\?raker_ice':\s*([0-9.]+)} $stat -> synth_area]} {
  puts "check_floorplan: FAIL  input: no chip area in $stat_file"
  exit 1
}

# Count each macro at its drawn size, as the outline does
# Synthesis counts a macro at its Liberty area, which is smaller than the
# block it takes in the core.
set drawn_macros 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set drawn_macros [expr {$drawn_macros + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr macro_count
  }
}
if {$macro_count == 0 || ![regexp -line "^\\s*$macro_count\\s+(\\S+)\\s+fakeram\\w*\\s*$" $stat -> liberty_macros]} {
  puts "check_floorplan: FAIL  input: no macro line for $macro_count macros in $stat_file"
  exit 1
}
set start_area [expr {$synth_area - $liberty_macros + $drawn_macros}]
set start_pct [expr {100.0 * $start_area / ($core_width * $core_height)}]
verdict start_utilization [expr {abs($start_pct - 52.0) <= 1.0}] \
  [format "synthesized cells and drawn macros %.0f um2 over the core, %.1f%% (target 52%% within 1)" $start_area $start_pct]

# Placed utilization, macros and cells
# Spares count toward the area, apart from the design cells.
set macros {}
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  if {[spare_is [$inst getName]]} {
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_pct [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
verdict placed_utilization [expr {$placed_pct <= 70.0}] \
  [format "cells %.0f um2, %d spare cells %.0f um2 and macros %.0f um2, %.1f%% of the core (at most 70%%)" \
    $cell_area $spare_count $spare_area $macro_area $placed_pct]

# Macro band
verdict macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros (12)"
set band {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend band [list [$box xMin] $inst]
}
set band [lsort -integer -index 0 $band]
set column 0
set orient_ok 1
set flush_ok 1
set channel_ok 1
set order_ok 1
set previous_right 0
set expected_plane 0
foreach item $band {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set want [expr {$column % 2 == 0 ? "MY" : "R0"}]
  if {$orient ne $want} {
    set orient_ok 0
    puts "check_floorplan:   [$inst getName] is $orient, expected $want"
  }
  if {[$box yMax] != [$core yMax]} {
    set flush_ok 0
    puts "check_floorplan:   [$inst getName] top at [um [$box yMax]] um, core top at [um [$core yMax]] um"
  }
  if {$column % 2 == 1} {
    set gap [um [expr {[$box xMin] - $previous_right}]]
    if {abs($gap - 8.0) > 0.25} {
      set channel_ok 0
      puts "check_floorplan:   channel before [$inst getName] is $gap um"
    }
  }
  if {![regexp {plane[^0-9]*([0-9]+)} [$inst getName] -> plane] || $plane != $column / 4} {
    set order_ok 0
    puts "check_floorplan:   [$inst getName] stands in column $column"
  }
  set previous_right [$box xMax]
  incr column
}
verdict macro_orientation $orient_ok "pairs \[MY\]\[channel\]\[R0\], pins facing the channel"
verdict macro_band $flush_ok "every macro flush with the north core edge"
verdict macro_channels $channel_ok "8 um channels inside each pair"
verdict macro_order $order_ok "plane-major from west to east"

# Keep-outs around the macros
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round(1.0 * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan:   [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within 1 um of a macro"

# Pin sides from the pin-order file
proc expand {word} {
  if {[regexp {^([A-Za-z_0-9]+)\[([0-9]+):([0-9]+)\]$} $word -> base low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $word]
}
set channel [open $pin_file r]
set wanted {}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set edge [lindex $line 0]
  foreach word [lrange $line 1 end] {
    if {$word in {eighth centre band east north south half} || [string is integer $word]} {
      continue
    }
    foreach name [expand $word] {
      dict set wanted $name $edge
    }
  }
}
close $channel
set side_misses 0
set unplaced 0
set seen 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $wanted $name]} {
    incr side_misses
    puts "check_floorplan:   $name is not in the pin-order file"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [dict get $wanted $name]
  set ok [switch $edge {
    north {expr {$y >= [$die yMax] - $dbu}}
    south {expr {$y <= [$die yMin] + $dbu}}
    west {expr {$x <= [$die xMin] + $dbu}}
    east {expr {$x >= [$die xMax] - $dbu}}
    default {expr 0}
  }]
  if {!$ok} {
    incr side_misses
    if {$side_misses <= 5} {
      puts "check_floorplan:   $name at ([um $x], [um $y]) um is not on the $edge edge"
    }
  }
  incr seen
}
verdict pin_sides [expr {$side_misses == 0 && $unplaced == 0 && $seen > 0}] \
  "$seen pins checked, $side_misses off their edge, $unplaced unplaced"

# Scan flops
verdict scan_swap [expr {$scan_flops > 0 && [llength $plain_flops] == 9}] \
  "$scan_flops design scan flops, [llength $plain_flops] plain flops (the nine reset synchronizer stages), spares left out"
set stray {}
foreach name $plain_flops {
  if {![string match *reset* $name]} {
    lappend stray $name
  }
}
verdict scan_plain_flops [expr {[llength $stray] == 0}] "plain flops outside the reset synchronizers: [llength $stray]"

# Scan chains
# Each chain is followed from its scan_in port through buffers, flops and the
# lockup latch to its scan_out port.
proc next_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [list lockup $inst [[$inst findITerm Q] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName] NULL]
    }
  }
  # Look through buffers that repair put on the chain
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[lindex $found 0] ne "end"} {
          return $found
        }
      }
    }
  }
  return [list end "" NULL]
}
set chain_lengths {}
set chain_faults {}
set lockups 0
set chained 0
set chained_spares {}
set chained_used 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ending ""
  while {$net ne "NULL" && $length <= [expr {$scan_flops + $spare_count + 1}]} {
    lassign [next_stage $net] kind object net
    switch $kind {
      flop {
        incr length
        set last [$object getName]
        if {[spare_is_used $last]} {
          incr chained_used
        } elseif {[spare_is $last]} {
          lappend chained_spares $last
        }
      }
      lockup {
        incr lockups
      }
      port {
        set ending $object
      }
    }
    if {$kind in {port end}} {
      break
    }
  }
  lappend chain_lengths $length
  incr chained $length
  if {$ending ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ending' after $length flops"
  } elseif {[string match *_sync.meta_q* $last]} {
    lappend chain_faults "chain $chain ends on synchronizer first stage $last"
  }
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {[llength $chained_spares] > 0} {
  lappend chain_faults "unused spare flops on the chains: [join [lrange $chained_spares 0 4] { }]"
}
# Compare design flops only, with used spares counted apart
set chained [expr {$chained - [llength $chained_spares] - $chained_used}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] \
  "lengths [join $chain_lengths { }], $chained of $scan_flops design scan flops and $chained_used used spare flops chained[expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"
verdict scan_balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "chains of $shortest to $longest flops (at most one apart)"
verdict scan_lockup [expr {$lockups == 1}] "$lockups lockup latch on the chains (one, where reg_clk flops pass to clk flops)"

# Spare cells
spare_checks $block

# Routing layers of the flow settings
set channel [open $config_file r]
set config [read $channel]
close $channel
set min_ok [regexp {MIN_ROUTING_LAYER\s*\??=\s*M2\M} $config]
set max_ok [regexp {MAX_ROUTING_LAYER\s*\??=\s*M7\M} $config]
verdict routing_layers [expr {$min_ok && $max_ok}] "signal routing M2 to M7 in $config_file"

# Reserved tracks and supply layers
set tech [ord::get_db_tech]
set reserved {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL"} {
    dict incr reserved [$layer getName]
  }
}
set m6 [expr {[dict exists $reserved M6] ? [dict get $reserved M6] : 0}]
set m7 [expr {[dict exists $reserved M7] ? [dict get $reserved M7] : 0}]
verdict reserved_tracks [expr {$m6 > 0 && $m7 > 0}] "$m6 M6 and $m7 M7 reserved-track obstructions"
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      # Via landings on M3 to M7 are short; a strap is any longer shape
      if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > $dbu} {
        dict incr strap_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set bad_layers {}
foreach layer [dict keys $strap_layers] {
  if {$layer ni {M1 M2 M8 M9}} {
    lappend bad_layers $layer
  }
}
verdict supply_layers [expr {[llength $bad_layers] == 0 && [dict exists $strap_layers M8] && [dict exists $strap_layers M9]}] \
  "supply wires longer than 1 um on [lsort [dict keys $strap_layers]] (M1, M2 rails and M8, M9 straps only)"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
