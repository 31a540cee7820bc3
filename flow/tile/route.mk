# dstx_tile from the placement on: clock tree, routing and finishing
# (included by config.mk)

# Clock tree
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dstx_tile_flow.sdc
export PRE_CTS_TCL = $(FLOW_ROOT)/tile/cts_wires.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# Stage settings
# Each stage writes its settings to a file, which changes only when a
# value does, so a new value restarts the flow at that stage and no
# earlier.
CTS_SETTINGS = FLOW_SDC PRE_CTS_TCL CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN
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
$(eval $(call stage_settings,cts,$(CTS_SETTINGS)))
$(eval $(call stage_settings,grt,$(GRT_SETTINGS)))
$(eval $(call stage_settings,route,$(ROUTE_SETTINGS)))

# Stages also follow their settings, hooks and constraints
$(STAGE_RESULTS)/4_1_cts.odb: $(STAGE_RESULTS)/cts.settings $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_SDC)
$(STAGE_RESULTS)/5_1_grt.odb: $(STAGE_RESULTS)/grt.settings
$(STAGE_RESULTS)/5_2_route.odb: $(STAGE_RESULTS)/route.settings
