# Raker-ICE clock tree settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Take the SRAM clock pins off before the tree and back on after it
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl

# Balance the sinks after the tree
# The tree builder leaves about 90 ps between its earliest and latest
# registers, mostly from long leaf nets and from the gated branches, so the
# hook balances the sinks once the tree stands.
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
