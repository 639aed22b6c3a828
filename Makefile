# Raker-ICE

SIGNOFF_CONFIG := signoff/raker_ice.toml
FLOW := $(MAKE) -f flow/Makefile

.PHONY: masks masks-moved-cell eco2-tests eco2-tests-release views abstract-check abstract-moved-pin spare-cases scan-flush xstate probes rule-counts clock-skew physical-targets review-grt check-placed check-floorplan picture all kit synth floorplan place scan cts grt preroute route eco final flow model model-check bench function early ci signoff clean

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

# ECO 2 tests on the patched copy, and on release 3.1's RTL, where every
# test but the sustained workload must fail
eco2-tests:
	$(MAKE) -f flow/eco2.mk eco2-source
	bash scripts/eco2_tests.sh build/eco2/src build/eco2/tests

eco2-tests-release:
	$(MAKE) -f flow/eco2.mk eco2-source
	ECO2_BENCH=build/eco2/src/tb/raker_ice_eco2_tb.sv bash scripts/eco2_tests.sh . build/eco2/tests_release \
	  > build/eco2/tests_release.log 2>&1; status=$$?; cat build/eco2/tests_release.log; \
	  [ $$status -eq 1 ] && grep -q '^eco2_tests: 1 passed, 10 failed$$' build/eco2/tests_release.log \
	  && grep -q 'workload.*PASS' build/eco2/tests_release.log \
	  && echo "eco2 tests: release 3.1 fails every test but workload, as expected"

# Changed masks of ECO 2, and the comparison seen failing on a copy of
# release 3.1's GDS with one cell moved
masks:
	$(PYTHON_EXE) scripts/compare_gds_layers.py build/flow/results/asap7/raker_ice/base/6_final.gds \
	  build/eco2/flow/results/asap7/raker_ice/base/6_final.gds --allowed M1,M2,M3,M4,M5,V1,V2,V3,V4

masks-moved-cell:
	GDS_CASE_BUILD=build/gds_case bash tests/cases/gds_layers_moved_cell.sh build/flow/results/asap7/raker_ice/base/6_final.gds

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
