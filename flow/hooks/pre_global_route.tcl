# Global route preparation

source $::env(KIT_PADDING_TCL)

# Route the trunks with the signal layers
# Held to M6 and M7 here, the global router detoured the trunks and still
# left segments on other layers (run 009). The detailed-route hook moves the
# trunks' guides to M6 and M7 instead.
set_routing_layers -clock M2-M7

# Drop the clock tree's spacing rule
# The trunks are held to M6 and M7, where one track in four is reserved.
# With the tree's double-spacing rule on top, the global router met overflow
# on those layers that its iterations could not remove.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "grt: $relaxed clock nets routed at the default width and spacing"
