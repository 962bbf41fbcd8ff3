# Ouse-LSU checks of the routed design

OWN_CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)
OWN_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OWN_CHECKS_PROJECT := $(abspath $(OWN_CHECKS_DIR)/..)
OWN_CHECKS_RESULTS := $(OWN_CHECKS_PROJECT)/build/flow/results/asap7/lsu/base
OWN_CHECKS_WORK ?= $(OWN_CHECKS_PROJECT)/build/ownchecks
OWN_CHECKS_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The checks hold the final database, with utilization taken where
# placement starts. Give OWN_CHECKS_DB to check another one.
OWN_CHECKS_DB ?= $(OWN_CHECKS_RESULTS)/6_final.odb
OWN_CHECKS_START_DB ?= $(OWN_CHECKS_RESULTS)/3_1_scan.odb

# The self-test builds its cases from the database that CI places.
OWN_CHECKS_CASE_DB ?= $(OWN_CHECKS_RESULTS)/3_2_place_gp.odb

OWN_CHECKS_STAGE = $(MAKE) --no-print-directory -f $(OWN_CHECKS_DIR)/own_checks.mk OWN_CHECKS_SHELL=1

.PHONY: own-checks own-checks-selftest

own-checks:
	$(OWN_CHECKS_STAGE) own-checks-run

own-checks-selftest:
	$(OWN_CHECKS_STAGE) own-checks-selftest-run

# Leave the including Makefile's default target alone.
.DEFAULT_GOAL := $(OWN_CHECKS_SAVED_GOAL)

# Check rules, run in a sub-make that has the flow settings
ifdef OWN_CHECKS_SHELL

include $(OWN_CHECKS_PROJECT)/flow/config.mk

OWN_CHECKS_OPENROAD = openroad -exit -no_init -threads $(OWN_CHECKS_THREADS)
OWN_CHECKS_CASES := $(OWN_CHECKS_WORK)/cases

.PHONY: own-checks-run own-checks-selftest-run

# Run every check, even after a failure, and fail at the end.
own-checks-run:
	@mkdir -p $(OWN_CHECKS_WORK)
	@failed=""; \
	for check in floorplan vt_share route_layers scan_chains; do \
	  echo "own-checks: running check_$$check on $(OWN_CHECKS_DB)"; \
	  FLOORPLAN_START_DB=$(OWN_CHECKS_START_DB) FLOORPLAN_DB=$(OWN_CHECKS_DB) CHECK_DB=$(OWN_CHECKS_DB) \
	    $(OWN_CHECKS_OPENROAD) -log $(OWN_CHECKS_WORK)/check_$$check.log $(OWN_CHECKS_DIR)/check_$$check.tcl \
	    || failed="$$failed check_$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# $(call own_case,CASE,INPUT) writes the database of tests/cases/CASE.tcl.
define own_case
@echo "own-checks-selftest: writing case $(1)"
@CASE_INPUT=$(2) CASE_OUTPUT=$(OWN_CHECKS_CASES)/$(1).odb \
  $(OWN_CHECKS_OPENROAD) $(OWN_CHECKS_PROJECT)/tests/cases/$(1).tcl > $(OWN_CHECKS_CASES)/$(1).log 2>&1 \
  || { tail -5 $(OWN_CHECKS_CASES)/$(1).log; echo "own-checks-selftest: FAIL, case $(1) could not be written"; exit 1; }
endef

# $(call own_expect,CHECK,DATABASE,RESULT[,SETTINGS]) runs a check on a
# database, with SETTINGS put in front of the flow's. RESULT PASS wants
# it to pass, and any other text wants it to fail with a FAIL line that
# contains the text.
define own_expect
@echo "own-checks-selftest: check_$(1) on $(notdir $(2)) $(4) must $(if $(filter PASS,$(3)),pass,fail with '$(3)')"
@$(4) CHECK_DB=$(2) $(OWN_CHECKS_OPENROAD) $(OWN_CHECKS_DIR)/check_$(1).tcl > $(OWN_CHECKS_CASES)/$(notdir $(2)).check_$(1) 2>&1; \
  status=$$?; \
  grep -E "check_$(1): (PASS|FAIL)" $(OWN_CHECKS_CASES)/$(notdir $(2)).check_$(1); \
  if [ "$(3)" = PASS ]; then \
    test $$status -eq 0 || { echo "own-checks-selftest: FAIL, check_$(1) refused $(notdir $(2))"; exit 1; }; \
  else \
    test $$status -ne 0 && grep -q "check_$(1): FAIL .*$(3)" $(OWN_CHECKS_CASES)/$(notdir $(2)).check_$(1) \
      || { echo "own-checks-selftest: FAIL, check_$(1) did not refuse $(notdir $(2)) for '$(3)'"; exit 1; }; \
  fi
endef

# Each check must refuse its bad cases for the right reason, and accept
# the good case that the bad ones are built from.
own-checks-selftest-run:
	@mkdir -p $(OWN_CHECKS_CASES)
	$(call own_case,vt_share_at_limit,$(OWN_CHECKS_CASE_DB))
	$(call own_expect,vt_share,$(OWN_CHECKS_CASES)/vt_share_at_limit.odb,PASS)
	$(call own_case,vt_share_over_limit,$(OWN_CHECKS_CASES)/vt_share_at_limit.odb)
	$(call own_expect,vt_share,$(OWN_CHECKS_CASES)/vt_share_over_limit.odb,above the limit)
	$(call own_expect,route_layers,$(OWN_CHECKS_CASE_DB),PASS)
	$(call own_expect,route_layers,$(OWN_CHECKS_CASE_DB),MAX_ROUTING_LAYER names M8,MAX_ROUTING_LAYER=M8)
	$(call own_case,route_layers_pin_on_m8,$(OWN_CHECKS_CASE_DB))
	$(call own_expect,route_layers,$(OWN_CHECKS_CASES)/route_layers_pin_on_m8.odb,signal pins lie outside M1 to M7)
	$(call own_expect,scan_chains,$(OWN_CHECKS_CASE_DB),no stitched chains)
	$(call own_case,scan_chains_stitched,$(OWN_CHECKS_CASE_DB))
	$(call own_expect,scan_chains,$(OWN_CHECKS_CASES)/scan_chains_stitched.odb,PASS)
	$(call own_case,scan_chains_mixed_domains,$(OWN_CHECKS_CASES)/scan_chains_stitched.odb)
	$(call own_expect,scan_chains,$(OWN_CHECKS_CASES)/scan_chains_mixed_domains.odb,does not keep to one clock domain)
	$(call own_case,scan_chains_first_stage,$(OWN_CHECKS_CASES)/scan_chains_stitched.odb)
	$(call own_expect,scan_chains,$(OWN_CHECKS_CASES)/scan_chains_first_stage.odb,synchronizer first stages are on a chain)
	$(call own_case,scan_chains_broken,$(OWN_CHECKS_CASES)/scan_chains_stitched.odb)
	$(call own_expect,scan_chains,$(OWN_CHECKS_CASES)/scan_chains_broken.odb,breaks after)
	$(call own_case,scan_chains_crossed_outputs,$(OWN_CHECKS_CASES)/scan_chains_stitched.odb)
	$(call own_expect,scan_chains,$(OWN_CHECKS_CASES)/scan_chains_crossed_outputs.odb,ends at scan_out)
	@echo "own-checks-selftest: PASS, every check refused its bad cases"

endif
