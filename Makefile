# Raker-ICE

SIGNOFF_CONFIG := signoff/raker_ice.toml
FLOW := $(MAKE) -f flow/Makefile

.PHONY: store-full-tests case-tests cases-on-3-2 cases-on-3-3 views abstract-check abstract-moved-pin spare-cases scan-flush xstate probes rule-counts clock-skew physical-targets review-grt check-placed check-floorplan picture all kit synth floorplan place scan cts grt preroute route eco final flow model model-check bench function early ci signoff clean

all: final

# Physical flow stages
kit synth floorplan place scan cts grt preroute route eco final:
	$(FLOW) $@

flow: final

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Reference model self-test
model-check:
	python3 model/raker_model.py --self-test

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

# Slow-corner Liberty of the restricted kit
SLOW_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard build/kit/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_2*.lib*)) build/kit/asap7/lib/NLDM/fakeram_256x64.lib

# Placed database against constraints, macros and supplies
check-placed:
	CHECK_ODB=build/flow/place.odb CHECK_SDC=flow/constraints/raker_ice_func.sdc \
	  CHECK_LIBS="$(SLOW_LIBS)" bash scripts/check_placed.sh

# Stitched database against the floorplan and scan targets
check-floorplan:
	CHECK_ODB=build/flow/scan.odb CHECK_PIN_ORDER=flow/pin_order.cfg \
	  CHECK_SYNTH_STAT=build/flow/reports/synth_stat.txt CHECK_CONFIG=build/kit/asap7/config.mk \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# Layout picture of the final database of the current release, committed as
# runs/layout.png, and a small copy for the README
PICTURE_ODB ?= build/flow/final.odb
PICTURE_USED ?= flow/spare_changes.txt
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_USED=$(PICTURE_USED) PICTURE_BOXES=build/picture.boxes \
	  openroad -no_init -threads 2 -exit flow/layout_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd boxes=build/picture.boxes -rd png=runs/layout.png
	klayout -zz -r flow/layout_picture.py -rd boxes=build/picture.boxes -rd png=runs/layout_small.png -rd width=800

# Checks run on every landing
ci:
	bash scripts/ci.sh

# Full sign-off from a clean checkout
signoff:
	bash scripts/signoff.sh $(SIGNOFF_ARGS)

# Hand-off views of the routed database
views:
	bash scripts/views.sh

# Abstract of the built views against release 1.3's
abstract-check:
	python3 scripts/abstract_compare.py --reference signoff/release_1_3_abstract.txt \
	  --lef build/views/raker_ice.lef --pins build/views/raker_ice_pins.rst

# The abstract check seen failing on a copy of the views with one pin moved
abstract-moved-pin:
	bash tests/cases/abstract_moved_pin.sh build/views/raker_ice.lef build/views/raker_ice_pins.rst

# The spare checks seen failing on edited copies of the stitched database
spare-cases:
	for name in cluster_removed output_loaded input_untied chain_and_status list_bad_line; do bash tests/cases/spare_$$name.sh build/flow/scan.odb || exit 1; done

# Project benches on the RTL
store-full-tests:
	bash scripts/bench_tests.sh raker_ice_store_full_tb . build/store_full set_hold clear_write set_clear_edge \
	  read_set_edge core_reset reg_reset reg_reset_write core_reset_write one_edge burst_end workload

case-tests:
	bash scripts/bench_tests.sh raker_ice_cases_tb . build/cases inval_after_ack inval_mixed_planes inval_during_transfer \
	  lock_core_reset lock_reset_before_words lock_rmw_core_reset lock_read_core_reset

# The invalidation and lock cases on release 3.2's RTL, and the two lock
# cases of release 3.4 on release 3.3's RTL, where each must fail
cases-on-3-2:
	bash scripts/cases_on_release.sh 3.2 build/cases_on_3_2

cases-on-3-3:
	bash scripts/cases_on_release.sh 3.3 build/cases_on_3_3

# Hierarchical probes on the RTL
probes:
	bash scripts/probe_sim.sh rtl

# Own checks on the final database
scan-flush:
	bash scripts/scan_flush.sh build/flow/final.odb

xstate:
	bash scripts/xstate_sim.sh build/flow/final.odb

rule-counts:
	RULE_ODB=build/flow/final.odb openroad -no_init -threads 4 -exit scripts/rule_counts.tcl

clock-skew:
	SKEW_ODB=build/flow/final.odb openroad -no_init -threads 4 -exit scripts/clock_skew.tcl

physical-targets:
	PHYSICAL_ODB=build/flow/final.odb openroad -no_init -threads 4 -exit scripts/physical_targets.tcl

# Design-review runs R10 and R11 on the globally routed database
review-grt:
	REVIEW_ODB=build/flow/grt.odb REVIEW_STAGE=grt REVIEW_LIBS="$(SLOW_LIBS)" \
	  REVIEW_SDC=flow/constraints/raker_ice_func.sdc PLATFORM_DIR=build/kit/asap7 \
	  openroad -no_init -threads 4 -exit scripts/review_runs.tcl

clean:
	rm -rf build/*
