# Converter build: synthesis, layout through placement, and the checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
SIGNOFF ?= signoff
OPENROAD ?= openroad

# Layout and synthesis run at a fixed thread count so that results repeat
THREADS := 6
export THREADS

comma := ,
empty :=
space := $(empty) $(empty)
define newline


endef

include tools/tools.mk
-include flow/route.mk
include flow/views.mk
include scripts/checks.mk
include scripts/timing.mk
.DEFAULT_GOAL := place-top

# Kit
# The first Vt named gives the flops and, later, the clock buffers.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := L R

cell_libs = $(foreach vt,$(VT_TAGS), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS := $(call cell_libs,SS)
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib
SRAM_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x256.lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TAP_CELL := TAPCELL_ASAP7_75t_$(firstword $(VT_TAGS))
PORT_BUFFER := BUFx4_ASAP7_75t_$(firstword $(VT_TAGS))
LOCKUP_CELL := DLLx1_ASAP7_75t_$(firstword $(VT_TAGS))

# Cells left out
# DFFHQx4 has no scan twin, scan flops come only from the scan swap, and
# flops of the second Vt are barred so that every flop has the first one.
BASE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFL* DHL* DLL* \
    $(foreach vt,$(wordlist 2,9,$(VT_TAGS)),DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt))
SYNTH_DONT_USE := $(BASE_DONT_USE) SDF*
DONT_USE_CELLS := $(BASE_DONT_USE)

SYNTH_CELL_LIBS := $(SLOW_CELL_LIBS)
SYNTH_MACRO_LIBS := $(SRAM_LIBS)
SDC_HELPER_DIR := /opt/signoff
export SYNTH_CELL_LIBS SYNTH_DONT_USE SDC_HELPER_DIR
export PLATFORM_DIR TECH_LEF CELL_LEFS TAP_CELL PORT_BUFFER LOCKUP_CELL DONT_USE_CELLS

# Levels
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v))
SLICE_SDC := constraints/b2c_slice.func.sdc
TOP_SDC := constraints/b2c_top.func.sdc

SLICE_DIR := $(BUILD)/b2c_slice
TOP_DIR := $(BUILD)/b2c_top

# Content stamps
# A stamp holds the hash of its inputs' content and of the settings words. It
# is rewritten only when that hash changes, so a stage redoes its work when
# what it reads changes, whatever the files' dates say.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/platform.tcl
FLOOR_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) \
    $(addprefix flow/$(1)/,settings.tcl floorplan.tcl macros.tcl pins.tcl) $(wildcard flow/$(1)/pins_released.txt)
GRID_SCRIPTS = flow/grid.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/grid.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl

# Layout stages of one level: $(1) level, $(2) folder, $(3) SDC, $(4) libraries,
# $(5) macro LEFs, $(6) routing layers, $(7) picture scale in um a pixel
define level_stages
$(2)/floorplan.stamp: FORCE $(2)/synth.v
	$$(call stamp,$$@,$(2)/synth.v $(3) $(call FLOOR_SCRIPTS,$(1)),$(4) $(5) $(6) $$(DONT_USE_CELLS) $$(THREADS) $$(PNR_VERSION))
$(2)/floorplan.odb: $(2)/floorplan.stamp
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(2) NETLIST=$(2)/synth.v SDC=$(3) LIBERTY_FILES="$(4)" MACRO_LEFS="$(5)" $(6) \
	    $$(PNR) flow/floorplan.tcl 2>&1 | tee $(2)/floorplan.log

$(2)/grid.stamp: FORCE $(2)/floorplan.odb
	$$(call stamp,$$@,$(2)/floorplan.odb $(call GRID_SCRIPTS,$(1)),$(4) $(6) $$(THREADS) $$(PNR_VERSION))
$(2)/grid.odb: $(2)/grid.stamp
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(2) LIBERTY_FILES="$(4)" $(6) \
	    $$(PNR) flow/grid.tcl 2>&1 | tee $(2)/grid.log

$(2)/place.stamp: FORCE $(2)/grid.odb
	$$(call stamp,$$@,$(2)/grid.odb $(3) $(call PLACE_SCRIPTS,$(1)),$(4) $(6) $$(LOCKUP_CELL) $$(THREADS) $$(PNR_VERSION))
$(2)/placed.odb: $(2)/place.stamp
	rm -f $$@ $(2)/placed.def
	LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) LIBERTY_FILES="$(4)" $(6) \
	    $$(PNR) flow/place.tcl 2>&1 | tee $(2)/place.log
	test -s $(2)/placed.def

$(2)/picture.stamp: FORCE $(2)/placed.odb
	$$(call stamp,$$@,$(2)/placed.def flow/picture.tcl,$(5))
$(2)/placed.png: $(2)/picture.stamp
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(2) MACRO_LEFS="$(5)" PICTURE_RESOLUTION=$(7) QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -no_init -exit flow/picture.tcl 2>&1 | tee $(2)/picture.log
endef

SLICE_LAYERS := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLOCK_LAYER=M4
TOP_LAYERS := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLOCK_LAYER=M6

# Slice
$(SLICE_DIR)/synth.stamp: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_CELL_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))
$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.stamp
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_RTL="$(SLICE_RTL)" \
	    $(SYNTH) b2c_slice $(SLICE_SDC) $(SLICE_DIR) 2>&1 | tee $(SLICE_DIR)/synth.log

$(eval $(call level_stages,b2c_slice,$(SLICE_DIR),$(SLICE_SDC),$(SLOW_CELL_LIBS) $(SRAM_LIBS),$(SRAM_LEFS),$(SLICE_LAYERS),0.05))

# Top
# The top reads the slice as a hardened block: the abstract and the timing
# models of the routed slice (flow/views.mk), whose clock latency the top's
# tree balances against.
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/b2c_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS_DIR)/b2c_slice_$(corner).lib)
TOP_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_VIEWS_DIR)/b2c_slice_ss.lib
TOP_MACRO_LEFS := $(SRAM_LEFS) $(SLICE_VIEWS_DIR)/b2c_slice.lef

$(TOP_DIR)/synth.stamp: FORCE $(SLICE_VIEWS)
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_VIEWS),$(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_RTL="$(TOP_RTL)" \
	    $(SYNTH) b2c_top $(TOP_SDC) $(TOP_DIR) 2>&1 | tee $(TOP_DIR)/synth.log

$(eval $(call level_stages,b2c_top,$(TOP_DIR),$(TOP_SDC),$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_LAYERS),0.25))

# Clock tree, routing and GDS of both levels
SLICE_SHIFT_SDC := constraints/b2c_slice.shift.sdc
TOP_SHIFT_SDC := constraints/b2c_top.shift.sdc
$(eval $(call route_stages,b2c_slice,$(SLICE_DIR),$(SLICE_SDC),$(SLICE_SHIFT_SDC),$(SRAM_LIBS),$(SRAM_LIBS),$(SRAM_LEFS),,SLICE_LAYERS))
$(eval $(call route_stages,b2c_top,$(TOP_DIR),$(TOP_SDC),$(TOP_SHIFT_SDC),$(SRAM_LIBS) $(SLICE_VIEWS_DIR)/b2c_slice_ss.lib,$(SRAM_LIBS) $(SLICE_VIEWS_DIR)/b2c_slice_ff.lib,$(TOP_MACRO_LEFS),$(SLICE_DIR)/final.gds,TOP_LAYERS))

# Targets
.PHONY: synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top
.PHONY: equiv-slice early check-floorplan check-floorplan-top test long-test repair-test latency-checks slice-test ci signoff release commit-views picture clean FORCE

synth-slice: $(SLICE_DIR)/synth.v
floorplan-slice: $(SLICE_DIR)/grid.odb
place-slice: $(SLICE_DIR)/placed.odb
abstract-slice: $(SLICE_VIEWS)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/grid.odb
place-top: $(TOP_DIR)/placed.odb
picture: $(SLICE_DIR)/placed.png $(TOP_DIR)/placed.png

# The README's pictures of the routed levels are committed
doc/layout_top.png: $(TOP_DIR)/final.odb flow/picture.tcl
	LEVEL=b2c_top BUILD_DIR=$(TOP_DIR) PICTURE_DEF=$(TOP_DIR)/final.def MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    PICTURE_RESOLUTION=1.0 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

# The core_clk trunk from its south pin to the eight slice pins and the
# copies of the root mux
doc/clock_trunk_top.png: $(TOP_DIR)/final.odb flow/picture.tcl
	LEVEL=b2c_top BUILD_DIR=$(TOP_DIR) PICTURE_DEF=$(TOP_DIR)/final.def MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    PICTURE_NETS="core_clk trunk_core_clk* trunk_pad_core_clk* trunk_regpad_core_clk*" PICTURE_RESOLUTION=0.8 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl

doc/layout_slice.png: $(SLICE_DIR)/final.odb flow/picture.tcl
	LEVEL=b2c_slice BUILD_DIR=$(SLICE_DIR) PICTURE_DEF=$(SLICE_DIR)/final.def MACRO_LEFS="$(SRAM_LEFS)" \
	    PICTURE_RESOLUTION=0.25 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

# Equivalence of the placed slice with its RTL
equiv-slice: $(SLICE_DIR)/placed.odb
	$(equiv_slice)

early: $(SLICE_DIR)/placed.odb $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/b2c_slice.toml --early $(SLICE_DIR)/placed.def --out $(BUILD)/signoff/b2c_slice.early
	$(SIGNOFF) run signoff/b2c_top.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff/b2c_top.early

check-floorplan: $(SLICE_DIR)/placed.odb
	LEVEL=b2c_slice DEF=$(SLICE_DIR)/placed.def MACRO_LEFS="$(SRAM_LEFS)" $(SLICE_LAYERS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_DIR)/placed.odb
	LEVEL=b2c_top DEF=$(TOP_DIR)/placed.def MACRO_LEFS="$(TOP_MACRO_LEFS)" $(TOP_LAYERS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Testbench
# The runs are the sign-off's plusargs entries and its second bench's, plus
# the long runs that do not fit its time budget (the weight swap across a
# slot boundary takes about 1 ms of simulated time). The fixed-latency checks
# are bound in from their own files, which only simulation reads.
TEST_DIR := $(BUILD)/test
TEST_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.v)) \
    $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard tb/models/*.v))
TEST_RUNS := workload idle skew_ppm resets reset_min+seed=1 ring bank_swap
LONG_RUNS := weights_slot delays

# Slot alignment, strobe timing, and lane and core resets at the top's ports,
# one to two slots each
REPAIR_RUNS := misalign late_first_strobe late_strobe+late=1 late_strobe+late=4 late_strobe+late=20 \
    lane_reset_fifo core_reset_underflow

$(TEST_DIR)/bench: tb/files.f $(TEST_RTL) $(shell cat tb/files.f 2>/dev/null)
	rm -rf $(TEST_DIR)
	$(VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module b2c_tb \
	    -f tb/files.f $(TEST_RTL) -Mdir $(TEST_DIR) -o bench

define bench_run
	$(TEST_DIR)/bench +test=$(subst +, +,$(1)) +period_ns=0.94118 > $(TEST_DIR)/$(subst +,_,$(subst =,_,$(1))).log 2>&1 || true
	grep -v '^- ' $(TEST_DIR)/$(subst +,_,$(subst =,_,$(1))).log | grep BENCH | tail -1 | grep -q '^BENCH PASS' \
	    && echo "$(1): BENCH PASS" || { echo "$(1): BENCH FAIL"; touch $(TEST_DIR)/failed; }
endef

test: $(TEST_DIR)/bench
	rm -f $(TEST_DIR)/failed
	$(foreach run,$(TEST_RUNS),$(call bench_run,$(run))$(newline))
	test ! -e $(TEST_DIR)/failed

long-test: $(TEST_DIR)/bench
	rm -f $(TEST_DIR)/failed
	$(foreach run,$(LONG_RUNS),$(call bench_run,$(run))$(newline))
	test ! -e $(TEST_DIR)/failed

# These runs go side by side, one core each, since each takes one to three
# minutes
repair_log = $(TEST_DIR)/$$(echo $$run | tr '+=' '__').log
repair-test: $(TEST_DIR)/bench
	rm -f $(TEST_DIR)/failed
	for run in $(REPAIR_RUNS); do \
	    $(TEST_DIR)/bench +test=$${run//+/ +} +period_ns=0.94118 > $(repair_log) 2>&1 & \
	done; wait
	for run in $(REPAIR_RUNS); do \
	    grep -v '^- ' $(repair_log) | grep BENCH | tail -1 | grep -q '^BENCH PASS' \
	        && echo "$$run: BENCH PASS" || { echo "$$run: BENCH FAIL"; touch $(TEST_DIR)/failed; }; \
	done
	test ! -e $(TEST_DIR)/failed

# The fixed-latency checks alone, against port models that take faults from
# plusargs (tb/latency_checks_tb.sv); tests/cases/latency_bad runs the faults
LATENCY_DIR := $(BUILD)/latency_checks
LATENCY_CHECKS := rtl/top/b2c_broadcast_checks.sv rtl/top/b2c_symbol_port_checks.sv
LATENCY_ARGS ?=

$(LATENCY_DIR)/bench/bench: tb/latency_checks_tb.sv $(LATENCY_CHECKS)
	rm -rf $(LATENCY_DIR)/bench
	$(VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module latency_checks_tb \
	    $(LATENCY_CHECKS) tb/latency_checks_tb.sv -Mdir $(LATENCY_DIR)/bench -o bench

latency-checks: $(LATENCY_DIR)/bench/bench
	$(LATENCY_DIR)/bench/bench $(LATENCY_ARGS)

# Differential slice bench (tb/b2c_slice_tb.sv)
# Each run compares a device slice with a reference slice of one multiplier
# that takes a vector every 8 core cycles. The device's multipliers are a
# parameter of the bench, so each count has a build of its own.
SLICE_TEST_DIR := $(BUILD)/slice_test
SLICE_TEST_RTL := $(SLICE_RTL) $(sort $(wildcard tb/models/*.v))
SLICE_TEST_RUNS := same:1 pace4:2 pace5:2 pace8:2 lane_reset_stopped_clock:1 zero_prb_after_truncated:1 zero_prb_sweep:1

$(SLICE_TEST_DIR)/multipliers_%/bench: tb/slice_files.f $(SLICE_TEST_RTL) $(shell cat tb/slice_files.f 2>/dev/null)
	rm -rf $(@D)
	$(VERILATE) --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module b2c_slice_tb \
	    -GDEVICE_MULTIPLIERS=$* -f tb/slice_files.f $(SLICE_TEST_RTL) -Mdir $(@D) -o bench

# $(1) run, $(2) the device's multipliers
# A run that fails stays open while signoff/pending lists it as
# slice_test:RUN, and a listed run that passes fails, so that its row goes.
define slice_run
	$(SLICE_TEST_DIR)/multipliers_$(2)/bench +test=$(1) > $(SLICE_TEST_DIR)/$(1).log 2>&1 || true
	if grep -v '^- ' $(SLICE_TEST_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    if grep -q '^slice_test:$(1)[[:space:]]' signoff/pending; then \
	        echo "$(1): BENCH PASS but still listed in signoff/pending"; touch $(SLICE_TEST_DIR)/failed; \
	    else \
	        echo "$(1): BENCH PASS"; \
	    fi; \
	elif grep -q '^slice_test:$(1)[[:space:]]' signoff/pending; then \
	    echo "$(1): BENCH FAIL, OPEN: $$(grep '^slice_test:$(1)[[:space:]]' signoff/pending)"; \
	else \
	    echo "$(1): BENCH FAIL"; touch $(SLICE_TEST_DIR)/failed; \
	fi
endef

slice-test: $(foreach run,$(SLICE_TEST_RUNS),$(SLICE_TEST_DIR)/multipliers_$(lastword $(subst :, ,$(run)))/bench)
	rm -f $(SLICE_TEST_DIR)/failed
	$(foreach run,$(SLICE_TEST_RUNS),$(call slice_run,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))))$(newline))
	test ! -e $(SLICE_TEST_DIR)/failed

include scripts/power.mk

# Continuous integration, in this order
# A check of our own that fails stays open while signoff/pending lists it under
# its own key, as sign-off treats its pending rows, and a listed check that
# passes fails, so that its row is removed.
define own_check
	@if $(MAKE) $(1); then \
	    if grep -q '^$(2)[[:space:]]' signoff/pending; then \
	        echo "$(2) passes but is still listed in signoff/pending"; exit 1; \
	    fi; \
	elif grep -q '^$(2)[[:space:]]' signoff/pending; then \
	    echo "$(2) OPEN: $$(grep '^$(2)[[:space:]]' signoff/pending)"; \
	else \
	    exit 1; \
	fi
endef

ci:
	python3 -m pytest -q model
	$(SIGNOFF) run signoff/b2c_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/b2c_slice.ci
	$(SIGNOFF) run signoff/b2c_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/b2c_top.ci
	$(MAKE) -f tests/cases/latency_bad/Makefile
	$(MAKE) repair-test
	$(MAKE) slice-test
	$(MAKE) place-slice
	$(MAKE) equiv-slice
	$(MAKE) early
	$(call own_check,check-floorplan,check_floorplan)
	$(MAKE) -f tests/cases/floorplan_bad/Makefile

# Whole sign-off
# Both levels are built from the committed sources through their hand-off
# views, the sign-off command judges each with --record, and the checks of our
# own follow, each with the broken input on which it must fail.
SIGNOFF_FLAGS ?= --record
signoff:
	$(MAKE) gds-slice views-slice pins-slice gds-top views-top pins-top
	$(SIGNOFF) run signoff/b2c_slice.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/b2c_top.toml $(SIGNOFF_FLAGS)
	$(call own_check,check-floorplan,check_floorplan)
	$(call own_check,check-floorplan-top,check_floorplan_top)
	$(call own_check,scan-sim-slice,scan_sim_slice)
	$(call own_check,scan-sim-top,scan_sim_top)
	$(call own_check,four-state,four_state)
	$(call own_check,flat-timing,flat_timing)
	$(call own_check,slvt-share,slvt_share)
	$(call own_check,utilization,utilization)
	$(call own_check,idle-power,idle_power)
	$(call own_check,pin-order,pin_order)
	$(MAKE) cell-counts
	$(MAKE) -f tests/cases/floorplan_bad/Makefile
	$(MAKE) -f tests/cases/scan_bad/Makefile
	$(MAKE) -f tests/cases/four_state_bad/Makefile
	$(MAKE) -f tests/cases/flat_timing_bad/Makefile
	$(MAKE) slvt-share-bad utilization-bad idle-power-bad pin-order-bad

# Release
# The whole sign-off of both levels under the release bars, which fail any
# open item and compare the figures with runs/signoff.csv, so it follows a
# make signoff that recorded them. Each level reports to a folder of its own,
# beside the recorded runs, and the top's levels check reads the slice's.
release:
	$(SIGNOFF) run signoff/b2c_slice.toml --release --out $(BUILD)/signoff/b2c_slice.release
	$(SIGNOFF) run signoff/b2c_top.toml --release --out $(BUILD)/signoff/b2c_top.release

# Committed hand-off views
# The small text views of both levels (abstract LEF, Liberty at each corner,
# the constraints of both modes and the pin orders) are kept under views/.
# This rule copies them from the routed build; sign-off's rebuilt check then
# holds the committed copies equal to the ones that each run builds.
COMMITTED_VIEW_FILES = .lef _ss.lib _tt.lib _ff.lib .func.sdc .shift.sdc .pins
commit-views: views-slice pins-slice views-top pins-top
	mkdir -p views/b2c_slice views/b2c_top
	for f in $(COMMITTED_VIEW_FILES); do \
	    cp $(SLICE_VIEWS_DIR)/b2c_slice$$f views/b2c_slice/ && \
	    cp $(TOP_VIEWS_DIR)/b2c_top$$f views/b2c_top/ || exit 1; \
	done

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR) $(TEST_DIR) $(SLICE_TEST_DIR)

FORCE:
