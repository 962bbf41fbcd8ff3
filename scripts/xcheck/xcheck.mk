# Four-state check of the control outputs

XCHECK_WORK ?= build/xcheck
# Icarus 13 cannot elaborate the variable indices into multi-dimensional
# arrays in the queue and tag control, so Yosys elaborates the RTL and
# Icarus simulates the result in four states.
XCHECK_FRONT ?= yosys
XCHECK_CASE := tests/cases/xcheck_unknown_output
PYTHON ?= python3

.PHONY: xcheck xcheck-selftest

xcheck:
	$(PYTHON) scripts/xcheck/xcheck.py --design design.json --front $(XCHECK_FRONT) --work $(XCHECK_WORK)/lsu

# Pass only when the check fails on the case for the expected output, not on a setup error.
xcheck-selftest:
	@mkdir -p $(XCHECK_WORK)
	@for front in icarus yosys; do \
		log=$(XCHECK_WORK)/selftest_$$front.log; \
		echo "xcheck-selftest: running the check on $(XCHECK_CASE) with the $$front front end, which must fail"; \
		$(PYTHON) scripts/xcheck/xcheck.py --design $(XCHECK_CASE).json --front $$front \
			--work $(XCHECK_WORK)/selftest_$$front > $$log 2>&1; \
		status=$$?; \
		cat $$log; \
		if [ $$status -eq 1 ] && grep -q 'UNKNOWN in_ready' $$log && ! grep -q 'UNKNOWN out_valid' $$log; then \
			echo "xcheck-selftest: $$front front end caught in_ready"; \
		else \
			echo "xcheck-selftest: FAIL, the check exited with $$status without flagging exactly in_ready"; \
			exit 1; \
		fi; \
	done
	@echo "xcheck-selftest: PASS"
