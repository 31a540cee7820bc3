# dstx_top: DFE input, feeder spine, eight chain buffers with their SRAMs and eight tiles

export PLATFORM = asap7
export DESIGN_NAME = dstx_top
export DESIGN_NICKNAME = dstx_top

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_COMMON = $(FLOW_ROOT)/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/top
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/dstx_top/synth/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dstx_top_func.sdc
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# Tile views from the placed tile
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/tile/results/asap7/dstx_tile/base

# Libraries and macros
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The SRAM has one typical view; the fast corner reads a copy under its
# own library name, because a corner cannot share a library with another.
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
SRAM_FAST_LIB = $(WORK_HOME)/views/fakeram7_256x32_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TILE_VIEWS)/dstx_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/dstx_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/dstx_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_FAST_LIB) $(TILE_VIEWS)/dstx_tile_fast.lib

# DFFHQx4 has Q and no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export TOP_ASPECT = 4
export TOP_CHANNEL = 12
export TOP_SRAM_BAND = 46
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/top/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/top/footprint.tcl
export PIN_ORDER_FILE = $(FLOW_ROOT)/pins/dstx_top.pins
export PIN_LAYERS = M5 M4
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/top/macros.tcl
# Rows stop 6 um from every macro's side, so the 12 um channels between
# tiles hold no rows and stay plain.
export TOP_HALO = 6 2
export MACRO_ROWS_HALO_X = $(word 1,$(TOP_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(TOP_HALO))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = $(FLOW_ROOT)/top/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/top/regions.tcl
export TOP_WEST_OPEN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = core_clk {24 25 26 27} ring_clk {28}
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl

# Stages also follow their hooks and the views
$(SRAM_FAST_LIB): $(SRAM_LIB)
	mkdir -p $(@D)
	sed 's/^library *( *fakeram7_256x32 *)/library (fakeram7_256x32_fast)/' $< > $@

$(STAGE_RESULTS)/1_synth.odb: $(TILE_VIEWS)/dstx_tile.lef $(TILE_VIEWS)/dstx_tile_slow.lib $(TILE_VIEWS)/dstx_tile_fast.lib $(SRAM_FAST_LIB)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(PIN_ORDER_FILE) $(FLOW_COMMON)/pins.tcl $(FLOW_ROOT)/top/geometry.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_ROOT)/top/geometry.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_COMMON)/netlist.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)

# Clock tree, routing and finishing
include $(FLOW_ROOT)/top/route.mk
