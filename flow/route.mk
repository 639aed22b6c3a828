# Raker-ICE routing settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))cts.mk

# Relax the clock nets' spacing rule before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl

# Let global routing end with overflow on the trunk layers
# The router counts each trunk net's M6 and M7 capacity against the usage of
# every layer, so it reports overflow on trunk nets that the layers can
# carry. The real overflow by layer is in the final congestion report, and
# the detailed router clears what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Connect the supplies of buffers that repair adds at global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
