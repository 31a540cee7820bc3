# Placement of both levels on laypnr through the stock flow

FLOW_HOME ?= /opt/orfs/flow
PNR := /usr/local/bin/laypnr
FLOW_THREADS ?= 8

TILE_NETLIST ?= build/dstx_tile/synth/synth.v
SDC_DIR ?= constraints
TILE_CONFIG ?= flow/tile/config.mk
TOP_CONFIG ?= flow/top/config.mk
TILE_SDC ?= $(SDC_DIR)/dstx_tile_func.sdc
TOP_NETLIST ?= build/dstx_top/synth/synth.v
TOP_SDC ?= $(SDC_DIR)/dstx_top_func.sdc

TILE_WORK := $(abspath build/tile)
TOP_WORK := $(abspath build/top)
TILE_RESULTS := $(TILE_WORK)/results/asap7/dstx_tile/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/dstx_top/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_THREADS)

ORFS_TILE = $(ORFS) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) SDC_FILE=$(abspath $(TILE_SDC)) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
  TILE_VIEWS=$(TILE_RESULTS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

PLACE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place

# A new netlist or SDC restarts the flow at its first stage
define flow_inputs
$(1)/1_2_yosys.v: $(2)
	mkdir -p $$(@D)
	cp -p $$< $$@
	rm -f $(1)/1_synth.odb

$(1)/1_2_yosys.sdc: $(3)
	mkdir -p $$(@D)
	cp -p $$< $$@
	rm -f $(1)/1_synth.odb
endef
$(eval $(call flow_inputs,$(TILE_RESULTS),$(TILE_NETLIST),$(TILE_SDC)))
$(eval $(call flow_inputs,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC)))

# A DEF beside each stage's database
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

TILE_VIEW_FILES := $(TILE_RESULTS)/dstx_tile.lef $(foreach corner,slow typical fast,$(TILE_RESULTS)/dstx_tile_$(corner).lib)

# The views follow the tile's latest stage: the routed tile once its
# final database is newer than the placement, else the placed tile.
TILE_VIEW_STAGE := $(shell test $(TILE_RESULTS)/6_final.odb -nt $(TILE_RESULTS)/3_place.odb && echo 6_final || echo 3_place)

.PHONY: place-tile place-top place-tile-reports place-top-reports tile-views
place-tile: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE) place
	$(MAKE) --no-print-directory -f tools/flow.mk $(foreach stage,$(PLACE_STAGES),$(TILE_RESULTS)/$(stage).def) place-tile-reports tile-views

place-tile-reports:
	$(ORFS_TILE) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_place > /dev/null
	$(ORFS_TILE) run RUN_SCRIPT=$(abspath flow/tile/slice_report.tcl) RUN_LOG_NAME_STEM=slice_report > /dev/null
	head -3 $(TILE_WORK)/reports/asap7/dstx_tile/base/place_timing.rpt
	head -3 $(TILE_WORK)/reports/asap7/dstx_tile/base/slice.rpt

# Views of the tile for the top, one corner a session
tile-views: $(TILE_VIEW_FILES)

$(TILE_RESULTS)/dstx_tile_%.lib: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb flow/tile/abstract.tcl
	$(ORFS_TILE) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=$(TILE_VIEW_STAGE) ABSTRACT_CORNER=$* > /dev/null

$(TILE_RESULTS)/dstx_tile.lef: $(TILE_RESULTS)/dstx_tile_slow.lib

# Clock tree, routing, fill and GDS of the tile, then a DEF beside each
# stage's database, the routed reports and the views. The flow restarts
# at the first stage whose inputs or settings changed.
TILE_REPORTS := $(TILE_WORK)/reports/asap7/dstx_tile/base
ROUTE_STAGES := 4_cts 5_1_grt 5_2_route 5_route
ROUTE_MODES := func shift
ROUTE_CORNERS := slow typical fast
CLOCK_SLEW_LIMIT ?= 60
TILE_ROUTE_REPORT_TCL ?= flow/tile/route_report.tcl
TILE_ROUTE_REPORTS := $(foreach mode,$(ROUTE_MODES),$(foreach corner,$(ROUTE_CORNERS),$(TILE_REPORTS)/route_$(mode)_$(corner).rpt))

.PHONY: route-tile route-tile-reports
route-tile: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE) finish
	$(MAKE) --no-print-directory -f tools/flow.mk $(foreach stage,$(ROUTE_STAGES),$(TILE_RESULTS)/$(stage).def) route-tile-reports tile-views

route-tile-reports: $(TILE_ROUTE_REPORTS) $(TILE_REPORTS)/slice_6_final.rpt
	@grep -h "^6_final" $(TILE_ROUTE_REPORTS) | grep -v "over the limit"
	@head -3 $(TILE_REPORTS)/slice_6_final.rpt

# One mode at one corner a session; a clock pin over the slew limit fails
$(TILE_REPORTS)/route_%.rpt: $(TILE_RESULTS)/6_final.odb $(TILE_ROUTE_REPORT_TCL) $(SDC_DIR)/dstx_tile_func.sdc $(SDC_DIR)/dstx_tile_shift.sdc
	$(ORFS_TILE) run RUN_SCRIPT=$(abspath $(TILE_ROUTE_REPORT_TCL)) RUN_LOG_NAME_STEM=route_$* \
	  REPORT_STAGE=6_final REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_SDC=$(abspath $(SDC_DIR)/dstx_tile_$(word 1,$(subst _, ,$*)).sdc) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  $(if $(TILE_PIN_SLEW_$(word 2,$(subst _, ,$*))),REPORT_PIN_SLEW="$(TILE_PIN_SLEW_$(word 2,$(subst _, ,$*)))") > /dev/null \
	  || { grep -h "over the limit" $@; rm -f $@; exit 1; }

$(TILE_REPORTS)/slice_6_final.rpt: $(TILE_RESULTS)/6_final.odb flow/tile/slice_report.tcl $(SDC_DIR)/dstx_tile_func.sdc
	$(ORFS_TILE) run RUN_SCRIPT=$(abspath flow/tile/slice_report.tcl) RUN_LOG_NAME_STEM=slice_report_6_final \
	  SLICE_STAGE=6_final SLICE_SDC=$(abspath $(SDC_DIR)/dstx_tile_func.sdc) > /dev/null \
	  || { head -3 $@; rm -f $@; exit 1; }

place-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TILE_VIEW_FILES)
	$(ORFS_TOP) place
	$(MAKE) --no-print-directory -f tools/flow.mk $(foreach stage,$(PLACE_STAGES),$(TOP_RESULTS)/$(stage).def) place-top-reports

place-top-reports:
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/top/sram_access.tcl) RUN_LOG_NAME_STEM=sram_access > /dev/null
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_place > /dev/null
	tail -1 $(TOP_WORK)/reports/asap7/dstx_top/base/sram_access.rpt
	head -3 $(TOP_WORK)/reports/asap7/dstx_top/base/place_timing.rpt

# Any stage or target of the stock flow, such as flow-tile-floorplan
flow-tile-%: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE) $*

flow-top-%: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TILE_VIEW_FILES)
	$(ORFS_TOP) $*
