# Idle against full-load power of the converter and of the slice alone,
# included by the Makefile after its testbench section, whose RTL list it
# reuses

POWER_DIR ?= $(BUILD)/power
POWER_BENCH := $(POWER_DIR)/bench/bench
POWER_SCOPE := b2c_tb/dut

# Windows, as start and length in ns
# The workload window lies in the release of symbol 1, while the transform
# runs and the CPRI stream of symbol 0 goes out. The idle window follows the
# first zero samples of the all-downlink slot, before the run's core reset.
WORKLOAD_WINDOW := 86000 2000
IDLE_WINDOW := 16500 2000

# Layout read, by default the hand-off views of both levels
POWER_TOP_NETLIST ?= $(TOP_VIEWS_DIR)/b2c_top.v
POWER_TOP_SPEF ?= $(TOP_VIEWS_DIR)/b2c_top.spef
POWER_TOP_SDC ?= constraints/b2c_top.func.sdc
POWER_TOP_REGISTERS ?= $(BUILD)/b2c_top/registers.tsv
POWER_SLICE_NETLIST ?= $(SLICE_VIEWS_DIR)/b2c_slice.v
POWER_SLICE_SPEF ?= $(SLICE_VIEWS_DIR)/b2c_slice.spef
POWER_SLICE_SDC ?= constraints/b2c_slice.func.sdc
POWER_SLICE_REGISTERS ?= $(BUILD)/b2c_slice/registers.tsv
POWER_SLICES := $(foreach number,0 1 2 3 4 5 6 7,u_slice$(number))

$(POWER_BENCH): tb/files.f $(TEST_RTL) $(shell cat tb/files.f 2>/dev/null) scripts/power_window.sv
	rm -rf $(POWER_DIR)/bench
	$(VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --trace-saif --trace-underscore \
	    --top-module b2c_tb -f tb/files.f $(TEST_RTL) scripts/power_window.sv -Mdir $(POWER_DIR)/bench -o bench

# $(1) run, $(2) window
# The converter's activity covers the top's own registers and each slice's,
# and the slice's alone those of u_slice0.
define power_run
$(POWER_DIR)/$(1).saif: $(POWER_BENCH)
	rm -f $$@
	$(POWER_BENCH) +test=$(1) +period_ns=0.94118 +power_start_ns=$(word 1,$(2)) +power_window_ns=$(word 2,$(2)) \
	    +power_file=$$@ > $(POWER_DIR)/$(1).log 2>&1
	grep -q '^POWER WINDOW' $(POWER_DIR)/$(1).log
	test -s $$@

$(POWER_DIR)/$(1).activity.tcl: $(POWER_DIR)/$(1).saif $(POWER_TOP_REGISTERS) $(POWER_SLICE_REGISTERS) scripts/power_activity.py
	python3 scripts/power_activity.py --saif $$< --scope $(POWER_SCOPE) \
	    --start-ns $(word 1,$(2)) --window-ns $(word 2,$(2)) --registers $(POWER_TOP_REGISTERS) \
	    $(foreach slice,$(POWER_SLICES),--registers $(slice)=$(POWER_SLICE_REGISTERS)) \
	    --window-saif $(POWER_DIR)/$(1).window.saif --tcl $$@

$(POWER_DIR)/$(1).slice.activity.tcl: $(POWER_DIR)/$(1).saif $(POWER_SLICE_REGISTERS) scripts/power_activity.py
	python3 scripts/power_activity.py --saif $$< --scope $(POWER_SCOPE)/u_slice0 \
	    --start-ns $(word 1,$(2)) --window-ns $(word 2,$(2)) --registers $(POWER_SLICE_REGISTERS) \
	    --window-saif $(POWER_DIR)/$(1).slice.window.saif --tcl $$@
endef

$(eval $(call power_run,workload,$(WORKLOAD_WINDOW)))
$(eval $(call power_run,idle,$(IDLE_WINDOW)))

# One session a run: $(call power_session,LEVEL,RUN,ACTIVITY,RESULT)
# The two runs of a level go side by side, since the timer's activity
# propagation takes about 25 minutes a run at the converter.
POWER_LIBRARIES = LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" LIBERTY_FILES="$(call cell_libs,TT) $(SRAM_LIBS)"
POWER_b2c_top = DESIGN=b2c_top NETLISTS="$(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST)" SPEF=$(POWER_TOP_SPEF) \
    SLICE_SPEF=$(POWER_SLICE_SPEF) SLICES="$(POWER_SLICES)" SDC=$(POWER_TOP_SDC) SCOPE=$(POWER_SCOPE)
POWER_b2c_slice = DESIGN=b2c_slice NETLISTS=$(POWER_SLICE_NETLIST) SPEF=$(POWER_SLICE_SPEF) \
    SDC=$(POWER_SLICE_SDC) SCOPE=$(POWER_SCOPE)/u_slice0
power_session = $(POWER_LIBRARIES) $(POWER_$(1)) RUN=$(2) ACTIVITY=$(3) RESULT=$(4) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/idle_power.tcl

POWER_TOP_LAYOUT = $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_SLICE_NETLIST) $(POWER_SLICE_SPEF)
POWER_SLICE_LAYOUT = $(POWER_SLICE_NETLIST) $(POWER_SLICE_SPEF)

# $(1) result name, $(2) level, $(3) run, $(4) activity, $(5) layout
define power_result
$(POWER_DIR)/$(1).json: $(4) $(5) scripts/idle_power.tcl
	rm -f $$@
	$$(call power_session,$(2),$(3),$(4),$$@.new) > $(POWER_DIR)/$(1).log 2>&1 || { tail -3 $(POWER_DIR)/$(1).log; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call power_result,converter_full,b2c_top,full,$(POWER_DIR)/workload.activity.tcl,$(POWER_TOP_LAYOUT)))
$(eval $(call power_result,converter_idle,b2c_top,idle,$(POWER_DIR)/idle.activity.tcl,$(POWER_TOP_LAYOUT)))
$(eval $(call power_result,slice_full,b2c_slice,full,$(POWER_DIR)/workload.slice.activity.tcl,$(POWER_SLICE_LAYOUT)))
$(eval $(call power_result,slice_idle,b2c_slice,idle,$(POWER_DIR)/idle.slice.activity.tcl,$(POWER_SLICE_LAYOUT)))

# The converter's check, top and eight slices, and the slice's own figure
.PHONY: idle-power idle-power-bad idle-power-slice power-results
power-results: $(POWER_DIR)/converter_full.json $(POWER_DIR)/converter_idle.json
idle-power:
	$(MAKE) -j 2 power-results
	grep -h '^INFO' $(POWER_DIR)/converter_full.log $(POWER_DIR)/converter_idle.log
	python3 scripts/idle_power.py --check idle_power --full $(POWER_DIR)/converter_full.json \
	    --idle $(POWER_DIR)/converter_idle.json 2>&1 | tee $(POWER_DIR)/idle_power.log

idle-power-slice:
	$(MAKE) -j 2 $(POWER_DIR)/slice_full.json $(POWER_DIR)/slice_idle.json
	python3 scripts/idle_power.py --check idle_power_slice --full $(POWER_DIR)/slice_full.json \
	    --idle $(POWER_DIR)/slice_idle.json 2>&1 | tee $(POWER_DIR)/idle_power_slice.log

# The converter's check with the two runs swapped, which must fail
idle-power-bad:
	$(MAKE) -j 2 power-results
	status=0; python3 scripts/idle_power.py --check idle_power --full $(POWER_DIR)/converter_idle.json \
	    --idle $(POWER_DIR)/converter_full.json > $(POWER_DIR)/idle_power_bad.log 2>&1 || status=$$?; \
	    cat $(POWER_DIR)/idle_power_bad.log; \
	    test $$status -eq 1 && grep -Eq '^FAIL idle_power: converter idle .* [0-9.]+% against at most 15%' $(POWER_DIR)/idle_power_bad.log
	@echo "the idle power check failed on the swapped runs"
