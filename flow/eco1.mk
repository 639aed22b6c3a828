# ECO 1 on the release 1.2 database
#
# Run from the repository root: make -f flow/eco1.mk eco1-final
# The release stages come from flow/Makefile unchanged, and ECO 1 works on a
# copy of their final database under build/eco1.

include flow/Makefile

ECO1 := $(ROOT)/build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_RESULTS := $(ECO1)/flow/results/asap7/raker_ice/base
ECO1_REPORTS := $(ECO1)/flow/reports
ECO1_PATCH := eco/eco1.patch

# The ECO's own flow folder, with the release settings
ORFS_ECO1 = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1) WORK_HOME=$(ECO1)/flow \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: eco1-source eco1-synth eco1-patch eco1-route eco1-repair eco1-final

# Patched copy of the RTL, testbench and model
ECO1_SOURCE_INPUTS := $(ECO1_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.py))
eco1-source:
	$(call staged,eco1-source,$(ECO1_SOURCE_INPUTS),$(ECO1_SOURCE)/rtl/raker_ice.v,\
	  rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && cp -r rtl tb model $(ECO1_SOURCE)/ && \
	  patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch --forward < $(ECO1_PATCH))

# Synthesis of the patched RTL with the release settings
ECO1_SYNTH_INPUTS := $(ECO1_SOURCE_INPUTS) $(SETTINGS) $(STAMPS)/kit $(SDC_FILE)
eco1-synth: eco1-source kit
	$(call staged,eco1-synth,$(ECO1_SYNTH_INPUTS),$(ECO1)/synth.v,\
	  $(call ORFS_ECO1,config.mk) clean_synth && \
	  $(call ORFS_ECO1,config.mk) synth VERILOG_FILES="$$(ls $(ECO1_SOURCE)/rtl/*.v | sort | tr '\n' ' ')" && \
	  cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth.v && \
	  cp $(ECO1)/flow/reports/asap7/raker_ice/base/synth_stat.txt $(ECO1)/synth_stat.txt)

# Cells and nets that the routed database lacks
ECO1_LIBERTY := $(KIT)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_2*.lib*
ECO1_PATCH_INPUTS := $(ECO1_SYNTH_INPUTS) $(ECO1)/synth.v $(BUILD)/final.odb scripts/eco_patch.py scripts/write_netlist.tcl
eco1-patch: eco1-synth final
	$(call staged,eco1-patch,$(ECO1_PATCH_INPUTS),$(ECO1)/patch.tcl,\
	  NETLIST_ODB=$(BUILD)/final.odb NETLIST_OUT=$(ECO1)/release.v \
	    openroad -no_init -threads 1 -exit scripts/write_netlist.tcl && \
	  python3 scripts/eco_patch.py --new $(ECO1)/synth.v --base $(ECO1)/release.v \
	    --liberty $$(ls $(ECO1_LIBERTY)) \
	    --out $(ECO1)/patch.tcl 2>&1 | tee $(ECO1)/patch.log)

# New cells placed, stitched, clocked and routed globally on the final
# database (flow/eco1.tcl), then routed in detail (flow/eco1_route.tcl)
# The detailed route is tried again, up to ECO1_ROUTE_ATTEMPTS times, while it
# stops on a pin without access points (DRT-1231), with that pin's net
# routed again too.
ECO1_ROUTE_ATTEMPTS := 4
define ECO1_ROUTE_COMMANDS
mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) && cp $(BUILD)/final.odb $(ECO1_RESULTS)/release.odb && \
$(call ORFS_ECO1,route.mk) run RUN_SCRIPT=$(ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
  ECO1_INPUT=release.odb ECO1_OUTPUT=eco1_global.odb ECO1_PATCH=$(ECO1)/patch.tcl \
  ECO1_FILLERS=$(ECO1)/fillers.txt ECO1_REPORT=$(ECO1_REPORTS)/eco1.rpt \
  KIT_PADDING_TCL=$(KIT)/rules/padding.tcl 2>&1 | tee $(ECO1_REPORTS)/eco1.log && \
: > $(ECO1)/retry_pins.txt && attempt=1 && \
while true; do \
  if $(call ORFS_ECO1,route.mk) run RUN_SCRIPT=$(ROOT)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_route_$$attempt \
      ECO1_INPUT=eco1_global.odb ECO1_OUTPUT=eco1_routed.odb ECO1_FILLERS=$(ECO1)/fillers.txt \
      ECO1_RETRY_FILE=$(ECO1)/retry_pins.txt KIT_PADDING_TCL=$(KIT)/rules/padding.tcl \
      > $(ECO1_REPORTS)/eco1_route_$$attempt.log 2>&1; then \
    break; \
  fi; \
  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO1_REPORTS)/eco1_route_$$attempt.log | head -n 1); \
  if [ -z "$$pin" ] || [ $$attempt -ge $(ECO1_ROUTE_ATTEMPTS) ]; then \
    tail -n 20 $(ECO1_REPORTS)/eco1_route_$$attempt.log; echo "flow: eco1: detailed route attempt $$attempt failed"; exit 1; \
  fi; \
  echo "flow: eco1: detailed route attempt $$attempt stopped on $$pin, whose net routes again"; \
  echo "$$pin" >> $(ECO1)/retry_pins.txt; \
  attempt=$$((attempt + 1)); \
done && \
grep -h "Number of violations" $(ECO1_REPORTS)/eco1_route_$$attempt.log | tail -n 1 && \
cp $(ECO1_RESULTS)/eco1_routed.odb $(ECO1)/route.odb
endef

ECO1_ROUTE_INPUTS := $(ECO1_PATCH_INPUTS) $(ECO1)/patch.tcl flow/eco1.tcl flow/eco1_route.tcl flow/route.mk flow/cts.mk
eco1-route: eco1-patch
	$(call staged,eco1-route,$(ECO1_ROUTE_INPUTS),$(ECO1)/route.odb,$(ECO1_ROUTE_COMMANDS))

# Final stage of the release flow and the layout
ECO1_FINAL_INPUTS := $(ECO1_ROUTE_INPUTS) $(ECO1)/route.odb flow/hooks/pre_final_report.tcl
eco1-final: eco1-route
	$(call staged,eco1-final,$(ECO1_FINAL_INPUTS),$(ECO1)/final.odb,\
	  cp $(ECO1)/route.odb $(ECO1_RESULTS)/5_route.odb && cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
	  $(call ORFS_ECO1,route.mk) do-finish do-gds && cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final.odb)
