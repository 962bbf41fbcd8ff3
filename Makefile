# Ouse-LSU build and checks

SHELL := /bin/bash
CONFIG := signoff/lsu.toml
JOBS ?= 8

.PHONY: test ci bench mutants early signoff clean

# CI entry: sources, bench, flow through global placement, early sign-off, floorplan check
test ci: bench flow-ci check-floorplan

# bench and lock on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants -j $(JOBS)

# full sign-off of the routed database
signoff:
	signoff run $(CONFIG) -j $(JOBS)

-include flow/flow.mk
include model/protocol/model.mk
include scripts/xcheck/xcheck.mk

clean:
	rm -rf build/*
