# Ouse-LSU timing ECO targets

ECO_SAVED_GOAL := $(.DEFAULT_GOAL)
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_PROJECT := $(abspath $(ECO_DIR)/..)
ifndef FLOW_DIR
include $(ECO_PROJECT)/flow/flow.mk
endif

# The frozen 820 MHz database is round 1's input. A later round takes
# the one before it through ECO_INPUT_DB, and that round's parasitics
# from its own sign-off run through ECO_SPEF_DIR.
ECO_FROZEN_DB ?= $(FLOW_RESULTS)/6_final.odb
ECO_WORK ?= $(ECO_PROJECT)/build/eco
ECO_ROUND ?= round_1
ECO_INPUT_DB ?= $(ECO_FROZEN_DB)
ECO_SPEF_DIR ?= $(ECO_PROJECT)/build/signoff/lsu/parasitics
ECO_OUTPUT_DIR ?= $(ECO_WORK)/$(ECO_ROUND)

ECO_OUTPUT_DB = $(ECO_OUTPUT_DIR)/6_final.odb

ECO_THREADS ?= 2
ECO_SETUP_MARGIN ?= 2
ECO_TOUCH_LIMIT_PCT ?= 4
ECO_EQUIV_OUT ?= build/signoff-850-equiv

# The timing report times ECO_TIME_DB with the SPEF files in
# ECO_SPEF_DIR, which must be sign-off's for that database.
ECO_TIME_DB ?= $(ECO_FROZEN_DB)
ECO_TIME_LOG ?= $(ECO_WORK)/timing

# The touch count's self-test builds its cases from the database that
# CI places.
ECO_TOUCH_CASE_DB ?= $(FLOW_RESULTS)/3_2_place_gp.odb

ECO_STAGE = $(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk ECO_SHELL=1 \
	WORK_HOME=$(ECO_WORK)/flow ASAP7_USE_VT='LVT RVT SLVT' DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco-round eco-round-checks eco-touch eco-equiv eco-timing eco-gds eco-sdc-check eco-touch-selftest

# Run a round, then its checks.
eco-round:
	$(ECO_STAGE) eco-round-run
	$(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk eco-round-checks

# Count what the round touched, check its SLVT share and prove it equal
# to the frozen netlist. Every check runs, and the target fails at the
# end if any of them failed.
eco-round-checks:
	@failed=""; \
	$(ECO_STAGE) eco-touch-run || failed="$$failed touch"; \
	$(ECO_STAGE) eco-vt-share-run || failed="$$failed vt_share"; \
	($(ECO_EQUIV)) || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "eco-round-checks: FAIL in$$failed"; exit 1; fi; \
	echo "eco-round-checks: PASS"

eco-touch:
	$(ECO_STAGE) eco-touch-run

eco-timing:
	$(ECO_STAGE) eco-timing-run

eco-gds:
	$(ECO_STAGE) $(ECO_OUTPUT_DIR)/6_final.gds

eco-touch-selftest:
	$(ECO_STAGE) eco-touch-selftest-run

# Prove the round's netlist equal to the frozen synthesized one.
ECO_EQUIV = cd $(ECO_PROJECT) && signoff run signoff/lsu_850.toml --only equiv --out $(ECO_EQUIV_OUT) \
	-D eco_dir=$(ECO_OUTPUT_DIR) -D eco_stage=6_final
eco-equiv:
	$(ECO_EQUIV)

# The 850 MHz constraints may differ from the 820 MHz ones only in the
# title, the core period and the core clock's setup uncertainty.
ECO_SDC_DIR ?= $(ECO_PROJECT)/constraints
ECO_SDC_PAIRS ?= lsu_func.sdc:lsu_func_850.sdc lsu_shift.sdc:lsu_shift_850.sdc
eco-sdc-check:
	@failed=""; \
	for pair in $(ECO_SDC_PAIRS); do \
	  base=$(ECO_SDC_DIR)/$${pair%%:*}; \
	  fast=$(ECO_SDC_DIR)/$${pair##*:}; \
	  echo "eco-sdc-check: comparing $$(basename $$fast) with $$(basename $$base)"; \
	  if [ ! -f $$base ] || [ ! -f $$fast ]; then \
	    echo "eco-sdc-check: FAIL $$base or $$fast is missing"; failed="$$failed $$(basename $$fast)"; continue; \
	  fi; \
	  grep -qx 'set core_period 1176.5' $$fast \
	    || { echo "eco-sdc-check: FAIL $$(basename $$fast) does not set the period to 1176.5 ps"; failed="$$failed $$(basename $$fast)"; }; \
	  if grep -q 'set_clock_uncertainty -setup 36.6 \[get_clocks clk\]' $$base; then \
	    grep -qx 'set_clock_uncertainty -setup 35.3 \[get_clocks clk\]' $$fast \
	      || { echo "eco-sdc-check: FAIL $$(basename $$fast) does not set the setup uncertainty to 35.3 ps"; failed="$$failed $$(basename $$fast)"; }; \
	  fi; \
	  other=$$(diff $$base $$fast | grep '^[<>]' \
	    | grep -v -e '^[<>] # Ouse-LSU ' -e '^[<>] set core_period 1[12][17][96].5$$' \
	      -e '^[<>] set_clock_uncertainty -setup 3[56].[36] \[get_clocks clk\]$$'); \
	  if [ -n "$$other" ]; then \
	    echo "eco-sdc-check: FAIL $$(basename $$fast) differs in other lines:"; echo "$$other"; failed="$$failed $$(basename $$fast)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-sdc-check: FAIL in$$failed"; exit 1; fi; \
	echo "eco-sdc-check: PASS, only the core period and its setup uncertainty differ"

# Leave the including Makefile's default target alone.
.DEFAULT_GOAL := $(ECO_SAVED_GOAL)

# Round rules, run in a sub-make that has the flow settings
ifdef ECO_SHELL

include $(ECO_PROJECT)/flow/config.mk
include $(FLOW_HOME)/scripts/variables.mk

ECO_OPENROAD = openroad -exit -no_init -threads $(ECO_THREADS)
export ECO_DIR ECO_INPUT_DB ECO_OUTPUT_DIR ECO_SETUP_MARGIN FLOW_DIR
export ECO_SDC = $(ECO_PROJECT)/constraints/lsu_func_850.sdc
export ECO_SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: eco-round-run eco-touch-run eco-vt-share-run eco-timing-run eco-touch-selftest-run

# A round times one corner and one mode a session, as sign-off does:
# setup at SS in the round's script, then hold at each corner in each
# mode with the flow's post-route hold session, which slows short paths
# by Vt swap. The clock gates' Liberty comes from the flow's script.
# The rounds keep the clock tree whole, as the 850 MHz configuration's
# [frozen] table holds it, so the hold sessions' clock buffer step is off
# (POST_ROUTE_CLOCK_LEVELS = 0): on the eighth route it swapped the core
# tree's root and four buffers below it to SLVT, which broke the frozen
# clock tree and cost the input paths 14 ps of setup at SS.
# Each step's cells on paths with less than POST_ROUTE_SETUP_RESERVE of
# setup slack at SS keep their flavour. The two late steps at FF then
# mend what is still under ECO_LATE_HOLD_MARGIN with a reserve of only
# ECO_LATE_RESERVE, on the few paths left: a probe on the eighth route's
# database left one miss at FF in shift mode at -1.4 ps (sd_sq_index[2]
# to u_store_queue/entry_data_valid[1]/D, every data cell held by the
# 60 ps reserve), while with a reserve of 20 ps in every step the SS
# session's report counted two endpoints failing setup.
ECO_HOLD_STEPS = fast:func fast:shift slow:func slow:shift typical:func typical:shift fast:func fast:func:late fast:shift:late
ECO_LATE_RESERVE ?= 20
ECO_LATE_HOLD_MARGIN ?= 1
export ECO_LATE_RESERVE
ECO_LIBERTY = $(ECO_OUTPUT_DIR)/liberty
ECO_SEQ_LIBS = $(sort $(foreach lib,$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib))))
ECO_ENV = POST_ROUTE_CLOCK_LEVELS=0 POST_ROUTE_SPEF_DIR=$(ECO_SPEF_DIR) POST_ROUTE_LIBERTY_DIR=$(ECO_LIBERTY) \
	POST_ROUTE_SLVT_LEF=$(ECO_SLVT_LEF)
ECO_RUN = $(ECO_ENV) POST_ROUTE_CRITICAL=$(ECO_OUTPUT_DIR)/setup_critical.txt $(ECO_OPENROAD)
eco-round-run:
	mkdir -p $(ECO_OUTPUT_DIR)
	$(FLOW_DIR)/clock_gate_liberty.sh $(ECO_LIBERTY) $(ECO_SEQ_LIBS)
	$(ECO_RUN) -log $(ECO_OUTPUT_DIR)/$(ECO_ROUND).log $(ECO_DIR)/$(ECO_ROUND).tcl
	input=$(ECO_OUTPUT_DIR)/setup.odb; \
	for step in $(ECO_HOLD_STEPS); do \
	  corner=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; late=$${rest#$$mode}; \
	  sdc=$(ECO_PROJECT)/constraints/lsu_$${mode}_850.sdc; \
	  critical=$(ECO_OUTPUT_DIR)/setup_critical.txt; margin=$(POST_ROUTE_HOLD_MARGIN); \
	  if [ -n "$$late" ]; then critical=$(ECO_OUTPUT_DIR)/setup_critical_late.txt; margin=$(ECO_LATE_HOLD_MARGIN); fi; \
	  POST_ROUTE_INPUT=$$input POST_ROUTE_OUTPUT=$(ECO_OUTPUT_DIR)/hold.odb POST_ROUTE_CORNER=$$corner POST_ROUTE_SDC=$$sdc \
	  POST_ROUTE_CRITICAL=$$critical POST_ROUTE_HOLD_MARGIN=$$margin \
	    $(ECO_ENV) $(ECO_OPENROAD) -log $(ECO_OUTPUT_DIR)/hold_$${corner}_$$mode$${late:+_late}.log $(FLOW_DIR)/post_route_hold.tcl || exit 1; \
	  cp $(ECO_OUTPUT_DIR)/hold.odb $(ECO_OUTPUT_DIR)/hold_input.odb; input=$(ECO_OUTPUT_DIR)/hold_input.odb; \
	done
	$(ECO_OPENROAD) -log $(ECO_OUTPUT_DIR)/write_round.log $(ECO_DIR)/write_round.tcl

# Count the round's own changes, then all changes since the frozen
# database, which the limit applies to.
eco-touch-run:
	@echo "eco-touch: $(ECO_ROUND) against its input $(ECO_INPUT_DB)"
	TOUCH_START_DB=$(ECO_INPUT_DB) TOUCH_FINAL_DB=$(ECO_OUTPUT_DB) TOUCH_LIMIT_PCT=100 \
	  $(ECO_OPENROAD) -log $(ECO_OUTPUT_DIR)/touch_round.log $(ECO_PROJECT)/scripts/eco_touch.tcl
	@echo "eco-touch: every round so far against the frozen database $(ECO_FROZEN_DB)"
	TOUCH_START_DB=$(ECO_FROZEN_DB) TOUCH_FINAL_DB=$(ECO_OUTPUT_DB) TOUCH_LIMIT_PCT=$(ECO_TOUCH_LIMIT_PCT) \
	  $(ECO_OPENROAD) -log $(ECO_OUTPUT_DIR)/touch_total.log $(ECO_PROJECT)/scripts/eco_touch.tcl

eco-vt-share-run:
	CHECK_DB=$(ECO_OUTPUT_DB) $(ECO_OPENROAD) -log $(ECO_OUTPUT_DIR)/vt_share.log \
	  $(ECO_PROJECT)/scripts/check_vt_share.tcl

# Time setup at SS and hold at FF at 850 MHz in both modes, and setup at
# SS at 820 MHz for comparison, one corner a session.
ECO_TIMINGS = lsu_func_850:slow:SS lsu_func_850:fast:FF lsu_shift_850:fast:FF lsu_func:slow:SS
eco-timing-run:
	mkdir -p $(ECO_TIME_LOG)
	$(FLOW_DIR)/clock_gate_liberty.sh $(ECO_TIME_LOG)/liberty $(ECO_SEQ_LIBS)
	@for timing in $(ECO_TIMINGS); do \
	  sdc=$${timing%%:*}; rest=$${timing#*:}; corner=$${rest%%:*}; spef=$${rest##*:}; \
	  echo "eco-timing: $$sdc at $$corner"; \
	  TIME_DB=$(ECO_TIME_DB) TIME_LIBERTY_DIR=$(ECO_TIME_LOG)/liberty TIME_SDC=$(ECO_PROJECT)/constraints/$$sdc.sdc TIME_CORNER=$$corner \
	    TIME_SPEF=$(ECO_SPEF_DIR)/$$spef.spef \
	    $(ECO_OPENROAD) -log $(ECO_TIME_LOG)/$${sdc}_$$corner.log $(ECO_DIR)/timing.tcl > /dev/null \
	    || { echo "eco-timing: FAIL, see $(ECO_TIME_LOG)/$${sdc}_$$corner.log"; exit 1; }; \
	  grep '^timing: ' $(ECO_TIME_LOG)/$${sdc}_$$corner.log; \
	done

# Stream the round's GDS as the flow does, with the SLVT cells' LEF and
# GDS added.
$(ECO_OUTPUT_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(ECO_OUTPUT_DIR) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO_OUTPUT_DIR)/6_final.gds: $(ECO_OUTPUT_DIR)/6_final.odb $(ECO_OUTPUT_DIR)/klayout.lyt
	$(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_OUTPUT_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_OUTPUT_DIR)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py

ECO_CASES = $(ECO_WORK)/touch_cases

# $(call eco_touch_expect,CASE,LIMIT,RESULT,COUNTS) runs the touch count
# on a case against the case database's start. RESULT PASS wants it to
# pass, and any other text wants a FAIL line that contains the text.
# COUNTS lists kind=number pairs that the table must show.
define eco_touch_expect
@echo "eco-touch-selftest: $(1) at a limit of $(2)% must $(if $(filter PASS,$(3)),pass,fail with '$(3)')"
@TOUCH_START_DB=$(ECO_TOUCH_CASE_DB) TOUCH_FINAL_DB=$(ECO_CASES)/$(1).odb TOUCH_LIMIT_PCT=$(2) \
  $(ECO_OPENROAD) $(ECO_PROJECT)/scripts/eco_touch.tcl > $(ECO_CASES)/$(1).$(2).touch 2>&1; \
  status=$$?; \
  grep '^eco_touch: ' $(ECO_CASES)/$(1).$(2).touch | grep -v reading; \
  if [ "$(3)" = PASS ]; then \
    test $$status -eq 0 || { echo "eco-touch-selftest: FAIL, the count refused $(1)"; exit 1; }; \
  else \
    test $$status -ne 0 && grep -q "eco_touch: FAIL .*$(3)" $(ECO_CASES)/$(1).$(2).touch \
      || { echo "eco-touch-selftest: FAIL, the count did not refuse $(1) for '$(3)'"; exit 1; }; \
  fi; \
  for pair in $(4); do \
    grep -Eq "^eco_touch: $${pair%%=*} +$${pair##*=} " $(ECO_CASES)/$(1).$(2).touch \
      || { echo "eco-touch-selftest: FAIL, $(1) must show $${pair%%=*} $${pair##*=}"; exit 1; }; \
  done
endef

# $(call eco_touch_case,CASE,MOVED) writes a case with MOVED cells moved
# by one site and one cell each resized, swapped, removed and added.
define eco_touch_case
@echo "eco-touch-selftest: writing case $(1)"
@CASE_INPUT=$(ECO_TOUCH_CASE_DB) CASE_OUTPUT=$(ECO_CASES)/$(1).odb CASE_MOVED=$(2) \
  $(ECO_OPENROAD) $(ECO_PROJECT)/tests/cases/eco_touch_case.tcl > $(ECO_CASES)/$(1).log 2>&1 \
  || { tail -5 $(ECO_CASES)/$(1).log; echo "eco-touch-selftest: FAIL, case $(1) could not be written"; exit 1; }
endef

# The count must pass an unchanged database, count each kind of change
# exactly, and refuse a share over the limit and a missing database.
eco-touch-selftest-run:
	@mkdir -p $(ECO_CASES)
	@cp $(ECO_TOUCH_CASE_DB) $(ECO_CASES)/unchanged.odb
	$(call eco_touch_expect,unchanged,4,PASS,added=0 removed=0 resized=0 swapped=0 moved=0 touched=0)
	$(call eco_touch_case,few_changes,10)
	$(call eco_touch_expect,few_changes,4,PASS,added=1 removed=1 resized=1 swapped=1 replaced=0 moved=10 touched=14)
	$(call eco_touch_expect,few_changes,0.001,above the limit,touched=14)
	$(call eco_touch_case,many_moved,4000)
	$(call eco_touch_expect,many_moved,4,above the limit,moved=4000)
	$(call eco_touch_expect,missing,4,is missing)
	@echo "eco-touch-selftest: PASS, the count refused every bad case"

endif
