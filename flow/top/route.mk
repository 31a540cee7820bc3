# dstx_top from the placement on: clock tree, routing and finishing
# (included by config.mk)

# Clock tree: own trunk, tree, taps and delay chains, then the leaf trees
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dstx_top_flow.sdc
export PRE_CTS_TCL = $(FLOW_ROOT)/top/clock_tree.tcl
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_TRUNK_STEP = 90
export TOP_LEAF_DELAY = 80
export TOP_GATED_DELAY = 150
export TOP_DELAY_STEP = 19
export TOP_ROW_END_KEEP = 10
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/top/clock_finish.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 30
export TOP_MAX_WIRE_LENGTH = 150

# Routing: the clocks' upper levels on M6 and M7. Repair stops at the
# clock tree, because repair on global routes buffers some 15,000 nets
# near the tiles for crosstalk, which no limit asks for, and they
# overflow the band.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/top/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/top/route_repair.tcl
export TOP_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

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
TOP_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_DETAIL_ROUTE_TCL TOP_ROUTE_HOLD_MARGIN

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
$(STAGE_RESULTS)/4_1_cts.odb: $(STAGE_RESULTS)/cts.settings $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_ROOT)/top/clock_common.tcl $(FLOW_SDC)
$(STAGE_RESULTS)/5_1_grt.odb: $(STAGE_RESULTS)/grt.settings $(PRE_GLOBAL_ROUTE_TCL)
$(STAGE_RESULTS)/5_2_route.odb: $(STAGE_RESULTS)/route.settings $(POST_DETAIL_ROUTE_TCL)
