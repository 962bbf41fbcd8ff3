# Ouse-LSU physical flow targets

FLOW_SAVED_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK := $(FLOW_PROJECT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lsu/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/lsu/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/lsu/base
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/lsu/base

# Eight threads, fixed, so that placement repeats from run to run. The
# detailed route, which runs alone, takes twelve, also fixed.
FLOW_THREADS := 8
FLOW_ROUTE_THREADS := 12

# The platform sets its own DONT_USE_CELLS, so this list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_STAGE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk FLOW_PLATFORM_SHELL=1 \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The post-route repair may swap cells to SLVT, so the stages from it on
# load that flavour too.
FLOW_LATE_STAGE = $(FLOW_STAGE) ASAP7_USE_VT='LVT RVT SLVT'

.PHONY: synth floorplan place flow-ci route-trial check-floorplan check-floorplan-selftest cts route post-route final gds clock-skew pin-table

synth:
	$(FLOW_ORFS) synth
	$(FLOW_STAGE) $(FLOW_REPORTS)/synth_modules.txt

floorplan: synth
	$(FLOW_STAGE) $(FLOW_RESULTS)/2_floorplan.odb

place: floorplan
	$(FLOW_STAGE) $(FLOW_RESULTS)/3_place.odb

route-trial: place
	$(FLOW_STAGE) $(FLOW_REPORTS)/route_trial.txt

cts: place
	$(FLOW_STAGE) $(FLOW_RESULTS)/4_cts.odb

route: cts
	$(FLOW_STAGE) $(FLOW_RESULTS)/5_2_route.odb

post-route: route
	$(FLOW_LATE_STAGE) $(FLOW_RESULTS)/5_3_post_route.odb

final: route
	$(FLOW_LATE_STAGE) $(FLOW_RESULTS)/6_final.odb

gds: final
	$(FLOW_LATE_STAGE) $(FLOW_RESULTS)/6_final.gds

# The check holds the design that CI places. Give FLOORPLAN_DB to check
# another one, such as 3_place.odb.
FLOORPLAN_DB ?= $(FLOW_RESULTS)/3_2_place_gp.odb

check-floorplan: floorplan
	$(FLOW_STAGE) $(FLOORPLAN_DB)
	$(FLOW_STAGE) check-floorplan-run FLOORPLAN_DB=$(FLOORPLAN_DB)

flow-ci: floorplan
	$(FLOW_STAGE) $(FLOW_RESULTS)/3_3_scan_stitch.odb
	$(FLOW_STAGE) flow-ci-checks
	cd $(FLOW_PROJECT) && signoff run signoff/lsu.toml --early $(FLOW_RESULTS)/3_3_scan_stitch.odb

check-floorplan-selftest: floorplan
	$(FLOW_STAGE) $(FLOW_RESULTS)/3_2_place_gp.odb
	$(FLOW_STAGE) check-floorplan-selftest-run

# Write the outline and pin table of a floorplan database, by default the
# build's, for the pin placement to replay. PINS_SOURCE_NAME names it in
# the table's header.
PINS_SOURCE_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
PINS_SOURCE_NAME ?= 2_floorplan.odb
pin-table:
	PINS_SOURCE_DB=$(abspath $(PINS_SOURCE_DB)) PINS_SOURCE_NAME='$(PINS_SOURCE_NAME)' \
	  PINS_TABLE=$(FLOW_DIR)/pins.tsv openroad -exit -no_init $(FLOW_DIR)/write_pins.tcl

# Clock arrivals at the registers of the tree database, or of SKEW_DB.
clock-skew:
	$(FLOW_STAGE) clock-skew-run

# Leave the including Makefile's default target alone.
.DEFAULT_GOAL := $(FLOW_SAVED_GOAL)

# Stage rules, run in a sub-make that has the platform's variables
ifdef FLOW_PLATFORM_SHELL

include $(FLOW_DIR)/config.mk
include $(FLOW_HOME)/scripts/variables.mk

FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
$(shell mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS))

$(FLOW_REPORTS)/synth_modules.txt: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth_report.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/1_3_synth_report.log $(FLOW_DIR)/synth_report.tcl

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/config.mk
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_RESULTS)/2_2_macros.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_DIR)/macro_place.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_2_macros.log $(FLOW_DIR)/macro_place.tcl

$(FLOW_RESULTS)/2_3_pdn.odb: $(FLOW_RESULTS)/2_2_macros.odb $(FLOW_DIR)/pdn.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_3_pdn.log $(FLOW_DIR)/pdn.tcl

$(FLOW_RESULTS)/2_4_tapcell.odb: $(FLOW_RESULTS)/2_3_pdn.odb $(FLOW_DIR)/tapcell.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_4_tapcell.log $(FLOW_DIR)/tapcell.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_tapcell.odb $(FLOW_DIR)/pin_place.tcl $(PIN_TABLE)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_5_pins.log $(FLOW_DIR)/pin_place.tcl

$(FLOW_RESULTS)/3_1_scan.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DIR)/scan_replace.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_1_scan.log $(FLOW_DIR)/scan_replace.tcl

$(FLOW_RESULTS)/3_2_place_gp.odb: $(FLOW_RESULTS)/3_1_scan.odb $(FLOW_DIR)/global_place.tcl $(SDC_FILE)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_2_place_gp.log $(FLOW_DIR)/global_place.tcl

$(FLOW_RESULTS)/3_3_scan_stitch.odb: $(FLOW_RESULTS)/3_2_place_gp.odb $(FLOW_DIR)/scan_stitch.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_3_scan_stitch.log $(FLOW_DIR)/scan_stitch.tcl

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_scan_stitch.odb $(FLOW_DIR)/detail_place.tcl $(SDC_FILE)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_4_place_dp.log $(FLOW_DIR)/detail_place.tcl

$(FLOW_REPORTS)/route_trial.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/route_trial.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/4_route_trial.log $(FLOW_DIR)/route_trial.tcl

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl $(SDC_FILE)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/4_1_cts.log $(FLOW_DIR)/cts.tcl

$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_DIR)/shift_hold.tcl $(SHIFT_SDC_FILE)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/4_2_shift_hold.log $(FLOW_DIR)/shift_hold.tcl

# Add the rail stacks that the grid generator dropped under the tag banks
# (flow/power_patch.py, runs/rail_stacks.rst). Here, before the global
# route, no signal wire exists, so the stage must take none off.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_DIR)/power_patch.py
	POWER_PATCH_INPUT=$< POWER_PATCH_OUTPUT=$@ POWER_PATCH_NETS=$(FLOW_REPORTS)/4_3_rail_stacks_nets.txt \
	  openroad -python -exit -no_init $(FLOW_DIR)/power_patch.py > $(FLOW_LOGS)/4_3_rail_stacks.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/4_3_rail_stacks.log; rm -f $@; exit 1; }
	@if [ -s $(FLOW_REPORTS)/4_3_rail_stacks_nets.txt ]; then \
	  echo "the rail stacks took wires off signal nets before the route"; rm -f $@; exit 1; fi
	@grep -q "^stacks added: [1-9]" $(FLOW_LOGS)/4_3_rail_stacks.log \
	  || { echo "the rail stack stage added no stack"; rm -f $@; exit 1; }

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/global_route.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_1_grt.log $(FLOW_DIR)/global_route.tcl

# Run the router on jemalloc. With the C library's allocator its memory
# passed 24 GB a fifth of the way through its first pass.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl
	LD_PRELOAD=libjemalloc.so.2 openroad -exit -no_init -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_LOGS)/5_2_route.log $(FLOW_DIR)/detail_route.tcl

# Sign-off's parasitics of the routed database, one file a corner, for
# the post-route repair. The run judges nothing else.
POST_ROUTE_SIGNOFF := $(FLOW_WORK)/post_route_signoff
$(POST_ROUTE_SIGNOFF)/parasitics/SS.spef: $(FLOW_RESULTS)/$(POST_ROUTE_START).odb
	cd $(FLOW_PROJECT) && signoff run signoff/lsu.toml --only parasitics --out $(POST_ROUTE_SIGNOFF) \
	  -D stage=$(POST_ROUTE_START) -j $(FLOW_THREADS)
	test -f $(POST_ROUTE_SIGNOFF)/parasitics/FF.spef

# The clock gates' Liberty for the post-route sessions
# (flow/clock_gate_liberty.sh)
POST_ROUTE_LIBERTY := $(FLOW_WORK)/liberty
POST_ROUTE_SEQ_LIBS := $(sort $(foreach lib,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib))))
$(POST_ROUTE_LIBERTY)/done: $(POST_ROUTE_SEQ_LIBS) $(FLOW_DIR)/clock_gate_liberty.sh
	$(FLOW_DIR)/clock_gate_liberty.sh $(POST_ROUTE_LIBERTY) $(POST_ROUTE_SEQ_LIBS)
	touch $@

# Repair setup and slew at SS in functional mode, then hold at each of
# sign-off's corners in each mode, one corner and one mode a session as
# sign-off times them, and functional hold at FF once more at the end.
POST_ROUTE_ENV = POST_ROUTE_SPEF_DIR=$(POST_ROUTE_SIGNOFF)/parasitics POST_ROUTE_LIBERTY_DIR=$(POST_ROUTE_LIBERTY) \
	POST_ROUTE_SLVT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
POST_ROUTE_RUN = $(POST_ROUTE_ENV) POST_ROUTE_CRITICAL=$(FLOW_RESULTS)/5_3_setup_critical.txt $(FLOW_OPENROAD)
POST_ROUTE_INPUTS = $(POST_ROUTE_SIGNOFF)/parasitics/SS.spef $(POST_ROUTE_LIBERTY)/done \
	$(FLOW_DIR)/post_route_common.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

$(FLOW_RESULTS)/5_3_post_route_setup.odb: $(FLOW_RESULTS)/$(POST_ROUTE_START).odb $(POST_ROUTE_INPUTS) $(FLOW_DIR)/post_route.tcl
	POST_ROUTE_INPUT=$< POST_ROUTE_OUTPUT=$@ POST_ROUTE_SDC=$(SDC_FILE) \
	  $(POST_ROUTE_RUN) -log $(FLOW_LOGS)/5_3_post_route.log $(FLOW_DIR)/post_route.tcl

# $(call post_route_hold,INPUT,CORNER,MODE,OUTPUT,LOG[,SETUP]) runs one
# hold session. The SS functional session, the first after the hold
# sessions at FF, repairs setup again (SETUP set), since those sessions
# may have moved a register's clock earlier by a clock buffer swap; it
# lists the cells that setup then needs, and the later sessions leave
# those at their flavour too.
POST_ROUTE_SDC_func = $(SDC_FILE)
POST_ROUTE_SDC_shift = $(SHIFT_SDC_FILE)
define post_route_hold
$(FLOW_RESULTS)/$(4).odb: $(FLOW_RESULTS)/$(1).odb $(FLOW_DIR)/post_route_hold.tcl $(POST_ROUTE_INPUTS)
	POST_ROUTE_INPUT=$$< POST_ROUTE_OUTPUT=$$@ POST_ROUTE_CORNER=$(2) POST_ROUTE_SDC=$$(POST_ROUTE_SDC_$(3)) \
	  POST_ROUTE_SETUP_REPAIR=$(if $(6),1,0) POST_ROUTE_CRITICAL_OUT=$(FLOW_RESULTS)/$(4)_critical.txt \
	  $$(POST_ROUTE_RUN) -log $(FLOW_LOGS)/$(5).log $(FLOW_DIR)/post_route_hold.tcl
endef
# sessions after the SS functional one, which also keep the cells that
# it lists
POST_ROUTE_LATE_CRITICAL = "$(FLOW_RESULTS)/5_3_setup_critical.txt $(FLOW_RESULTS)/5_3_hold_slow_func_critical.txt"
define post_route_hold_late
$(FLOW_RESULTS)/$(4).odb: $(FLOW_RESULTS)/$(1).odb $(FLOW_DIR)/post_route_hold.tcl $(POST_ROUTE_INPUTS)
	POST_ROUTE_INPUT=$$< POST_ROUTE_OUTPUT=$$@ POST_ROUTE_CORNER=$(2) POST_ROUTE_SDC=$$(POST_ROUTE_SDC_$(3)) \
	  POST_ROUTE_SETUP_REPAIR=0 $$(POST_ROUTE_ENV) POST_ROUTE_CRITICAL=$$(POST_ROUTE_LATE_CRITICAL) \
	  $$(FLOW_OPENROAD) -log $(FLOW_LOGS)/$(5).log $(FLOW_DIR)/post_route_hold.tcl
endef
$(eval $(call post_route_hold,5_3_post_route_setup,fast,func,5_3_hold_fast_func,5_3_hold_fast_func))
$(eval $(call post_route_hold,5_3_hold_fast_func,fast,shift,5_3_hold_fast_shift,5_3_hold_fast_shift))
$(eval $(call post_route_hold,5_3_hold_fast_shift,slow,func,5_3_hold_slow_func,5_3_hold_slow_func,setup))
$(eval $(call post_route_hold_late,5_3_hold_slow_func,slow,shift,5_3_hold_slow_shift,5_3_hold_slow_shift))
$(eval $(call post_route_hold_late,5_3_hold_slow_shift,typical,func,5_3_hold_typical_func,5_3_hold_typical_func))
$(eval $(call post_route_hold_late,5_3_hold_typical_func,typical,shift,5_3_hold_typical_shift,5_3_hold_typical_shift))
$(eval $(call post_route_hold_late,5_3_hold_typical_shift,fast,func,5_3_post_route,5_3_hold_fast_func_again))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/$(FINISH_INPUT).odb $(FLOW_DIR)/finish.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/6_final.log $(FLOW_DIR)/finish.tcl

# Stream the GDS the way the platform's own flow does. The technology
# file's LEF paths count from the DEF's folder.
$(FLOW_OBJECTS)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	mkdir -p $(FLOW_OBJECTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(FLOW_RESULTS) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_OBJECTS)/klayout.lyt
	$(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(FLOW_RESULTS)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_OBJECTS)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py

.PHONY: flow-ci-checks check-floorplan-run check-floorplan-selftest-run clock-skew-run

SKEW_DB ?= $(FLOW_RESULTS)/4_1_cts_tree.odb
clock-skew-run:
	SKEW_DB=$(SKEW_DB) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/clock_skew.log $(FLOW_PROJECT)/scripts/clock_skew.tcl

flow-ci-checks:
	CHECK_DB=$(FLOW_RESULTS)/3_3_scan_stitch.odb CHECK_SDC=$(SDC_FILE) \
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_ci_check_func.log $(FLOW_DIR)/ci_check.tcl
	CHECK_DB=$(FLOW_RESULTS)/3_3_scan_stitch.odb CHECK_SDC=$(SHIFT_SDC_FILE) \
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_ci_check_shift.log $(FLOW_DIR)/ci_check.tcl
	CHECK_DB=$(FLOW_RESULTS)/3_3_scan_stitch.odb \
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_ci_check_chains.log $(FLOW_PROJECT)/scripts/check_scan_chains.tcl

check-floorplan-run:
	FLOORPLAN_START_DB=$(FLOW_RESULTS)/3_1_scan.odb FLOORPLAN_DB=$(FLOORPLAN_DB) \
	$(FLOW_OPENROAD) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Each case writes a bad design, which the check must refuse.
check-floorplan-selftest-run:
	mkdir -p $(FLOW_WORK)/selftest
	for case in $(FLOW_PROJECT)/tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  echo "check-floorplan-selftest: $$name"; \
	  CASE_INPUT=$(FLOW_RESULTS)/3_2_place_gp.odb CASE_OUTPUT=$(FLOW_WORK)/selftest/$$name.odb \
	    $(FLOW_OPENROAD) $$case > $(FLOW_WORK)/selftest/$$name.log 2>&1 || exit 1; \
	  if FLOORPLAN_START_DB=$(FLOW_RESULTS)/3_1_scan.odb FLOORPLAN_DB=$(FLOW_WORK)/selftest/$$name.odb \
	    $(FLOW_OPENROAD) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/selftest/$$name.check 2>&1; then \
	    echo "check-floorplan-selftest: $$name passed the check, which must refuse it"; exit 1; \
	  fi; \
	  grep "check_floorplan: FAIL" $(FLOW_WORK)/selftest/$$name.check; \
	done
	@echo "check-floorplan-selftest: every bad case refused"

endif
