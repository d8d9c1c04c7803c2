# Idle against full-load power of the slice, included by the Makefile after
# its testbench section, whose RTL list it reuses

POWER_DIR ?= $(BUILD)/power
POWER_BENCH := $(POWER_DIR)/bench/bench
POWER_SCOPE := b2c_tb/dut/u_slice0

# Windows, as start and length in ns
# The workload window lies in the release of symbol 1, while the transform
# runs and the CPRI stream of symbol 0 goes out. The idle window follows the
# first zero samples of the all-downlink slot, before the run's core reset.
WORKLOAD_WINDOW := 86000 2000
IDLE_WINDOW := 16500 2000

# Layout read, by default the slice's hand-off views
POWER_NETLIST ?= $(SLICE_VIEWS_DIR)/b2c_slice.v
POWER_SPEF ?= $(SLICE_VIEWS_DIR)/b2c_slice.spef
POWER_SDC ?= constraints/b2c_slice.func.sdc
POWER_REGISTERS ?= $(BUILD)/b2c_slice/registers.tsv

$(POWER_BENCH): tb/files.f $(TEST_RTL) $(shell cat tb/files.f 2>/dev/null) scripts/power_window.sv
	rm -rf $(POWER_DIR)/bench
	$(VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --trace-saif --trace-underscore \
	    --top-module b2c_tb -f tb/files.f $(TEST_RTL) scripts/power_window.sv -Mdir $(POWER_DIR)/bench -o bench

# $(1) run, $(2) window
define power_run
$(POWER_DIR)/$(1).saif: $(POWER_BENCH)
	rm -f $$@
	$(POWER_BENCH) +test=$(1) +period_ns=0.94118 +power_start_ns=$(word 1,$(2)) +power_window_ns=$(word 2,$(2)) \
	    +power_file=$$@ > $(POWER_DIR)/$(1).log 2>&1
	grep -q '^POWER WINDOW' $(POWER_DIR)/$(1).log
	test -s $$@

$(POWER_DIR)/$(1).activity.tcl: $(POWER_DIR)/$(1).saif $(POWER_REGISTERS) scripts/power_activity.py
	python3 scripts/power_activity.py --saif $$< --scope $(POWER_SCOPE) \
	    --start-ns $(word 1,$(2)) --window-ns $(word 2,$(2)) --registers $(POWER_REGISTERS) \
	    --window-saif $(POWER_DIR)/$(1).window.saif --tcl $$@
endef

$(eval $(call power_run,workload,$(WORKLOAD_WINDOW)))
$(eval $(call power_run,idle,$(IDLE_WINDOW)))

.PHONY: idle-power idle-power-bad
idle-power: $(POWER_DIR)/workload.activity.tcl $(POWER_DIR)/idle.activity.tcl $(POWER_NETLIST) $(POWER_SPEF)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" LIBERTY_FILES="$(call cell_libs,TT) $(SRAM_LIBS)" NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SDC=$(POWER_SDC) \
	    FULL_ACTIVITY=$(POWER_DIR)/workload.activity.tcl IDLE_ACTIVITY=$(POWER_DIR)/idle.activity.tcl \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/idle_power.tcl 2>&1 | tee $(POWER_DIR)/idle_power.log

# The same check with the two runs swapped, which must fail
idle-power-bad: $(POWER_DIR)/workload.activity.tcl $(POWER_DIR)/idle.activity.tcl $(POWER_NETLIST) $(POWER_SPEF)
	status=0; LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" LIBERTY_FILES="$(call cell_libs,TT) $(SRAM_LIBS)" \
	    NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SDC=$(POWER_SDC) \
	    FULL_ACTIVITY=$(POWER_DIR)/idle.activity.tcl IDLE_ACTIVITY=$(POWER_DIR)/workload.activity.tcl \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/idle_power.tcl > $(POWER_DIR)/idle_power_bad.log 2>&1 \
	    || status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(POWER_DIR)/idle_power_bad.log; \
	    test $$status -eq 1 && grep -Eq '^FAIL idle_power: idle .* [0-9.]+% against at most 15%' $(POWER_DIR)/idle_power_bad.log
	@echo "the idle power check failed on the swapped runs"
