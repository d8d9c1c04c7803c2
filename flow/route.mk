# Clock tree, routing and GDS stages of the slice, included by the Makefile
#
# The Makefile includes this file before it sets the kit, the libraries and
# the stamp macro, so those names are used in recipes alone, where make
# expands them late.

ROUTE_DIR := $(BUILD)/b2c_slice
SLICE_SHIFT_SDC := constraints/b2c_slice.shift.sdc
KLAYOUT ?= klayout

# Options for trial runs, such as -allow_congestion for global routing
GLOBAL_ROUTE_ARGS ?=
DETAILED_ROUTE_ARGS ?=

CTS_SCRIPTS := flow/cts.tcl flow/b2c_slice/settings.tcl flow/b2c_slice/cts_settings.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/b2c_slice/settings.tcl flow/b2c_slice/cts_settings.tcl
FAST_CELL_LIBS = $(call cell_libs,FF)
CELL_LAYOUTS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt

route_environment = LEVEL=b2c_slice BUILD_DIR=$(ROUTE_DIR) SDC=$(SLICE_SDC) SHIFT_SDC=$(SLICE_SHIFT_SDC) \
    LIBERTY_FILES="$(SLOW_CELL_LIBS) $(SRAM_LIBS)" FAST_LIBERTY_FILES="$(FAST_CELL_LIBS) $(SRAM_LIBS)" \
    $(SLICE_LAYERS)

# Clock tree
$(ROUTE_DIR)/cts.stamp: FORCE $(ROUTE_DIR)/placed.odb
	$(call stamp,$@,$(ROUTE_DIR)/placed.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(CTS_SCRIPTS),$(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(SRAM_LIBS) $(SLICE_LAYERS) $(DONT_USE_CELLS) $(CTS_TOOL_ARGS) $(THREADS) $(PNR_VERSION))
$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/cts.stamp
	rm -f $@
	$(route_environment) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
	    $(PNR) flow/cts.tcl 2>&1 | tee $(ROUTE_DIR)/cts.log

# Global and detailed routing
$(ROUTE_DIR)/route.stamp: FORCE $(ROUTE_DIR)/cts.odb
	$(call stamp,$@,$(ROUTE_DIR)/cts.odb $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(ROUTE_SCRIPTS),$(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(SRAM_LIBS) $(SLICE_LAYERS) $(DONT_USE_CELLS) $(GLOBAL_ROUTE_ARGS) $(DETAILED_ROUTE_ARGS) $(THREADS) $(PNR_VERSION))
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.stamp
	rm -f $@ $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef
	$(route_environment) GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" \
	    $(PNR) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log
	test -s $(ROUTE_DIR)/final.def

# GDS
$(ROUTE_DIR)/gds.stamp: FORCE $(ROUTE_DIR)/route.odb
	$(call stamp,$@,$(ROUTE_DIR)/final.def flow/finish.py,$(LAYOUT_TECHNOLOGY) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_LAYOUTS))
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/gds.stamp
	rm -f $@
	$(KLAYOUT) -zz -rd technology=$(LAYOUT_TECHNOLOGY) -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	    -rd "cell_layouts=$(CELL_LAYOUTS)" -rd def_file=$(ROUTE_DIR)/final.def -rd gds_file=$@ \
	    -r flow/finish.py 2>&1 | tee $(ROUTE_DIR)/gds.log

.PHONY: cts-slice route-slice gds-slice
cts-slice: $(ROUTE_DIR)/cts.odb
route-slice: $(ROUTE_DIR)/route.odb
gds-slice: $(ROUTE_DIR)/final.gds
