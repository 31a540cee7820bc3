# dstx_top of release 1.5: eight release 1.5 tiles and release 1.3's spare groups, in release 1.0's floorplan

export PLATFORM = asap7
export DESIGN_NAME = dstx_top
export DESIGN_NICKNAME = dstx_top

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_COMMON = $(FLOW_ROOT)/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/lp/top
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/eco2/synth/top/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dstx_top_func.sdc
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# Views of release 1.5's tile
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/lp/tile/results/asap7/dstx_tile/base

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/spare/place_start.tcl
export SCAN_CHAINS = core_clk {24 25 26 27} ring_clk {28}
export PLACE_DENSITY = 0.60

# Spare groups on staggered rows 19 um apart, from 4 um above the core's
# south edge up through the west region. A row's groups stand at most
# 20 um apart along each stretch between halos, from one end to the
# other, and every second row also takes the midpoints, so no cell is
# farther than (19 + 10) / 2 = 14.5 um from a group. Points over the
# tiles and channels fall off the rows and are dropped, and those in an
# SRAM's halo move out of it.
export SPARE_LATTICE = 20 4 23 42 61 80 99 118 137
export SPARE_RING_GROUPS = 4
export SPARE_SLICE_MARGIN = 0.5
export SPARE_MACRO_HALO = $(TOP_HALO)
export SPARE_HALO_MASTERS = fakeram*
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
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) \
  $(FLOW_ROOT)/spare/spares.tcl $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/netlist.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(DESIGN_CONFIG)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)

# Clock tree, routing and finishing

# Clock tree: own trunk, tree, taps and delay chains, then the leaf trees.
# Release 1.3's tree stands: sized RVT leaves at a 50 ps slew, BUFx2
# delay chains and an RVT trunk each saved under 0.1 mW of the top's own
# 8.8 mW and took skew across the hierarchy from 56 to 66 to 81 ps, which
# the spare flops' hold room pays for (runs/lp.rst).
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dstx_top_flow.sdc
# The tree counts each tile at its registers' measured arrival
# (dstx_tile_CORNER_insertion.txt beside the views), not at the views'
# clock tree paths
export PRE_CTS_TCL = $(FLOW_ROOT)/spare/top/clock_tree.tcl
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_TRUNK_STEP = 90
export TOP_LEAF_DELAY = 80
export TOP_GATED_DELAY = 150
export TOP_DELAY_STEP = 19
export TOP_ROW_END_KEEP = 10
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/spare/top/clock_finish.tcl
export HOLD_SLACK_MARGIN = 10
# Repair behind the tree aims 120 ps past the clock, so that every path
# keeps the 60 ps reserve that a metal-only fix on the spares needs once
# it is routed. At release 1.3's 30 ps, and at 80 ps, the chain buffers'
# underflow and starved flags ended at 26 to 52 ps, and the repair on
# the routes could not lift them.
export SETUP_SLACK_MARGIN = 120
export TOP_MAX_WIRE_LENGTH = 150

# Routing: the clocks' upper levels on M6 and M7. Repair stops at the
# clock tree, because repair on global routes buffers some 15,000 nets
# near the tiles for crosstalk, which no limit asks for, and they
# overflow the band.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/top/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/lp_route_repair.tcl
export TOP_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export TOP_ROUTE_SETUP_MARGIN = 70

# Finishing: the tile's layout goes into the GDS, and the grid's drop
# report needs resistance on M8 and M9
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/top/layer_rc.tcl

# Reports in one corner at a time read the typical views too
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/dstx_tile_typical.lib

# Stage settings
# Each stage writes its settings to a file, which changes only when a
# value does, so a new value restarts the flow at that stage and no
# earlier.
TOP_CTS_SETTINGS = FLOW_SDC PRE_CTS_TCL TOP_CLOCK_BUFFER TOP_DELAY_BUFFER TOP_TRUNK_STEP TOP_LEAF_DELAY TOP_GATED_DELAY \
  TOP_DELAY_STEP TOP_ROW_END_KEEP CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TOP_MAX_WIRE_LENGTH
TOP_GRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN PRE_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS
TOP_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_DETAIL_ROUTE_TCL TOP_ROUTE_HOLD_MARGIN TOP_ROUTE_SETUP_MARGIN

define top_stage_settings
$(STAGE_RESULTS)/$(1).settings: top_settings
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) settings changed"; fi
endef
.PHONY: top_settings
top_settings: ;
$(eval $(call top_stage_settings,cts,$(TOP_CTS_SETTINGS)))
$(eval $(call top_stage_settings,grt,$(TOP_GRT_SETTINGS)))
$(eval $(call top_stage_settings,route,$(TOP_ROUTE_SETTINGS)))

# Stages also follow their settings, hooks and constraints
$(STAGE_RESULTS)/4_1_cts.odb: $(STAGE_RESULTS)/cts.settings $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_ROOT)/top/clock_common.tcl \
  $(FLOW_ROOT)/spare/top/tile_insertion.tcl $(foreach corner,slow typical fast,$(TILE_VIEWS)/dstx_tile_$(corner)_insertion.txt) $(FLOW_SDC)
$(STAGE_RESULTS)/5_1_grt.odb: $(STAGE_RESULTS)/grt.settings $(PRE_GLOBAL_ROUTE_TCL)
$(STAGE_RESULTS)/5_2_route.odb: $(STAGE_RESULTS)/route.settings $(POST_DETAIL_ROUTE_TCL)
