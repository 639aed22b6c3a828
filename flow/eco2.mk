# ECO 2 on the release 3.1 database
#
# Run from the repository root: make -f flow/eco2.mk eco2-final
# The release stages come from flow/Makefile unchanged, and ECO 2 works on a
# copy of their final database under build/eco2.

include flow/Makefile

ECO2 := $(ROOT)/build/eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_RESULTS := $(ECO2)/flow/results/asap7/raker_ice/base
ECO2_REPORTS := $(ECO2)/flow/reports
ECO2_PATCH := eco/eco2.patch
ECO2_TABLE := eco/eco2_spares.csv
ECO2_USED := eco/eco2_used_spares.txt

ORFS_ECO2 = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1) WORK_HOME=$(ECO2)/flow \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: eco2-source eco2-synth eco2-connect eco2-route eco2-final eco2-views

# Patched copy of the RTL, testbench and model
ECO2_SOURCE_INPUTS := $(ECO2_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.py))
eco2-source:
	$(call staged,eco2-source,$(ECO2_SOURCE_INPUTS),$(ECO2_SOURCE)/rtl/raker_ice.v,\
	  rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE) && cp -r rtl tb model $(ECO2_SOURCE)/ && \
	  patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch --forward < $(ECO2_PATCH))

# Reference netlist for equivalence, from the release settings
ECO2_SYNTH_INPUTS := $(ECO2_SOURCE_INPUTS) $(SETTINGS) $(STAMPS)/kit $(SDC_FILE)
eco2-synth: eco2-source kit
	$(call staged,eco2-synth,$(ECO2_SYNTH_INPUTS),$(ECO2)/synth.v,\
	  $(call ORFS_ECO2,config.mk) clean_synth && \
	  $(call ORFS_ECO2,config.mk) synth VERILOG_FILES="$$(ls $(ECO2_SOURCE)/rtl/*.v | sort | tr '\n' ' ')" && \
	  cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO2)/synth.v && \
	  cp $(ECO2_REPORTS)/asap7/raker_ice/base/synth_stat.txt $(ECO2)/synth_stat.txt)

# Spare pins rewired as the table gives them
ECO2_CONNECT_INPUTS := $(ECO2_TABLE) $(ECO2_USED) $(BUILD)/final.odb flow/eco2_connect.tcl scripts/wire_shapes.tcl
eco2-connect: final
	$(call staged,eco2-connect,$(ECO2_CONNECT_INPUTS),$(ECO2)/connected.odb,\
	  mkdir -p $(ECO2_REPORTS) && \
	  ECO2_INPUT=$(BUILD)/final.odb ECO2_TABLE=$(ECO2_TABLE) ECO2_USED=$(ECO2_USED) ECO2_NETS=$(ECO2)/nets.txt \
	    ECO2_OUTPUT=$(ECO2)/connected.odb ECO2_DEF=$(ECO2)/connected.def WIRE_SHAPES_TCL=$(ROOT)/scripts/wire_shapes.tcl \
	    openroad -no_init -threads 1 -exit flow/eco2_connect.tcl 2>&1 | tee $(ECO2_REPORTS)/eco2_connect.log)

# Changed nets routed on a scratch database read from the DEF, spliced into
# the connected database and checked there (flow/eco2_drc.tcl)
# A marker on a changed net becomes an obstruction for the next attempt, up
# to ECO2_ROUTE_ATTEMPTS attempts.
ECO2_ROUTE_ATTEMPTS := 4
define ECO2_ROUTE_COMMANDS
: > $(ECO2)/avoid.txt && attempt=1 && \
while true; do \
  $(call ORFS_ECO2,route.mk) run RUN_SCRIPT=$(ROOT)/flow/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_route_$$attempt \
    ECO2_DEF=$(ECO2)/connected.def ECO2_NETS=$(ECO2)/nets.txt ECO2_WIRES=$(ECO2)/wires.txt ECO2_AVOID=$(ECO2)/avoid.txt \
    WIRE_SHAPES_TCL=$(ROOT)/scripts/wire_shapes.tcl KIT_PADDING_TCL=$(KIT)/rules/padding.tcl \
    > $(ECO2_REPORTS)/eco2_route_$$attempt.log 2>&1 || { tail -n 20 $(ECO2_REPORTS)/eco2_route_$$attempt.log; exit 1; }; \
  grep -h "eco2_route:" $(ECO2_REPORTS)/eco2_route_$$attempt.log; \
  ECO2_INPUT=$(ECO2)/connected.odb ECO2_WIRES=$(ECO2)/wires.txt ECO2_OUTPUT=$(ECO2)/route_try.odb \
    WIRE_SHAPES_TCL=$(ROOT)/scripts/wire_shapes.tcl \
    openroad -no_init -threads 1 -exit flow/eco2_splice.tcl > $(ECO2_REPORTS)/eco2_splice_$$attempt.log 2>&1 \
    || { tail -n 20 $(ECO2_REPORTS)/eco2_splice_$$attempt.log; exit 1; }; \
  grep -h "eco2_splice:" $(ECO2_REPORTS)/eco2_splice_$$attempt.log; \
  if ECO2_INPUT=$(ECO2)/route_try.odb ECO2_NETS=$(ECO2)/nets.txt ECO2_AVOID=$(ECO2)/avoid.txt \
      WIRE_SHAPES_TCL=$(ROOT)/scripts/wire_shapes.tcl \
      ECO2_DRC_REPORT=$(ECO2_REPORTS)/eco2_drc_$$attempt.rpt \
      openroad -no_init -threads $(NUM_CORES) -exit flow/eco2_drc.tcl > $(ECO2_REPORTS)/eco2_drc_$$attempt.log 2>&1; then \
    grep -h "eco2_drc:" $(ECO2_REPORTS)/eco2_drc_$$attempt.log; break; \
  fi; \
  grep -h "eco2_drc:" $(ECO2_REPORTS)/eco2_drc_$$attempt.log; \
  if [ $$attempt -ge $(ECO2_ROUTE_ATTEMPTS) ]; then echo "flow: eco2-route: markers left after $$attempt attempts"; exit 1; fi; \
  echo "flow: eco2-route: attempt $$attempt left markers on changed nets, routing again around them"; \
  attempt=$$((attempt + 1)); \
done && \
cp $(ECO2_REPORTS)/eco2_drc_$$attempt.rpt $(ECO2_REPORTS)/eco2_check.rpt && \
mv $(ECO2)/route_try.odb $(ECO2)/route.odb
endef

ECO2_ROUTE_INPUTS := $(ECO2_CONNECT_INPUTS) $(ECO2)/connected.odb flow/eco2_route.tcl flow/eco2_shapes.tcl \
  flow/eco2_splice.tcl flow/eco2_drc.tcl flow/route.mk flow/cts.mk
eco2-route: eco2-connect
	$(call staged,eco2-route,$(ECO2_ROUTE_INPUTS),$(ECO2)/route.odb,$(ECO2_ROUTE_COMMANDS))

# Final stage of the release flow and the layout
ECO2_FINAL_INPUTS := $(ECO2_ROUTE_INPUTS) $(ECO2)/route.odb flow/hooks/pre_final_report.tcl
eco2-final: eco2-route eco2-synth
	$(call staged,eco2-final,$(ECO2_FINAL_INPUTS),$(ECO2)/final.odb,\
	  mkdir -p $(ECO2_RESULTS) && cp $(ECO2)/route.odb $(ECO2_RESULTS)/5_route.odb && \
	  cp $(RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc && \
	  $(call ORFS_ECO2,route.mk) do-finish do-gds && cp $(ECO2_RESULTS)/6_final.odb $(ECO2)/final.odb)

# Hand-off views of the ECO level
eco2-views: eco2-final
	VIEWS_ODB=$(ECO2)/final.odb VIEWS_GDS=$(ECO2_RESULTS)/6_final.gds VIEWS_OUT=$(ECO2)/views \
	  VIEWS_SPARE_CHANGES=$(ECO2_USED) bash scripts/views.sh
