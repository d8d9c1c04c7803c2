# Clock tree, routing, ECO and GDS stages of both levels, included by the Makefile
#
# The Makefile includes this file before it sets the kit, the libraries and
# the stamp macro, so those names are used in recipes alone, where make
# expands them late.

KLAYOUT ?= klayout

# Options for trial runs, such as -allow_congestion for global routing
GLOBAL_ROUTE_ARGS ?=
DETAILED_ROUTE_ARGS ?=

FAST_CELL_LIBS = $(call cell_libs,FF)
CELL_LAYOUTS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The layout reader takes relative LEF paths from the DEF's folder, so every
# LEF and layout goes to it as an absolute path.

# Later stages of one level: $(1) level, $(2) folder, $(3) function SDC,
# $(4) shift SDC, $(5) slow macro views, $(6) fast macro views, $(7) macro
# LEFs, $(8) macro layouts, $(9) routing layers
define route_stages
$(2)/cts.stamp: FORCE $(2)/placed.odb
	$$(call stamp,$$@,$(2)/placed.odb $(3) $(4) flow/cts.tcl flow/clock_arrival.tcl flow/margins.tcl flow/$(1)/settings.tcl flow/$(1)/cts_settings.tcl $(wildcard flow/$(1)/clock_trunks.tcl),$$(SLOW_CELL_LIBS) $$(FAST_CELL_LIBS) $(5) $(6) $$($(9)) $$(DONT_USE_CELLS) $$(CTS_TOOL_ARGS) $$(THREADS) $$(PNR_VERSION))
$(2)/cts.odb: $(2)/cts.stamp
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) SHIFT_SDC=$(4) \
	    LIBERTY_FILES="$$(SLOW_CELL_LIBS) $(5)" FAST_LIBERTY_FILES="$$(FAST_CELL_LIBS) $(6)" $$($(9)) \
	    CTS_TOOL_ARGS="$$(CTS_TOOL_ARGS)" $$(PNR) flow/cts.tcl 2>&1 | tee $(2)/cts.log

$(2)/route.stamp: FORCE $(2)/cts.odb
	$$(call stamp,$$@,$(2)/cts.odb $(3) $(4) flow/route.tcl flow/margins.tcl flow/$(1)/settings.tcl flow/$(1)/cts_settings.tcl,$$(SLOW_CELL_LIBS) $$(FAST_CELL_LIBS) $(5) $(6) $$($(9)) $$(DONT_USE_CELLS) $$(GLOBAL_ROUTE_ARGS) $$(DETAILED_ROUTE_ARGS) $$(THREADS) $$(PNR_VERSION))
$(2)/route.odb: $(2)/route.stamp
	rm -f $$@ $(2)/route.spef
	LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) SHIFT_SDC=$(4) \
	    LIBERTY_FILES="$$(SLOW_CELL_LIBS) $(5)" FAST_LIBERTY_FILES="$$(FAST_CELL_LIBS) $(6)" $$($(9)) \
	    GLOBAL_ROUTE_ARGS="$$(GLOBAL_ROUTE_ARGS)" DETAILED_ROUTE_ARGS="$$(DETAILED_ROUTE_ARGS)" \
	    $$(PNR) flow/route.tcl 2>&1 | tee $(2)/route.log
	test -s $(2)/route.spef

$(2)/eco.stamp: FORCE $(2)/route.odb
	$$(call stamp,$$@,$(2)/route.odb $(2)/route.spef $(3) $(4) flow/eco.tcl flow/clock_arrival.tcl flow/margins.tcl flow/$(1)/settings.tcl flow/$(1)/cts_settings.tcl $(wildcard flow/$(1)/clock_trunks.tcl),$$(SLOW_CELL_LIBS) $$(FAST_CELL_LIBS) $(5) $(6) $$($(9)) $$(DONT_USE_CELLS) $$(THREADS) $$(PNR_VERSION))
$(2)/final.odb: $(2)/eco.stamp
	rm -f $$@ $(2)/final.def $(2)/final.v $(2)/final.spef
	LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) SHIFT_SDC=$(4) \
	    LIBERTY_FILES="$$(SLOW_CELL_LIBS) $(5)" FAST_LIBERTY_FILES="$$(FAST_CELL_LIBS) $(6)" $$($(9)) \
	    $$(PNR) flow/eco.tcl 2>&1 | tee $(2)/eco.log
	test -s $(2)/final.def

$(2)/gds.stamp: FORCE $(2)/final.odb $(8)
	$$(call stamp,$$@,$(2)/final.def flow/finish.py $(8),$$(LAYOUT_TECHNOLOGY) $$(TECH_LEF) $$(CELL_LEFS) $(7) $$(CELL_LAYOUTS))
$(2)/final.gds: $(2)/gds.stamp
	rm -f $$@
	$$(KLAYOUT) -zz -rd technology=$$(LAYOUT_TECHNOLOGY) -rd "lef_files=$$(abspath $$(TECH_LEF) $$(CELL_LEFS) $(7))" \
	    -rd "cell_layouts=$$(abspath $$(CELL_LAYOUTS) $(8))" -rd def_file=$(2)/final.def -rd gds_file=$$@ \
	    -r flow/finish.py 2>&1 | tee $(2)/gds.log
endef

.PHONY: cts-slice route-slice eco-slice gds-slice cts-top route-top eco-top gds-top
cts-slice: $(BUILD)/b2c_slice/cts.odb
route-slice: $(BUILD)/b2c_slice/route.odb
eco-slice: $(BUILD)/b2c_slice/final.odb
gds-slice: $(BUILD)/b2c_slice/final.gds
cts-top: $(BUILD)/b2c_top/cts.odb
route-top: $(BUILD)/b2c_top/route.odb
eco-top: $(BUILD)/b2c_top/final.odb
gds-top: $(BUILD)/b2c_top/final.gds
