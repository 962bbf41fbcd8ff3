# Ouse-LSU build and checks

SHELL := /bin/bash
CONFIG := signoff/lsu.toml
JOBS ?= 8

.PHONY: test ci bench mutants early signoff clean

# CI entry: lock, sources, bench and mutants, the flow through global
# placement with its constraint checks and early sign-off, and the
# floorplan check. CI places for wire length only; make place is the
# timing-driven placement.
test ci: export GPL_TIMING_DRIVEN = 0
test ci: mutants flow-ci check-floorplan check-floorplan-selftest xcheck-selftest

# bench and lock on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants -j $(JOBS)

# full sign-off of the routed database
signoff:
	signoff run $(CONFIG) -j $(JOBS)

include flow/flow.mk
include model/protocol/model.mk
include scripts/xcheck/xcheck.mk
include scripts/own_checks.mk

clean:
	rm -rf build/*
