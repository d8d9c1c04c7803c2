# Flat timing on broken inputs: run from the project's root as
#   make -f tests/cases/flat_timing_bad/Makefile
# It passes only when every session fails on its inputs and names each bad one.

SHELL := /bin/bash
THREADS ?= 4
include tools/tools.mk
.DEFAULT_GOAL := check

CASE := tests/cases/flat_timing_bad
OUT ?= build/flat_timing_bad
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT := TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    CELL_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    LIBERTY_FILES=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
NETLISTS := TOP_NETLIST=$(CASE)/netlist.v SLICE_NETLIST=$(CASE)/netlist.v

# Session, expected exit status and the names that its input line must give
define session
	$(2) $(KIT) $(NETLISTS) REPORT_DIR=$(OUT)/$(1) $(PNR) scripts/flat_timing.tcl > $(OUT)/$(1).log 2>&1; \
	    echo $$? > $(OUT)/$(1).status
	grep -E '^(PASS|FAIL|SKIP) |^flat timing' $(OUT)/$(1).log
	test "$$(cat $(OUT)/$(1).status)" = 1
	for name in $(3); do \
	    grep '^FAIL input:' $(OUT)/$(1).log | grep -qF "$$name" || { echo "missed: $$name"; exit 1; }; \
	done
	! grep -q '^PASS ' $(OUT)/$(1).log
endef

.PHONY: check
check:
	rm -rf $(OUT)
	mkdir -p $(OUT)
	: > $(OUT)/empty.spef
	$(call session,spef,CORNER=ss MODE=func TOP_SPEF=$(OUT)/empty.spef SLICE_SPEF=$(OUT)/missing.spef,$(OUT)/empty.spef $(OUT)/missing.spef)
	$(call session,sdc,CORNER=ff MODE=shift TOP_SPEF=$(CASE)/netlist.v SLICE_SPEF=$(CASE)/netlist.v SDC=$(OUT)/missing.sdc,$(OUT)/missing.sdc)
	$(call session,mode,CORNER=ss MODE=scan TOP_SPEF=$(CASE)/netlist.v SLICE_SPEF=$(CASE)/netlist.v,MODE)
	@echo "flat timing failed on every broken input"
