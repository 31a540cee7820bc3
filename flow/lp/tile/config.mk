# dstx_tile of release 1.5: release 1.4's function laid out afresh for lower power, with release 1.3's spare groups in release 1.1's outline

export PLATFORM = asap7
export DESIGN_NAME = dstx_tile
export DESIGN_NICKNAME = dstx_tile

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_COMMON = $(FLOW_ROOT)/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/lp/tile
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/eco2/synth/tile/synth.v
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
# The outline is release 1.1's, not one sized from this netlist, so the
# tile drops into the top's floorplan: die 50.922 x 99.900 um, core of
# 903 sites by 362 rows inside 20 sites and 4 rows of margin. The pins
# follow the same order file and spans.
export TILE_UTILIZATION = 58
export DIE_AREA = 0 0 50.922 99.900
export CORE_AREA = 1.080 1.080 49.842 98.820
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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/spare/place_start.tcl
export SCAN_CHAINS = core_clk {0 1} ring_clk {2}
export SLICE_MODULATORS = u_mod_i u_mod_q
export SLICE_FEEDERS = *u_hb3*
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/lp_place_power.tcl
export PLACE_POWER_PRICE = 1

# Spare groups: a grid of 5 by 8 over the 48.8 x 97.7 um core, about
# 9.8 x 12.2 um a cell, leaves no cell farther than 11 um from a group.
# The zone under the south pins is 2.16 um (eight rows) deep and 2 um
# past the outer pins.
export SPARE_GRID = 5 8
export SPARE_RING_GROUPS = 4
export SPARE_SLICE_MARGIN = 0.5
export SPARE_PIN_ZONE = 2 2.16

# Clock tree
# The tree is built of RVT buffers sized for a 50 ps slew at the
# registers, in place of release 1.4's LVT BUFx12f at 37.5 ps, with the
# slew that the top's tap gives each clock pin at the slow corner. The
# slice registers then move onto leaves of their own that keep release
# 1.4's clock slew (clock_finish.tcl).
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dstx_tile_flow.sdc
export PRE_CTS_TCL = $(FLOW_ROOT)/lp/tile/clock_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE =
export CTS_CLUSTER_DIAMETER =
export CTS_MAX_SLEW = 50
export CTS_PIN_SLEW = core_clk 28 ring_clk 43
# Clock gates stand where the tree's upper levels branch: against gates
# at their registers' centre it saved 0.02 mW of the tile's estimate, and
# against the placer's spots 0.01 mW with the loop 2 ps better.
export GATE_PLACEMENT = root
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/lp/tile/clock_finish.tcl
export LOOP_CLOCK_REGISTERS = u_mod_i.s*_q* u_mod_q.s*_q* *u_hb3.centre_q* *u_hb3.odd_q*
export LOOP_CLOCK_BUFFERS = 6 BUFx4_ASAP7_75t_R 12 BUFx6f_ASAP7_75t_R 20 BUFx8_ASAP7_75t_R 64 BUFx12f_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10

# Stage settings
# Each stage writes its settings to a file, which changes only when a
# value does, so a new value restarts the flow at that stage and no
# earlier.
FLOORPLAN_SETTINGS = ASAP7_USE_VT DIE_AREA CORE_AREA PIN_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_SETTINGS = SCAN_CHAINS SLICE_MODULATORS SLICE_FEEDERS PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  SPARE_GRID SPARE_RING_GROUPS SPARE_SLICE_MARGIN SPARE_PIN_ZONE PRE_GLOBAL_PLACE_TCL PLACE_POWER_PRICE
CTS_SETTINGS = FLOW_SDC PRE_CTS_TCL CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SLEW CTS_PIN_SLEW GATE_PLACEMENT SKIP_CTS_REPAIR_TIMING \
  POST_CTS_TCL LOOP_CLOCK_REGISTERS LOOP_CLOCK_BUFFERS HOLD_SLACK_MARGIN
GRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER

define stage_settings
$(STAGE_RESULTS)/$(1).settings: tile_settings
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) settings changed"; fi
endef
.PHONY: tile_settings
tile_settings: ;
$(eval $(call stage_settings,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_settings,place,$(PLACE_SETTINGS)))
$(eval $(call stage_settings,cts,$(CTS_SETTINGS)))
$(eval $(call stage_settings,grt,$(GRT_SETTINGS)))
$(eval $(call stage_settings,route,$(ROUTE_SETTINGS)))

# Stages also follow their settings, hooks and constraints
$(STAGE_RESULTS)/2_1_floorplan.odb: $(STAGE_RESULTS)/floorplan.settings $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) $(PIN_ORDER_FILE) $(FLOW_COMMON)/pins.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(STAGE_RESULTS)/place.settings $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) \
  $(FLOW_ROOT)/spare/spares.tcl $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/netlist.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(STAGE_RESULTS)/cts.settings $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_COMMON)/cts_repair.tcl $(FLOW_SDC)
$(STAGE_RESULTS)/5_1_grt.odb: $(STAGE_RESULTS)/grt.settings
$(STAGE_RESULTS)/5_2_route.odb: $(STAGE_RESULTS)/route.settings
