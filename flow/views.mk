# Hand-off views of the routed levels, included by the Makefile
#
# Each level's views are written from its routed database and the files that
# the routing stage wrote beside it, into its own views folder. Both folders
# can be set on make's command line, so that a trial can read a database from
# elsewhere and write its views away from the level's build folder. Only
# BUILD is read here outside recipes, so the Makefile may include this file
# before or after it sets the kit and the stamp macro.

SLICE_ROUTED_DIR ?= $(BUILD)/b2c_slice
SLICE_VIEWS_DIR ?= $(SLICE_ROUTED_DIR)/views
TOP_ROUTED_DIR ?= $(BUILD)/b2c_top
TOP_VIEWS_DIR ?= $(TOP_ROUTED_DIR)/views
VIEW_CORNERS := ss tt ff

view_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Views of one level: $(1) level, $(2) routed folder, $(3) views folder,
# $(4) functional SDC, $(5) shift SDC, $(6) hardened blocks' models that the
# level reads, with % for the corner, $(7) name of the routing layer settings
define level_views
$(2)/final.spef: $(2)/final.odb ;

$(3)/$(1).gds: $(2)/final.gds
	mkdir -p $(3)
	cp $$< $$@

$(3)/$(1).spef: $(2)/final.spef
	mkdir -p $(3)
	cp $$< $$@

$(3)/$(1).func.sdc: $(4)
	mkdir -p $(3)
	cp $$< $$@

$(3)/$(1).shift.sdc: $(5)
	mkdir -p $(3)
	cp $$< $$@

$(3)/abstract.stamp: FORCE $(2)/final.odb
	$$(call stamp,$$@,$(2)/final.odb flow/abstract.tcl,$$(PNR_VERSION))
$(3)/$(1).lef: $(3)/abstract.stamp
	rm -f $$@
	DATABASE=$(2)/final.odb VIEWS_DIR=$(3) \
	    $$(PNR) flow/abstract.tcl 2>&1 | tee $(3)/abstract.log
	test -s $$@

$(3)/netlist.stamp: FORCE $(2)/final.odb
	$$(call stamp,$$@,$(2)/final.odb flow/netlist.tcl,$$(PNR_VERSION))
$(3)/$(1).v: $(3)/netlist.stamp
	rm -f $$@
	DATABASE=$(2)/final.odb VIEWS_DIR=$(3) \
	    $$(PNR) flow/netlist.tcl 2>&1 | tee $(3)/netlist.log
	test -s $$@

# Each corner's model is written in a session of its own, with only that
# corner's libraries loaded, and each mode's in a session of its own too. The
# view of a corner joins the two: the functional model with the shift mode's
# scan_clk pin and its arcs added.
$(3)/model_func_%.stamp: FORCE $(2)/final.odb $(2)/final.spef $(6)
	$$(call stamp,$$@,$(2)/final.odb $(2)/final.spef $(4) flow/timing_model.tcl $$(FLOW_COMMON) $$(subst %,$$*,$(6)),$$(call cell_libs,$$(call view_corner,$$*)) $$(SRAM_LIBS) $$($(7)) $$(PNR_VERSION))
$(3)/model_shift_%.stamp: FORCE $(2)/final.odb $(2)/final.spef $(6)
	$$(call stamp,$$@,$(2)/final.odb $(2)/final.spef $(5) flow/timing_model.tcl $$(FLOW_COMMON) $$(subst %,$$*,$(6)),$$(call cell_libs,$$(call view_corner,$$*)) $$(SRAM_LIBS) $$($(7)) $$(PNR_VERSION))
$(3)/$(1)_func_%.lib: $(3)/model_func_%.stamp
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(2) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef VIEWS_DIR=$(3) SDC=$(4) MODE=func CORNER=$$* \
	    LIBERTY_FILES="$$(call cell_libs,$$(call view_corner,$$*)) $$(SRAM_LIBS) $$(subst %,$$*,$(6))" $$($(7)) \
	    $$(PNR) flow/timing_model.tcl 2>&1 | tee $(3)/model_func_$$*.log
	test -s $$@
$(3)/$(1)_shift_%.lib: $(3)/model_shift_%.stamp
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(2) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef VIEWS_DIR=$(3) SDC=$(5) MODE=shift CORNER=$$* \
	    LIBERTY_FILES="$$(call cell_libs,$$(call view_corner,$$*)) $$(SRAM_LIBS) $$(subst %,$$*,$(6))" $$($(7)) \
	    $$(PNR) flow/timing_model.tcl 2>&1 | tee $(3)/model_shift_$$*.log
	test -s $$@
$(3)/$(1)_%.lib: $(3)/$(1)_func_%.lib $(3)/$(1)_shift_%.lib flow/merge_models.py
	python3 flow/merge_models.py $(3)/$(1)_func_$$*.lib $(3)/$(1)_shift_$$*.lib $$@

.PRECIOUS: $(3)/model_func_%.stamp $(3)/model_shift_%.stamp $(3)/$(1)_func_%.lib $(3)/$(1)_shift_%.lib $(3)/$(1)_%.lib

$(1)_VIEWS := $(addprefix $(3)/$(1),.gds .lef .v .spef .func.sdc .shift.sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib)
endef

$(eval $(call level_views,b2c_slice,$(SLICE_ROUTED_DIR),$(SLICE_VIEWS_DIR),constraints/b2c_slice.func.sdc,constraints/b2c_slice.shift.sdc,,SLICE_LAYERS))
$(eval $(call level_views,b2c_top,$(TOP_ROUTED_DIR),$(TOP_VIEWS_DIR),constraints/b2c_top.func.sdc,constraints/b2c_top.shift.sdc,$(SLICE_VIEWS_DIR)/b2c_slice_%.lib,TOP_LAYERS))

.PHONY: views-slice views-top
views-slice: $(b2c_slice_VIEWS)
views-top: $(b2c_top_VIEWS)

# Checks of the hand-off
# The SLVT share is judged over the whole design, the top and eight slices.
# Utilization is measured on each level's floorplan and routed databases,
# one session each, since a session holds one design. A check on a broken
# input passes only when the check fails on it with the expected line.
SLICE_FLOORPLAN ?= $(BUILD)/b2c_slice/floorplan.odb
TOP_FLOORPLAN ?= $(BUILD)/b2c_top/floorplan.odb

.PHONY: slvt-share slvt-share-slice slvt-share-bad utilization utilization-slice utilization-top utilization-bad

slvt-share: $(TOP_VIEWS_DIR)/b2c_top.v $(SLICE_VIEWS_DIR)/b2c_slice.v
	python3 scripts/check_slvt.py $(TOP_VIEWS_DIR)/b2c_top.v $(SLICE_VIEWS_DIR)/b2c_slice.v:8

slvt-share-slice: $(SLICE_VIEWS_DIR)/b2c_slice.v
	python3 scripts/check_slvt.py $<

slvt-share-bad:
	status=0; report=$$(python3 scripts/check_slvt.py tests/cases/slvt_bad/netlist.v) || status=$$?; \
	    echo "$$report"; test $$status -eq 1 && grep -q '^FAIL slvt_share: 3 of 10 ' <<< "$$report"
	@echo "the SLVT check failed on the netlist over its limit"

# $(1) level, $(2) floorplan database, $(3) routed database
define utilization_check
	LEVEL=$(1) STAGE=floorplan DATABASE=$(2) $(PNR) scripts/check_utilization.tcl 2>&1 | grep -E '^(PASS|FAIL|INFO) '
	LEVEL=$(1) STAGE=final DATABASE=$(3) $(PNR) scripts/check_utilization.tcl 2>&1 | grep -E '^(PASS|FAIL|INFO) '
endef

utilization: utilization-slice utilization-top

utilization-slice: $(SLICE_FLOORPLAN) $(SLICE_ROUTED_DIR)/final.odb
	$(call utilization_check,b2c_slice,$(SLICE_FLOORPLAN),$(SLICE_ROUTED_DIR)/final.odb)

utilization-top: $(TOP_FLOORPLAN) $(TOP_ROUTED_DIR)/final.odb
	$(call utilization_check,b2c_top,$(TOP_FLOORPLAN),$(TOP_ROUTED_DIR)/final.odb)

# The broken slice of the floorplan check, read as a floorplan
utilization-bad:
	status=0; report=$$(LEVEL=b2c_slice STAGE=floorplan DEF=tests/cases/floorplan_bad/bad.def TECH_LEF="$(TECH_LEF)" \
	    CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=tests/cases/floorplan_bad/block.lef \
	    $(PNR) scripts/check_utilization.tcl 2>&1) || status=$$?; \
	    grep -E '^(PASS|FAIL|INFO) ' <<< "$$report"; test $$status -eq 1 && grep -q '^FAIL utilization_floorplan: 25.6% ' <<< "$$report"
	@echo "the utilization check failed on the broken floorplan"

# Cells of each routed level by kind, beside the synthesis count, and its hold
# buffers by mode and end
CELL_COUNT_DIR ?= $(BUILD)/cell_counts
.PHONY: cell-counts cell-counts-slice cell-counts-top

# $(1) level, $(2) routed folder, $(3) synthesized netlist, $(4) functional SDC, $(5) shift SDC, $(6) macro models, with % for the corner
define cell_counts
	mkdir -p $(CELL_COUNT_DIR)
	LEVEL=$(1) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef SYNTH_NETLIST=$(3) SDC=$(4) SHIFT_SDC=$(5) \
	    LIBERTY_FILES="$(call cell_libs,SS) $(subst %,ss,$(6))" FAST_LIBERTY_FILES="$(call cell_libs,FF) $(subst %,ff,$(6))" REPORT=$(CELL_COUNT_DIR)/$(1).txt \
	    $(PNR) scripts/cell_counts.tcl > $(CELL_COUNT_DIR)/$(1).log 2>&1 || { tail -n 5 $(CELL_COUNT_DIR)/$(1).log; false; }
	cat $(CELL_COUNT_DIR)/$(1).txt
endef

cell-counts: cell-counts-slice cell-counts-top

cell-counts-slice: $(SLICE_ROUTED_DIR)/final.odb $(SLICE_ROUTED_DIR)/final.spef
	$(call cell_counts,b2c_slice,$(SLICE_ROUTED_DIR),$(BUILD)/b2c_slice/synth.v,constraints/b2c_slice.func.sdc,constraints/b2c_slice.shift.sdc,$(SRAM_LIBS))

cell-counts-top: $(TOP_ROUTED_DIR)/final.odb $(TOP_ROUTED_DIR)/final.spef $(SLICE_VIEWS_DIR)/b2c_slice_ss.lib $(SLICE_VIEWS_DIR)/b2c_slice_ff.lib
	$(call cell_counts,b2c_top,$(TOP_ROUTED_DIR),$(BUILD)/b2c_top/synth.v,constraints/b2c_top.func.sdc,constraints/b2c_top.shift.sdc,$(SRAM_LIBS) $(SLICE_VIEWS_DIR)/b2c_slice_%.lib)

# Pin orders
# Each level's pins by edge, written from its routed DEF into its views. The
# check holds them to the port tables of the interface specification, and at
# the top to the lane order and the centred clock pins of the floorplan. To
# read another layout, point SLICE_PIN_DEF and TOP_PIN_DEF at it rather than
# the routed folders, so that the pin files still go to this build.
SLICE_PIN_DEF ?= $(SLICE_ROUTED_DIR)/final.def
TOP_PIN_DEF ?= $(TOP_ROUTED_DIR)/final.def
SLICE_PINS ?= $(SLICE_VIEWS_DIR)/b2c_slice.pins
TOP_PINS ?= $(TOP_VIEWS_DIR)/b2c_top.pins
PIN_SPEC := doc/interface.rst
PINS_BAD := tests/cases/pins_bad

.PHONY: pins pins-slice pins-top pin-order pin-order-bad
pins-slice: $(SLICE_PINS)
pins-top: $(TOP_PINS)
pins: pins-slice pins-top

$(SLICE_ROUTED_DIR)/final.def: $(SLICE_ROUTED_DIR)/final.odb ;
$(TOP_ROUTED_DIR)/final.def: $(TOP_ROUTED_DIR)/final.odb ;

$(SLICE_PINS): $(SLICE_PIN_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py write --def $< --level b2c_slice --out $@

$(TOP_PINS): $(TOP_PIN_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py write --def $< --level b2c_top --out $@

# $(1) level, $(2) name of its routing layer settings, $(3) pin file
pin_check = python3 scripts/pin_order.py check --level $(1) --spec $(PIN_SPEC) \
    --layers $(patsubst MIN_ROUTING_LAYER=%,%,$(filter MIN_ROUTING_LAYER=%,$($(2)))) \
    $(patsubst MAX_ROUTING_LAYER=%,%,$(filter MAX_ROUTING_LAYER=%,$($(2)))) $(3)

pin-order: $(SLICE_PINS) $(TOP_PINS) $(PIN_SPEC)
	status=0; \
	$(call pin_check,b2c_slice,SLICE_LAYERS,$(SLICE_PINS)) || status=1; \
	$(call pin_check,b2c_top,TOP_LAYERS,$(TOP_PINS)) || status=1; \
	test $$status = 0

# The broken top must give exactly the expected report, and the edited pin
# file must stop the check at its unparsed line.
pin-order-bad:
	python3 scripts/pin_order.py write --def $(PINS_BAD)/bad.def --level b2c_top --out $(BUILD)/pins_bad/b2c_top.pins
	status=0; report=$$($(call pin_check,b2c_top,TOP_LAYERS,$(BUILD)/pins_bad/b2c_top.pins)) || status=$$?; \
	    echo "$$report"; test $$status -eq 1 && diff $(PINS_BAD)/expected_report.txt - <<< "$$report"
	status=0; report=$$($(call pin_check,b2c_top,TOP_LAYERS,$(PINS_BAD)/edited.pins)) || status=$$?; \
	    echo "$$report"; test $$status -eq 1 \
	    && grep -qxF "FAIL input: $(PINS_BAD)/edited.pins:9: unparsed line 'west       M4   ring_clk'" <<< "$$report"
	@echo "the pin order check failed on the broken top and on the edited pin file"
