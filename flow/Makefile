# Raker-ICE physical flow
#
# Run from the repository root: make -f flow/Makefile STAGE
# Stages: kit synth floorplan place cts route final

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath .)
BUILD := $(ROOT)/build/flow
KIT := $(ROOT)/build/kit/asap7
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/raker_ice/base
REPORTS := $(BUILD)/reports
NUM_CORES ?= 8

ifeq ($(wildcard $(ROOT)/flow/config.mk),)
$(error run the flow from the repository root)
endif

# Constraints, written apart from the flow
SDC_FILE ?= $(ROOT)/flow/constraints/raker_ice_func.sdc

# The platform sets DONT_USE_CELLS outright, so only the command line can add
# DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Each stage reads the settings of its own stage and every earlier one
ORFS_WITH = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1) WORK_HOME=$(BUILD) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS = $(call ORFS_WITH,config.mk)
ORFS_CTS = $(call ORFS_WITH,cts.mk)
ORFS_ROUTE = $(call ORFS_WITH,route.mk)

# Inputs of each stage, hashed by content
# The kit depends on its own scripts alone. Every later stage also depends on
# the settings of its own stage and of every earlier one. The recipes in this
# file are not hashed, so a changed recipe needs the stage's stamp removed.
SETTINGS := flow/config.mk
KIT_INPUTS := $(wildcard flow/kit/*.tcl)
SYNTH_INPUTS := $(SETTINGS) $(STAMPS)/kit $(sort $(wildcard rtl/*.v)) $(SDC_FILE)
FLOORPLAN_INPUTS := $(SETTINGS) $(STAMPS)/kit $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc \
  flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/pin_order.cfg flow/pdn.tcl flow/scan_swap.tcl flow/scan_stage.tcl \
  flow/hooks/footprint.tcl $(wildcard flow/outline.mk)
PLACE_INPUTS := $(SETTINGS) $(STAMPS)/kit $(BUILD)/floorplan.odb $(RESULTS)/2_floorplan.sdc \
  flow/hooks/padding.tcl flow/hooks/post_global_place.tcl flow/spare_cells.tcl flow/hooks/post_detail_place.tcl \
  flow/eco_repairs.tcl flow/report_place.tcl $(SDC_FILE)
SCAN_INPUTS := $(SETTINGS) $(STAMPS)/kit $(BUILD)/place.odb flow/stitch_stage.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(SETTINGS) flow/cts.mk $(STAMPS)/kit $(BUILD)/scan.odb $(RESULTS)/3_place.sdc \
  flow/clock_tree.tcl flow/hooks/post_cts.tcl $(SDC_FILE)
GRT_INPUTS := $(SETTINGS) flow/cts.mk flow/route.mk $(STAMPS)/kit $(BUILD)/cts.odb \
  flow/hooks/padding.tcl flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl
PREROUTE_INPUTS := $(GRT_INPUTS) $(BUILD)/grt.odb flow/preroute.sh flow/preroute_stage.tcl flow/clock_preroute.tcl \
  scripts/wire_shapes.tcl
ROUTE_INPUTS := $(GRT_INPUTS) $(BUILD)/preroute.odb flow/hooks/pre_detail_route.tcl
ECO_INPUTS := $(ROUTE_INPUTS) $(BUILD)/route.odb flow/eco.tcl flow/eco_repairs.tcl flow/eco_excursions.tcl flow/eco_liberty.tcl flow/eco_timing.tcl \
  flow/preroute.sh flow/preroute_stage.tcl flow/clock_preroute.tcl scripts/wire_shapes.tcl \
  flow/constraints/raker_ice_func.sdc flow/constraints/raker_ice_shift.sdc
FINAL_INPUTS := $(SETTINGS) flow/cts.mk flow/route.mk $(STAMPS)/kit $(BUILD)/eco.odb flow/hooks/pre_final_report.tcl

# Run a stage unless the hash of its inputs matches its stamp
# The hash reads each input's content and its name below the repository, so a
# build folder keeps its stamps in another checkout of the same commit.
# STAMP_ONLY=1 writes the stamps of stages whose databases exist without
# running them: it adopts a build folder made by another checkout of the same
# commit, and is never used on a folder made from other inputs.
# $(1) stage, $(2) inputs, $(3) database the stage leaves, $(4) commands
define staged
	@mkdir -p $(STAMPS) $(REPORTS)
	@for input in $(2); do \
	  [ -f "$$input" ] || { echo "flow: $(1): missing input $$input"; exit 1; }; \
	done
	@hash=$$( { sha256sum $(2) | sed 's| $(ROOT)/| |'; $(if $(filter kit,$(1)),find -L $(FLOW_HOME)/platforms/asap7 -type f | sort | xargs sha256sum;) } | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	elif [ -f $(3) ] && [ -n "$(STAMP_ONLY)" ]; then \
	  echo "$$hash" > $(STAMPS)/$(1); \
	  echo "flow: $(1) stamped as up to date, not run (STAMP_ONLY)"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(STAMPS)/$(1) $(3); \
	  ( $(4) ) || { echo "flow: $(1) failed"; exit 1; }; \
	  [ -f $(3) ] || { echo "flow: $(1) left no $(3)"; exit 1; }; \
	  echo "$$hash" > $(STAMPS)/$(1); \
	  echo "flow: $(1) done"; \
	fi
endef

.PHONY: kit synth floorplan place scan cts grt preroute route eco final clean

kit:
	$(call staged,kit,$(KIT_INPUTS),$(KIT)/rules/padding.tcl,\
	  KIT_DIR=$(KIT) openroad -no_init -threads 1 -exit flow/kit/build_kit.tcl 2>&1 | tee $(REPORTS)/kit.log)

synth: kit
	$(call staged,synth,$(SYNTH_INPUTS),$(BUILD)/synth.odb,\
	  $(ORFS) clean_synth && $(ORFS) synth && \
	  cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb && cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v && \
	  cp $(BUILD)/reports/asap7/raker_ice/base/synth_stat.txt $(REPORTS)/synth_stat.txt)

floorplan: synth
	$(call staged,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/floorplan.odb,\
	  PLATFORM_DIR=$(KIT) SRAM_MASTER=fakeram_256x64 RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) OUTLINE_FILE=$(BUILD)/outline.mk \
	    openroad -no_init -threads 1 -exit flow/outline.tcl 2>&1 | tee $(REPORTS)/outline.log && \
	  SYNTH_ODB=$(BUILD)/synth.odb RESULTS_DIR=$(RESULTS) FLOW_SCRIPTS=$(ROOT)/flow \
	    openroad -no_init -threads 1 -exit flow/scan_stage.tcl 2>&1 | tee $(REPORTS)/scan.log && \
	  $(ORFS) do-floorplan && cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb)

place: floorplan
	$(call staged,place,$(PLACE_INPUTS),$(BUILD)/place.odb,\
	  $(ORFS) do-place && cp $(RESULTS)/3_place.odb $(BUILD)/place.odb && \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl 2>&1 | tee $(REPORTS)/place.rpt)

scan: place
	$(call staged,scan,$(SCAN_INPUTS),$(BUILD)/scan.odb,\
	  PLACE_ODB=$(BUILD)/place.odb SCAN_ODB=$(BUILD)/scan.odb FLOW_SCRIPTS=$(ROOT)/flow \
	    KIT_PADDING_TCL=$(KIT)/rules/padding.tcl \
	    openroad -no_init -threads 1 -exit flow/stitch_stage.tcl 2>&1 | tee $(REPORTS)/stitch.log)

cts: scan
	$(call staged,cts,$(CTS_INPUTS),$(BUILD)/cts.odb,\
	  cp $(BUILD)/scan.odb $(RESULTS)/3_place.odb && \
	  $(ORFS_CTS) run RUN_SCRIPT=$(ROOT)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts 2>&1 | tee $(REPORTS)/cts.log && \
	  cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb && cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb)

grt: cts
	$(call staged,grt,$(GRT_INPUTS),$(BUILD)/grt.odb,\
	  $(ORFS_ROUTE) do-5_1_grt && cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt.odb)

# Clock trunks routed ahead of the signals (flow/preroute.sh)
# Pass 0 routes every trunk; each later pass, in a session of its own, routes
# again a group of the trunk nets that left their pins' reach, up to this
# pass.
PREROUTE_PASSES := 8
# $(1) input, $(2) output, $(3) work name, $(4) first pass, $(5) last pass,
# $(6) signals routed (0 or 1), $(7) log
PREROUTE_RUN = PREROUTE_INPUT=$(1) PREROUTE_OUTPUT=$(2) PREROUTE_WORK=$(3) PREROUTE_FIRST=$(4) \
  PREROUTE_PASSES=$(5) PREROUTE_ROUTED=$(6) NUM_CORES=$(NUM_CORES) REPORTS_DIR=$(REPORTS) \
  KIT_PADDING_TCL=$(KIT)/rules/padding.tcl FLOW_SCRIPTS=$(ROOT)/flow WIRE_SHAPES_TCL=$(ROOT)/scripts/wire_shapes.tcl \
  bash flow/preroute.sh 2>&1 | tee $(7)
preroute: grt
	$(call staged,preroute,$(PREROUTE_INPUTS),$(BUILD)/preroute.odb,\
	  $(call PREROUTE_RUN,$(BUILD)/grt.odb,$(BUILD)/preroute.odb,$(BUILD)/preroute,0,$(PREROUTE_PASSES),0,$(REPORTS)/preroute.log))

route: preroute
	$(call staged,route,$(ROUTE_INPUTS),$(BUILD)/route.odb,\
	  cp $(BUILD)/preroute.odb $(RESULTS)/5_1_grt.odb && \
	  $(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(RESULTS)/5_route.odb $(BUILD)/route.odb)

# Timing ECO, one pass a mode (flow/eco.tcl)
# The func pass swaps cells of failing setup paths to their SLVT flavor, which
# keeps every footprint; a cell whose output has less hold slack than this
# guard (ps) keeps its flavor, so that hold repair does not undo the gain.
ECO_VT_HOLD_GUARD := 25
# The swaps go on until every endpoint has this setup slack (ps), which the
# reroute of the touched nets and the buffers that follow may take back.
ECO_VT_SETUP_MARGIN := 10
# It also gives each net over the slew limit a buffer that drives the failing
# loads from their centre.
ECO_SLEW_BUFFER := BUFx6f_ASAP7_75t_SL
# A gate on a path that still fails after the swaps moves back between its
# path neighbours when it lies this far (um) off the straight way.
ECO_DETOUR_UM := 20
# The stretch of a failing path whose wire exceeds the distance between its
# ends by more than this (um) is straightened first (flow/eco_excursions.tcl).
ECO_EXCURSION_UM := 40
# A moved gate's other input that lands farther than this (um) from its
# driver gets a buffer beside the driver.
ECO_EXCURSION_FAR_UM := 40

# Rounds: the func pass, with clock leaf balancing, and the shift pass, then
# a timing report of each mode and corner in a session of its own; a mode
# with a hold path under the floor (ps) at some corner, func setup under
# zero or a clock pin over the slew below gets another pass, up to
# ECO_ROUNDS rounds in all.
ECO_ROUNDS := 3
ECO_HOLD_FLOOR := 3
# A mode's repeat pass puts delay buffers in front of each endpoint that a
# one-corner session found under the floor, where its setup slack is at
# least the guard (ps).
ECO_HOLD_CELL := BUFx2_ASAP7_75t_R
ECO_HOLD_SETUP_GUARD := 40
# The func repeat pass takes each clock leaf buffer one size up that drives a
# clock pin over this slew (ps) at TT, 1 ps inside the 60 ps limit.
ECO_CLOCK_SLEW := 59
# Port registers stay within this band (ps) of their clock's mean arrival at
# the slow corner. A leaf that drives one earlier gets a delay stage of
# this cell.
ECO_CLOCK_BAND := 35
ECO_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_R

# After each ECO pass, a trunk net whose new route left its pins' reach
# is routed again as in the preroute stage, up to this many passes.
ECO_TRUNK_PASSES := 2

# $(1) tag, $(2) mode, $(3) input, $(4) output, $(5) balance the clock leaves,
# $(6) one-corner timing folder with the hold endpoints to mend
# The pass's own output is then mended by the trunk passes in place.
ECO_PASS = $(ORFS_ROUTE) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1) \
  ECO_TAG=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_BALANCE=$(5) ECO_HOLD_DIR=$(6) \
  ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) \
  ECO_LIBERTY_TCL=$(ROOT)/flow/eco_liberty.tcl ECO_REPAIRS_TCL=$(ROOT)/flow/eco_repairs.tcl \
  ECO_EXCURSIONS_TCL=$(ROOT)/flow/eco_excursions.tcl ECO_EXCURSION_UM=$(ECO_EXCURSION_UM) ECO_EXCURSION_FAR_UM=$(ECO_EXCURSION_FAR_UM) \
  ECO_VT_HOLD_GUARD=$(ECO_VT_HOLD_GUARD) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) \
  ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_DETOUR_UM=$(ECO_DETOUR_UM) ECO_CLOCK_BAND=$(ECO_CLOCK_BAND) ECO_CLOCK_DELAY_CELL=$(ECO_CLOCK_DELAY_CELL) \
  2>&1 | tee $(REPORTS)/eco_$(1).log && \
  $(call PREROUTE_RUN,$(RESULTS)/$(4),$(RESULTS)/$(4),$(RESULTS)/5_eco_$(1)-trunks,1,$(ECO_TRUNK_PASSES),1,$(REPORTS)/eco_$(1)-trunks.log)
ECO_TIMING = ECO_TIMING_ODB=$(RESULTS)/$(1) ECO_TIMING_DIR=$(REPORTS)/eco_timing_$(2) ECO_TIMING_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_TIMING_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
  openroad -no_init -threads 4 -exit flow/eco_timing.tcl 2>&1 | tee $(REPORTS)/eco_timing_$(2).log
define ECO_COMMANDS
cp $(BUILD)/route.odb $(RESULTS)/5_route.odb && \
cp $(ROOT)/flow/constraints/raker_ice_shift.sdc $(RESULTS)/5_eco_shift.sdc && \
$(call ECO_PASS,func,func,5_route.odb,5_eco_func.odb,1) && \
$(call ECO_PASS,shift,shift,5_eco_func.odb,5_eco_shift.odb,0) && \
input=5_eco_shift.odb && round=1 && \
while true; do \
  $(call ECO_TIMING,$$input,$$round) || exit 1; \
  modes=$$(cat $(REPORTS)/eco_timing_$$round/eco_repair_modes) || exit 1; \
  if [ -z "$$modes" ]; then break; fi; \
  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "flow: eco: still to repair after $$round rounds: $$modes"; break; fi; \
  round=$$((round + 1)); \
  for mode in $$modes; do \
    $(call ECO_PASS,$$mode$$round,$$mode,$$input,5_eco_$$mode$$round.odb,0,$(REPORTS)/eco_timing_$$((round - 1))) && input=5_eco_$$mode$$round.odb || exit 1; \
  done; \
done && \
cp $(RESULTS)/$$input $(RESULTS)/5_eco.odb && cp $(RESULTS)/5_eco.odb $(BUILD)/eco.odb
endef

eco: route
	$(call staged,eco,$(ECO_INPUTS),$(BUILD)/eco.odb,$(ECO_COMMANDS))

final: eco
	$(call staged,final,$(FINAL_INPUTS),$(BUILD)/final.odb,\
	  cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb && \
	  $(ORFS_ROUTE) do-finish do-gds && cp $(RESULTS)/6_final.odb $(BUILD)/final.odb)

clean:
	rm -rf $(BUILD) $(ROOT)/build/kit
