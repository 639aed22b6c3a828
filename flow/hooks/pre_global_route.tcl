# Global route preparation

source $::env(KIT_PADDING_TCL)

# Hold the clock trunks to M6 and M7
# The global router gives this range to every clock net that drives no
# register, latch or macro clock pin, which is every net of the tree above
# the leaf buffers. Leaf nets keep the signal layers.
set_routing_layers -clock M6-M7
