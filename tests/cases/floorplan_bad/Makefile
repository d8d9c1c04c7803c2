# Floorplan check on a deliberately broken slice: run from the project's root as
#   make -f tests/cases/floorplan_bad/Makefile
# It passes only when the check fails, and on every fault listed in
# expected_failures.txt.

SHELL := /bin/bash
OPENROAD ?= openroad
CASE := tests/cases/floorplan_bad
OUT := build/floorplan_bad
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: check
check:
	mkdir -p $(OUT)
	LEVEL=b2c_slice DEF=$(CASE)/bad.def SETTINGS=$(CASE)/settings.tcl MAX_ROUTING_LAYER=M8 \
	    TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef CELL_LEFS=$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	    MACRO_LEFS=$(CASE)/block.lef \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(OUT)/check.log 2>&1; \
	    echo $$? > $(OUT)/status
	grep -E '^(PASS|FAIL) |^floorplan check' $(OUT)/check.log
	test "$$(cat $(OUT)/status)" = 1
	while read -r name; do \
	    grep -q "^FAIL $$name:" $(OUT)/check.log || { echo "missed: $$name"; exit 1; }; \
	done < $(CASE)/expected_failures.txt
	@echo "the floorplan check failed on every planted fault"
