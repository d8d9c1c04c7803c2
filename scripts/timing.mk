# Flat timing of the top with its eight slices, included by the Makefile
#
# Each corner and mode runs in a session of its own. A session that fails
# does not stop the others, and the target fails at the end if any did.

FLAT_DIR = $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef
# The functional mode adds the slices' own crossings
FLAT_EXTRA_SDC_func ?= constraints/b2c_top.flat.sdc
FLAT_EXTRA_SDC_shift ?=
FLAT_CORNERS := ss tt ff
FLAT_MODES := func shift

define flat_session
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    CORNER=$(1) MODE=$(2) SDC=constraints/b2c_top.$(2).sdc EXTRA_SDC="$(FLAT_EXTRA_SDC_$(2))" \
	    LIBERTY_FILES="$(call cell_libs,$(call upper,$(1))) $(SRAM_LIBS)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" REPORT_DIR=$(FLAT_DIR) \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	    && echo "flat timing $(1) $(2): PASS" \
	    || { touch $(FLAT_DIR)/failed; echo "flat timing $(1) $(2): FAIL"; \
	         grep -E '^FAIL ' $(FLAT_DIR)/$(1)_$(2).log | cut -c1-200 | head -20 || true; }
endef

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode))$(newline)))
	test ! -e $(FLAT_DIR)/failed
