# Tool commands, included by the Makefile

# Versions, which the stage stamps hold so that a new tool redoes its stages
SYNTH_VERSION := $(shell gatesyn --version)
PNR_VERSION := $(shell laypnr --version)

# Synthesis: gatesyn tools/synth.tcl TOP SDC OUT_DIR
SYNTH = gatesyn tools/synth.tcl

# Layout and the project's own database scripts
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Verilator testbench build
VERILATE = poppy verilate

# Four-state simulation, compiled and run at once: $(call simulate,TOP,FILES,DEFINES,PLUSARGS)
# It exits non-zero on $error, $fatal or a failed assertion.
SIM_THREADS := 4
SIM_SEED ?= 1
simulate = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED) \
    $(addprefix +define+,$(3)) --top $(1) $(2) $(4)

# A cell netlist runs at zero delay, without the cells' timing paths and checks
simulate_cells = $(call simulate,$(1),-nospecify $(2),$(3),$(4))

# MODULE and all below it run in two states from a random start drawn from
# START: $(call simulate_random_start,TOP,FILES,MODULE,START,DEFINES,PLUSARGS)
simulate_random_start = $(call simulate,$(1),--two-state=random:$(4) --two-state-module $(3) $(2),$(5),$(6))

# Equivalence of the slice's last netlist with its RTL
# The reference and the netlist copy both lose scan_out: the RTL ties it low,
# and the netlist will carry the stitched chains there. The job runs in the
# real folder with its inputs one folder below, as eqcheck asks.
EQ_SLICE_DIR = $(or $(realpath $(BUILD)),$(error no build folder))/b2c_slice/eqcheck

define equiv_slice
	rm -rf $(EQ_SLICE_DIR)
	mkdir -p $(EQ_SLICE_DIR)/in
	gatesyn ref --top b2c_slice --threads $(THREADS) \
	    $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_SLICE_DIR)/in/ref.findings \
	    -o $(EQ_SLICE_DIR)/in/ref.v $(SLICE_RTL)
	cp -r $(BUILD)/b2c_slice/stages $(EQ_SLICE_DIR)/in/stages
	BUILD_DIR=$(BUILD)/b2c_slice EQ_NETLIST=$(EQ_SLICE_DIR)/in/net.v \
	    $(PNR) tools/eqcheck_slice.tcl
	{ cat tools/eqcheck_slice.yaml; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)))]"; \
	  echo "threads: $(THREADS)"; } > $(EQ_SLICE_DIR)/job.yaml
	cd $(EQ_SLICE_DIR) && eqcheck --config job.yaml
endef

.PHONY: eqcheck-slice
eqcheck-slice: equiv-slice

# Clock tree builder
# Its limit on all skew, the tree's own and its reserve for routing. Without
# it the builder spends skew on data paths, and the port registers drift from
# the mean arrival that the port budgets count from.
CTS_TOOL_ARGS := -max_skew 30
