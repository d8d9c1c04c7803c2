# Scan shift check on broken copies of the placed slice's netlist: run from the
# project's root as
#   make -f tests/cases/scan_bad/Makefile
# Each copy has one scan connection moved. The case passes only when the check
# fails on every copy, with the lines listed in expected_failures.txt.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP_MAKEFILE ?= Makefile
CASE := tests/cases/scan_bad
OUT := build/scan_checks/scan_bad
NETLIST := build/scan_checks/b2c_slice.v
CELLS := build/scan_checks/cells/cells.f
FAULTS := bypass cross enable

# The slice's netlist must be there already, from make scan-sim-slice. Making
# it here would call the layout stages, which this case must never start.
.PHONY: check
check:
	test -s $(NETLIST) || { echo "$(NETLIST) is missing: run make scan-sim-slice first"; exit 1; }
	$(MAKE) -f $(TOP_MAKEFILE) $(CELLS)
	rm -rf $(OUT)
	for fault in $(FAULTS); do \
	    python3 $(CASE)/break_chain.py --netlist $(NETLIST) --models $(CELLS) tb/models/*.v \
	        --fault $$fault --out $(OUT)/$$fault/b2c_slice.v; \
	    status=0; \
	    $(MAKE) -f $(TOP_MAKEFILE) scan-sim-slice SCAN_SLICE_NETLIST=$(OUT)/$$fault/b2c_slice.v \
	        SCAN_OUT=$(OUT)/$$fault > $(OUT)/$$fault/check.log 2>&1 || status=$$?; \
	    echo "$$fault: the scan check exited with $$status"; \
	    test $$status != 0; \
	done
	while IFS=$$'\t' read -r fault log pattern; do \
	    grep -Eq "$$pattern" $(OUT)/$$fault/b2c_slice.$$log.log || { echo "missed: $$fault $$log: $$pattern"; exit 1; }; \
	done < $(CASE)/expected_failures.txt
	@echo "the scan check failed on every broken copy, as listed"
