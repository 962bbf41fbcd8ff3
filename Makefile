# Ouse-LSU build and checks

SHELL := /bin/bash
CONFIG := signoff/lsu.toml
JOBS ?= 8

.PHONY: test ci bench mutants early signoff clean

# CI entry: lock, sources, bench, coverage and mutants, the flow through
# scan stitching with its constraint, chain and early sign-off checks,
# and the floorplan check. CI places for wire length only; make place is
# the timing- and routability-driven placement.
test ci: export GPL_TIMING_DRIVEN = 0
test ci: export GPL_ROUTABILITY_DRIVEN = 0
test ci: mutants flow-ci check-floorplan check-floorplan-selftest xcheck-selftest eco-sdc-check eco-touch-selftest

# bench and lock on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-mutants -j $(JOBS)

# Build the GDS, run the project's own checks and their self-tests and
# the four-state check, then the full sign-off of the 820 MHz database.
# The ECO round then takes that database and the run's parasitics to
# 850 MHz, and the 850 MHz database
# gets its own sign-off. Every step runs that can, and the target fails
# at the end if any of them failed. SIGNOFF_FLAGS passes flags such as
# --record to both sign-off runs.
CONFIG_850 := signoff/lsu_850.toml
SIGNOFF_FLAGS ?=
signoff: gds
	failed=""; \
	for target in own-checks own-checks-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if $(MAKE) eco-round && $(MAKE) eco-gds; then \
	  signoff run $(CONFIG_850) -j $(JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-850"; \
	else \
	  failed="$$failed eco"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include scripts/scan_shift/scan_shift.mk
include model/protocol/model.mk
include scripts/xcheck/xcheck.mk
include scripts/own_checks.mk

clean:
	rm -rf build/*
