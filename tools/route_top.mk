# Clock tree, routing and finishing of the top on laypnr, with its reports

TOP_REPORTS := $(TOP_WORK)/reports/asap7/dstx_top/base
TOP_ROUTE_STAGES := 4_cts 5_1_grt 5_2_route 5_route
TOP_ROUTE_REPORTS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(TOP_REPORTS)/route_$(mode)_$(corner).rpt))

# Clock tree, routing, fill and GDS of the top from its placement, then a
# DEF beside each stage's database, the routed reports and the skew
# across the hierarchy. The flow restarts at the first stage whose
# inputs or settings changed.
.PHONY: route-top route-top-reports skew-top
route-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TILE_VIEW_FILES)
	$(ORFS_TOP) finish
	$(MAKE) --no-print-directory $(foreach stage,$(TOP_ROUTE_STAGES),$(TOP_RESULTS)/$(stage).def) route-top-reports skew-top

route-top-reports: $(TOP_ROUTE_REPORTS)
	@grep -h "^6_final" $(TOP_ROUTE_REPORTS)
	@cat $(TOP_REPORTS)/clock_tree_repaired.rpt

# One mode at one corner a session
TOP_ROUTE_REPORT_TCL ?= flow/top/route_report.tcl
$(TOP_REPORTS)/route_%.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_ROUTE_REPORT_TCL) flow/top/clock_common.tcl \
  $(SDC_DIR)/dstx_top_func.sdc $(SDC_DIR)/dstx_top_shift.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath $(TOP_ROUTE_REPORT_TCL)) RUN_LOG_NAME_STEM=route_$* \
	  REPORT_STAGE=6_final REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_SDC=$(abspath $(SDC_DIR)/dstx_top_$(word 1,$(subst _, ,$*)).sdc) > /dev/null

# Skew across the hierarchy at SS: the top's pass, then the tile's pass,
# which judges. SKEW_TOP_DB and SKEW_OUT run it on another top database.
SKEW_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SKEW_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
SKEW_OUT ?= $(TOP_WORK)/skew
SKEW_LIMIT ?= 100
SKEW_TILE_LIMIT ?= 80
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SKEW_RUN = SKEW_DIR=$(abspath $(SKEW_OUT)) SKEW_LIMIT=$(SKEW_LIMIT) SKEW_TILE_LIMIT=$(SKEW_TILE_LIMIT) \
  $(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/top/skew.tcl

skew-top: $(SKEW_OUT)/skew.rpt

$(SKEW_OUT)/skew.rpt: $(SKEW_TOP_DB) $(TILE_RESULTS)/6_final.odb flow/top/skew.tcl $(SDC_DIR)/dstx_top_func.sdc $(SDC_DIR)/dstx_tile_func.sdc
	mkdir -p $(SKEW_OUT)
	SKEW_PASS=top SKEW_DB=$(abspath $(SKEW_TOP_DB)) SKEW_SPEF=$(abspath $(SKEW_TOP_SPEF)) SKEW_SDC=$(SDC_DIR)/dstx_top_func.sdc \
	  SKEW_LEFS="$(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(TILE_RESULTS)/dstx_tile.lef" \
	  SKEW_LIBS="$(SS_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(TILE_RESULTS)/dstx_tile_slow.lib" \
	  $(SKEW_RUN) > $(SKEW_OUT)/top.log 2>&1 || { tail -5 $(SKEW_OUT)/top.log; exit 1; }
	SKEW_PASS=tile SKEW_DB=$(TILE_RESULTS)/6_final.odb SKEW_SPEF=$(TILE_RESULTS)/6_final.spef SKEW_SDC=$(SDC_DIR)/dstx_tile_func.sdc \
	  SKEW_LEFS="$(KIT_LEFS)" SKEW_LIBS="$(SS_LIBS)" \
	  $(SKEW_RUN) > $(SKEW_OUT)/tile.log 2>&1 || { grep -h "^FAIL\|^PASS\|rror" $(SKEW_OUT)/tile.log; rm -f $@; exit 1; }
	@grep -h "^PASS\|^FAIL" $@

# The skew check on a bad input: the routed top with u_tile[5]'s clock
# pin held back by LATE_TAP_STAGES buffers. The target passes when the
# check fails on it.
LATE_TAP_OUT := $(TOP_WORK)/skew_late_tap
LATE_TAP_STAGES ?= 6
.PHONY: skew-top-late-tap
skew-top-late-tap: $(TOP_RESULTS)/6_final.odb tests/cases/skew_late_tap.tcl
	mkdir -p $(LATE_TAP_OUT)
	DAMAGE_LEFS="$(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(TILE_RESULTS)/dstx_tile.lef" \
	  DAMAGE_DB=$(TOP_RESULTS)/6_final.odb DAMAGE_OUT=$(abspath $(LATE_TAP_OUT))/6_final_late_tap.odb DAMAGE_STAGES=$(LATE_TAP_STAGES) \
	  $(PNR) -exit -no_init -threads $(FLOW_THREADS) tests/cases/skew_late_tap.tcl > $(LATE_TAP_OUT)/damage.log 2>&1
	! $(MAKE) --no-print-directory skew-top SKEW_TOP_DB=$(LATE_TAP_OUT)/6_final_late_tap.odb SKEW_OUT=$(LATE_TAP_OUT) -o $(TOP_RESULTS)/6_final.odb
	grep -q "^FAIL core_clk" $(LATE_TAP_OUT)/tile.log
