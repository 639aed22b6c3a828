# Raker-ICE flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = raker_ice
export PLATFORM = asap7
export PLATFORM_DIR = $(REPO_DIR)/build/kit/asap7
export FLOW_SCRIPTS = $(FLOW_DIR)

# Design
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC_FILE = $(SDC_FILE)
export SRAM_MASTER = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Synthesis
# Map at the slow corner with RVT and LVT only. SLVT stays out of synthesis, so
# that only repair can reach for it, and its views join at the floorplan.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Timing corners, with the SRAM's typical view in both
SLVT_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(ADDITIONAL_LIBS)

# Floorplan
# The outline comes from flow/outline.mk once frozen, else from the synthesized
# area (flow/outline.tcl writes build/flow/outline.mk).
ifneq ($(wildcard $(FLOW_DIR)/outline.mk),)
include $(FLOW_DIR)/outline.mk
else
-include $(REPO_DIR)/build/flow/outline.mk
endif
export FOOTPRINT_TCL = $(FLOW_DIR)/hooks/footprint.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl
export TNS_END_PERCENT = 100
export PLACE_SETUP_MARGIN = 50

# Clock tree
# Timing repair after the tree runs in POST_CTS_TCL, once the SDC has been read
# again with the tree built.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/pre_final_report.tcl
