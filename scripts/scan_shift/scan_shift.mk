# Scan chain stitching and shift simulation

SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_PROJECT := $(abspath $(SCAN_DIR)/../..)

# Run the stitch in a sub-make that reads flow.mk for the platform's
# variables and the placement rules.
SCAN_STAGE = $(MAKE) --no-print-directory -f $(SCAN_PROJECT)/flow/flow.mk -f $(SCAN_DIR)/scan_shift.mk \
	FLOW_PLATFORM_SHELL=1 WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The simulation runs on the routed netlist. Give SCAN_NETLIST another
# netlist, such as the stitched one, before the layout is routed.
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_WORK ?= $(FLOW_WORK)/scan_shift
SCAN_RUN = tclsh $(SCAN_DIR)/scan_shift.tcl --chains $(SCAN_CHAINS) \
	--macros "$(wildcard $(SCAN_PROJECT)/tb/macros/*.sv)"

.PHONY: scan-stitch scan-netlist scan-shift scan-shift-selftest

scan-stitch: floorplan
	$(SCAN_STAGE) $(FLOW_RESULTS)/3_3_scan_stitch.odb

scan-netlist: scan-stitch
	$(SCAN_STAGE) $(FLOW_RESULTS)/3_3_scan_stitch.v

scan-shift:
	$(SCAN_RUN) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/lsu

# Each case breaks chains in a copy of the stitched database and names
# them. The simulation must fail on exactly those chains.
scan-shift-selftest: scan-stitch
	$(SCAN_STAGE) scan-shift-selftest-run

ifdef FLOW_PLATFORM_SHELL

$(FLOW_RESULTS)/3_3_scan_stitch.v: $(FLOW_RESULTS)/3_3_scan_stitch.odb
	NETLIST_DB=$< NETLIST_OUTPUT=$@ $(FLOW_OPENROAD) $(SCAN_DIR)/write_netlist.tcl

.PHONY: scan-shift-selftest-run

scan-shift-selftest-run: $(FLOW_RESULTS)/3_3_scan_stitch.odb
	mkdir -p $(SCAN_WORK)/selftest
	for case in $(SCAN_PROJECT)/tests/cases/scan_shift_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  echo "scan-shift-selftest: $$name"; \
	  CASE_INPUT=$(FLOW_RESULTS)/3_3_scan_stitch.odb CASE_OUTPUT=$(SCAN_WORK)/selftest/$$name.v \
	    $(FLOW_OPENROAD) $$case > $(SCAN_WORK)/selftest/$$name.log 2>&1 || { cat $(SCAN_WORK)/selftest/$$name.log; exit 1; }; \
	  grep "^scan_case:" $(SCAN_WORK)/selftest/$$name.log; \
	  broken=$$(sed -n 's/^scan_case: broke chain \([0-9]*\).*/\1/p' $(SCAN_WORK)/selftest/$$name.log | sort -n | xargs); \
	  if [ -z "$$broken" ]; then echo "scan-shift-selftest: $$name broke no chain"; exit 1; fi; \
	  $(SCAN_RUN) --netlist $(SCAN_WORK)/selftest/$$name.v --work $(SCAN_WORK)/selftest/$$name \
	    > $(SCAN_WORK)/selftest/$$name.sim 2>&1; \
	  status=$$?; \
	  cat $(SCAN_WORK)/selftest/$$name.sim; \
	  if [ $$status -eq 0 ]; then \
	    echo "scan-shift-selftest: $$name passed the simulation, which must fail on chains $$broken"; exit 1; \
	  fi; \
	  failed=$$(sed -n 's/^scan_shift: FAIL chain \([0-9]*\).*/\1/p' $(SCAN_WORK)/selftest/$$name.sim | sort -n | xargs); \
	  if [ "$$failed" != "$$broken" ]; then \
	    echo "scan-shift-selftest: $$name failed on chains '$$failed', not on chains $$broken alone"; exit 1; \
	  fi; \
	  echo "scan-shift-selftest: $$name failed on chains $$broken, as it must"; \
	done
	@echo "scan-shift-selftest: every broken chain caught"

endif
