# Raker-ICE routing settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))cts.mk

# Relax the clock nets' spacing rule before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl

# Let global routing end with what overflow it has left
# The layer-by-layer figures are in the final congestion report, and the
# detailed router clears what is left. Runs 009 and 010 ended with none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Skip timing repair at global route
# Estimated from global routes, the clock arrivals spread over 380 ps against
# 50 ps from placement (run 009), so repair there would add hold buffers for
# skew that the routed tree does not have. Timing is repaired on the routed,
# extracted database instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Move the trunk guides to M6 and M7 before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_detail_route.tcl

# Fill with every threshold flavour
# Repair uses SLVT cells, whose implant needs SLVT fillers beside them. The
# platform adds the LVT fillers to this list.
FILL_CELL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach kind,$(FILL_CELL_KINDS),$(kind)_ASAP7_75t_R $(kind)_ASAP7_75t_SL)

# Connect the supplies of buffers that repair adds at global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
