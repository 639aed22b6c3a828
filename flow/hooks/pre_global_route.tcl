# Global route preparation

source $::env(KIT_PADDING_TCL)

# Hold the clock trunks to M6 and M7
# The global router gives this range to every clock net that drives no
# register, latch or macro clock pin, which is every net of the tree above
# the leaf buffers. Leaf nets keep the signal layers.
set_routing_layers -clock M6-M7

# Find the trunk nets of each clock
# The walk follows buffers and clock gates down from each clock port. A net
# that drives no register, latch or SRAM clock pin lies above the leaf buffers.
set block [ord::get_db_block]
set trunks {}
foreach port {clk reg_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set drives_sink 1
      }
    }
    if {!$drives_sink} {
      lappend trunks $net
    }
  }
}

# Give the trunks the first pick of M6 and M7
# Where a net's own layers have no track left in a gcell, the router widens
# the net's range downward, and the trunks of several H-tree levels share the
# centre row of the core. Layer assignment takes nets with a non-default rule
# first, so the trunks get one of default width and spacing. M6 and M7 also
# lose the platform's 25% capacity derating, which they do not need at under
# 20% use.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  create_ndr -name clock_trunk -spacing *1 -width *1
  set rule [$block findNonDefaultRule clock_trunk]
}
foreach net $trunks {
  $net setNonDefaultRule $rule
}
set_global_routing_layer_adjustment M6-M7 0.0
puts "grt: [llength $trunks] clock trunk nets ahead of the signal nets on M6 and M7"
