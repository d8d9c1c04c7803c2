# Four-state reset check on mutated copies of the RTL: run from the project's
# root as
#   make -f tests/cases/four_state_bad/Makefile
# Each mutant in mutants.txt deletes one reset assignment of a control register
# from a copy of its file. The case passes only when the check fails on every
# mutant and names the control that the register drives, in the four-state run
# or in a run from a random start.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP_MAKEFILE ?= Makefile
CASE := tests/cases/four_state_bad
OUT := build/scan_checks/four_state_bad
RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/slice/*.v)) \
    $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard tb/models/*.v))

.PHONY: check
check:
	rm -rf $(OUT)
	while IFS=$$'\t' read -r mutant file line expected; do \
	    copy=$(OUT)/$$mutant/$$(basename $$file); \
	    mkdir -p $(OUT)/$$mutant; \
	    grep -vxF -- "$$line" $$file > $$copy || true; \
	    removed=$$(( $$(wc -l < $$file) - $$(wc -l < $$copy) )); \
	    test $$removed = 1 || { echo "$$mutant: $$removed lines removed from $$file, not 1"; exit 1; }; \
	    rtl="$$(echo $(RTL) | tr ' ' '\n' | grep -vxF $$file | tr '\n' ' ') $$copy"; \
	    status=0; \
	    $(MAKE) -f $(TOP_MAKEFILE) four-state FOUR_STATE_RTL="$$rtl" FOUR_STATE_OUT=$(OUT)/$$mutant \
	        > $(OUT)/$$mutant/check.log 2>&1 || status=$$?; \
	    echo "$$mutant: the four-state check exited with $$status"; \
	    test $$status != 0; \
	    grep -Eqh "$$expected" $(OUT)/$$mutant/four_state.log $(OUT)/$$mutant/random_start_*.log \
	        || { echo "missed: $$mutant: $$expected"; exit 1; }; \
	done < $(CASE)/mutants.txt
	@echo "the four-state check failed on every mutant, as listed"
