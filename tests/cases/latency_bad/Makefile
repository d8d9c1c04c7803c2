# Fixed-latency checks on port models with faults: run from the project's root as
#   make -f tests/cases/latency_bad/Makefile
# Each row of faults.txt names a fault, the plusargs that make it and the
# assertion that must fail. The case passes only when the fault-free run
# passes and every fault fails its assertion.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP_MAKEFILE ?= Makefile
CASE := tests/cases/latency_bad
OUT := build/latency_checks/latency_bad

.PHONY: check
check:
	rm -rf $(OUT)
	mkdir -p $(OUT)
	$(MAKE) -f $(TOP_MAKEFILE) latency-checks > $(OUT)/clean.log 2>&1 \
	    || { echo "the fault-free run failed, see $(OUT)/clean.log"; exit 1; }
	grep -q '^LATENCY CHECKS PASS' $(OUT)/clean.log
	while IFS=$$'\t' read -r fault plusargs expected; do \
	    status=0; \
	    $(MAKE) -f $(TOP_MAKEFILE) latency-checks LATENCY_ARGS="$$plusargs" > $(OUT)/$$fault.log 2>&1 || status=$$?; \
	    echo "$$fault ($$plusargs): the run exited with $$status"; \
	    test $$status != 0; \
	    grep -Eq "Assertion failed in [^ ]*$$expected" $(OUT)/$$fault.log \
	        || { echo "missed: $$fault: $$expected"; exit 1; }; \
	done < $(CASE)/faults.txt
	@echo "the latency checks failed on every fault, as listed"
