# Restricted ASAP7 kit

set stock [file normalize $::env(FLOW_HOME)/platforms/asap7]
set kit [file normalize $::env(KIT_DIR)]
set rules_source [file dirname [file normalize [info script]]]

if {![file exists $stock/config.mk]} {
  error "kit: no ASAP7 platform at $stock"
}
puts "kit: stock platform $stock"
puts "kit: restricted kit $kit"

# Start from an empty kit
file delete -force $kit
file mkdir $kit $kit/openRoad $kit/rules

# Link the stock views that the rules leave alone
set rewritten {config.mk setRC.tcl fastroute.tcl openRoad}
foreach path [lsort [glob -directory $stock *]] {
  set name [file tail $path]
  if {$name ni $rewritten} {
    file link -symbolic $kit/$name $path
  }
}
foreach path [glob -directory $stock/openRoad *] {
  set name [file tail $path]
  if {$name ne "make_tracks.tcl"} {
    file link -symbolic $kit/openRoad/$name $path
  }
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "kit: wrote $path"
}

# Read the cell views of every threshold flavour
set tech_lef $stock/lef/asap7_tech_1x_201209.lef
read_lef $tech_lef
set flavours {R L SL}
foreach flavour $flavours {
  read_lef $stock/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Find flip-flops and clock gates in the Liberty
set clocked {}
foreach flavour $flavours {
  set liberty $stock/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  set channel [open $liberty r]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*(ff\s*\(|clock_gating_integrated_cell)} $line]} {
      dict set clocked $cell 1
    }
  }
  close $channel
}
if {[dict size $clocked] == 0} {
  error "kit: no flip-flop or clock gate found in the Liberty"
}

# Pad flops, clock gates and cells of five or more signal pins
set padded {}
set wide_count 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[dict exists $clocked $name]} {
      lappend padded $name
    } elseif {$signal_pins >= 5} {
      lappend padded $name
      incr wide_count
    }
  }
}
set padded [lsort -unique $padded]
set clocked_count [expr {[llength $padded] - $wide_count}]
puts "kit: [llength $padded] padded masters ($clocked_count flops and clock gates, $wide_count of five or more signal pins)"

set text "# Placement padding\n\n"
append text "# Flip-flops, clock gates and cells of five or more signal pins, derived from\n"
append text "# the Liberty and LEF by the kit build\n"
append text "set ::kit_padded_masters {\n"
foreach name $padded {
  append text "  $name\n"
}
append text "}\n\n"
append text {# Pad only the masters that this database has loaded
set loaded {}
foreach name $::kit_padded_masters {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend loaded $name
  }
}
if {[llength $loaded] == 0} {
  error "kit: none of the padded masters is loaded"
}
set_placement_padding -masters $loaded -left 1 -right 1
puts "kit: one site of padding on each side of [llength $loaded] masters"
}
write_text $kit/rules/padding.tcl $text

# Reserve the chip's M6 and M7 tracks after the stock tracks are made
file copy $rules_source/reserve_tracks.tcl $kit/rules/reserve_tracks.tcl
write_text $kit/openRoad/make_tracks.tcl "# Tracks of the restricted kit

source $stock/openRoad/make_tracks.tcl
source \$::env(PLATFORM_DIR)/rules/reserve_tracks.tcl
"

# Route clock trunks on M6 and M7 only
# The global router applies the clock range only to clock nets that drive no
# register, so leaf nets keep the signal range.
write_text $kit/fastroute.tcl "# Global routing layers of the restricted kit

source $stock/fastroute.tcl
set_routing_layers -clock M6-M7
"

# Estimate trunk wires on the trunk layers
write_text $kit/setRC.tcl "# Parasitics of the restricted kit

source $stock/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
"

# Write the platform settings
write_text $kit/config.mk "# Restricted ASAP7 kit

include $stock/config.mk

# Hold signals to M1 to M7 and clock trunks to M6 and M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

export KIT_PADDING_TCL = \$(PLATFORM_DIR)/rules/padding.tcl
"

puts "kit: done"
