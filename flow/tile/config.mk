# dstx_tile: one transmit chain, hardened once and placed eight times

export PLATFORM = asap7
export DESIGN_NAME = dstx_tile
export DESIGN_NICKNAME = dstx_tile

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_COMMON = $(FLOW_ROOT)/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/tile
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/dstx_tile/synth/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dstx_tile_func.sdc
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# DFFHQx4 has Q and no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export TILE_UTILIZATION = 58
export TILE_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/tile/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/tile/footprint.tcl
export PIN_ORDER_FILE = $(FLOW_ROOT)/pins/dstx_tile.pins
export PIN_LAYERS = M5 M4
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_TCL = $(FLOW_ROOT)/tile/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/tile/slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = core_clk {0 1} ring_clk {2}
export SLICE_MODULATORS = u_mod_i u_mod_q
export SLICE_FEEDERS = *u_hb3*
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl

# Stages also follow their hooks
$(STAGE_RESULTS)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(PIN_ORDER_FILE) $(FLOW_COMMON)/pins.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_COMMON)/netlist.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)

# Clock tree, routing and finishing
include $(FLOW_ROOT)/tile/route.mk
