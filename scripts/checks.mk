# Checks of our own in simulation, included by the Makefile after tools/tools.mk

.PHONY: scan-sim-slice scan-sim-top four-state

# Scan shift through the placed netlists
SCAN_DIR := $(BUILD)/scan_checks
SCAN_MODELS := $(sort $(wildcard tb/models/*.v))
SCAN_CELLS := $(SCAN_DIR)/cells/cells.f

# The kit has RVT models only, so each Vt in use gets a renamed copy. The
# testbench's clock gate and SRAM models take the place of the kit's.
$(SCAN_CELLS): scripts/cell_models.py $(SCAN_MODELS)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --vt $(VT_TAGS) \
	    --replaced $(SCAN_MODELS) --out $(@D)

$(SCAN_DIR)/b2c_slice.v $(SCAN_DIR)/b2c_top.v: $(SCAN_DIR)/%.v: $(BUILD)/%/placed.odb scripts/scan_netlist.tcl
	mkdir -p $(@D)
	PLACED_DB=$< NETLIST=$@ $(PNR) scripts/scan_netlist.tcl > $(SCAN_DIR)/$*.netlist.log 2>&1

# The trace gives each chain's length and polarity from the netlist, and the
# simulation shifts a pattern through every chain and measures them. Both run
# even when the other fails, and the check passes only on both PASS lines.
# $(1) level, $(2) chains, $(3) netlists, $(4) trace options, $(5) defines, $(6) output folder
define scan_shift
	mkdir -p $(6)
	rm -f $(6)/$(1).expect $(6)/$(1).trace.log $(6)/$(1).shift.log
	trace=0; simulation=0; \
	python3 scripts/scan_chains.py --netlist $(firstword $(3)) --top $(1) --chains $(2) $(4) \
	    --models $(SCAN_CELLS) $(SCAN_MODELS) --expect $(6)/$(1).expect \
	    > $(6)/$(1).trace.log 2>&1 || trace=$$?; \
	$(call simulate_cells,scan_shift_tb,$$(cat $(SCAN_CELLS)) $(SCAN_MODELS) $(3) tb/scan_shift_tb.sv,$(5),+expect=$(6)/$(1).expect) \
	    > $(6)/$(1).shift.log 2>&1 || simulation=$$?; \
	grep -E '^(SCAN TRACE|b2c_)' $(6)/$(1).trace.log || true; \
	grep -E '^(chain|measured|SCAN SHIFT)' $(6)/$(1).shift.log || true; \
	test $$trace = 0 && test $$simulation = 0 \
	    && test "$$(tail -n 1 $(6)/$(1).trace.log)" = "SCAN TRACE PASS" \
	    && grep -q '^SCAN SHIFT PASS' $(6)/$(1).shift.log
endef

SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/b2c_slice.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/b2c_top.v
SCAN_OUT ?= $(SCAN_DIR)

scan-sim-slice: $(SCAN_SLICE_NETLIST) $(SCAN_CELLS) scripts/scan_chains.py tb/scan_shift_tb.sv
	$(call scan_shift,b2c_slice,4,$(SCAN_SLICE_NETLIST),,,$(SCAN_OUT))

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_CELLS) scripts/scan_chains.py tb/scan_shift_tb.sv
	$(call scan_shift,b2c_top,36,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),--block $(SCAN_SLICE_NETLIST):b2c_slice:4,SCAN_TOP,$(SCAN_OUT))

# Four-state reset run of the top's RTL
# The bound checks in rtl/top/*.sv are left out: they compare whole data
# words, which stay partly unknown here because the data inputs are open. The
# runs from random start states must give the four-state run's control
# signatures, which finds registers without reset whose X the RTL's if and case
# conditions hide.
FOUR_STATE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/top/*.v)) $(SCAN_MODELS)
FOUR_STATE_OUT ?= $(SCAN_DIR)
FOUR_STATE_STARTS := 1 2 3 4

four-state: tb/four_state_tb.sv
	mkdir -p $(FOUR_STATE_OUT)
	rm -f $(FOUR_STATE_OUT)/four_state.* $(FOUR_STATE_OUT)/random_start_*.log
	status=0; \
	$(call simulate,four_state_tb,$(FOUR_STATE_RTL) tb/four_state_tb.sv,,+signatures=$(FOUR_STATE_OUT)/four_state.signatures) \
	    > $(FOUR_STATE_OUT)/four_state.log 2>&1 || status=$$?; \
	grep -E ' asserted alone| released| is [xz]$$|cycles checked|^FOUR STATE' $(FOUR_STATE_OUT)/four_state.log || true; \
	grep -q '^FOUR STATE PASS' $(FOUR_STATE_OUT)/four_state.log || status=1; \
	for start in $(FOUR_STATE_STARTS); do \
	    log=$(FOUR_STATE_OUT)/random_start_$$start.log; \
	    $(call simulate_random_start,four_state_tb,$(FOUR_STATE_RTL) tb/four_state_tb.sv,b2c_top,$$start,,+reference=$(FOUR_STATE_OUT)/four_state.signatures) \
	        > $$log 2>&1 || status=1; \
	    grep -E 'differs from|^FOUR STATE' $$log | sed "s/^/random start $$start: /" || true; \
	    grep -q '^FOUR STATE PASS' $$log || status=1; \
	done; \
	test $$status = 0
