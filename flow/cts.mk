# Raker-ICE clock tree settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Repair timing once the trees stand
# flow/clock_tree.tcl is the whole stage, run in place of the stock tree
# builder. It builds and sizes both trees, then sources this hook.
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
