# Release 1.5: release 1.4's function laid out afresh at both levels for
# lower power at the workload. Both levels take release 1.4's netlists
# (ECO 2's synthesis of the patched RTL) and release 1.3's spare
# insertion; the settings and hooks are release 1.5's own.

LP_DIR := build/lp
LP_TILE_WORK := $(abspath $(LP_DIR)/tile)
LP_TOP_WORK := $(abspath $(LP_DIR)/top)
LP_TILE_RESULTS := $(LP_TILE_WORK)/results/asap7/dstx_tile/base
LP_TOP_RESULTS := $(LP_TOP_WORK)/results/asap7/dstx_top/base
LP_TILE_REPORTS := $(LP_TILE_WORK)/reports/asap7/dstx_tile/base
LP_TOP_REPORTS := $(LP_TOP_WORK)/reports/asap7/dstx_top/base
# Slew at the tile's clock pins from release 1.4's top taps, the worst
# inside the eight tiles in flat timing, by corner
LP_TILE_PIN_SLEW_slow := core_clk 28 ring_clk 43
LP_TILE_PIN_SLEW_typical := core_clk 21 ring_clk 32
LP_TILE_PIN_SLEW_fast := core_clk 18 ring_clk 28
LP_VARIABLES = TILE_PIN_SLEW_slow="$(LP_TILE_PIN_SLEW_slow)" TILE_PIN_SLEW_typical="$(LP_TILE_PIN_SLEW_typical)" \
  TILE_PIN_SLEW_fast="$(LP_TILE_PIN_SLEW_fast)" TILE_ROUTE_REPORT_TCL=flow/lp/tile/route_report.tcl TILE_WORK=$(LP_TILE_WORK) TOP_WORK=$(LP_TOP_WORK) \
  TILE_NETLIST=$(ECO2_SYNTH)/tile/synth.v TOP_NETLIST=$(ECO2_SYNTH)/top/synth.v \
  TILE_CONFIG=flow/lp/tile/config.mk TOP_CONFIG=flow/lp/top/config.mk \
  PLACED_TILE=$(LP_TILE_RESULTS) PLACED_TOP=$(LP_TOP_RESULTS) TOP_ROUTE_REPORT_TCL=flow/spare/top/route_report.tcl
ON_LP = $(MAKE) --no-print-directory $(LP_VARIABLES)

.PHONY: lp-place-tile lp-route-tile lp-place-top lp-route-top
lp-place-tile: $(ECO2_SYNTH)/tile/synth.v
	$(ON_LP) place-tile

lp-route-tile: $(ECO2_SYNTH)/tile/synth.v
	$(ON_LP) route-tile

lp-place-top: $(ECO2_SYNTH)/top/synth.v
	$(ON_LP) place-top

lp-route-top: $(ECO2_SYNTH)/top/synth.v
	$(ON_LP) route-top

# Any target of the release's flow on release 1.5, such as lp-flow-tile-cts
lp-flow-%:
	$(ON_LP) flow-$*

# Power estimate of a stage on sign-off's activity of release 1.4, for
# judging a tree or a repair before routing. LP_ESTIMATE_WORK and
# LP_ESTIMATE_CONFIG pick the level's flow folder and settings (release
# 1.3's tile for comparison: build/spare/tile, flow/spare/tile/config.mk).
LP_ESTIMATE_WORK ?= $(LP_TILE_WORK)
LP_ESTIMATE_CONFIG ?= flow/lp/tile/config.mk
LP_ESTIMATE_STAGE ?= 4_cts
LP_ESTIMATE_SDC ?= constraints/dstx_tile_func.sdc
LP_ESTIMATE_ACTIVITY ?= build/signoff/dstx_tile-eco2/activity/activity.tcl

.PHONY: lp-estimate
lp-estimate:
	test -f $(LP_ESTIMATE_ACTIVITY)
	$(ORFS) DESIGN_CONFIG=$(abspath $(LP_ESTIMATE_CONFIG)) WORK_HOME=$(abspath $(LP_ESTIMATE_WORK)) run \
	  RUN_SCRIPT=$(abspath flow/lp/estimate_power.tcl) RUN_LOG_NAME_STEM=estimate_$(LP_ESTIMATE_STAGE) \
	  ESTIMATE_STAGE=$(LP_ESTIMATE_STAGE) ESTIMATE_SDC=$(abspath $(LP_ESTIMATE_SDC)) \
	  ESTIMATE_ACTIVITY=$(abspath $(LP_ESTIMATE_ACTIVITY)) ESTIMATE_DETAIL=$(LP_ESTIMATE_DETAIL) > /dev/null
	grep -E "^Estimate|^Clock|^Sequential|^Combinational|^Total|^Macro" \
	  $(LP_ESTIMATE_WORK)/logs/asap7/*/base/estimate_$(LP_ESTIMATE_STAGE).log

# Any script in the flow's setting of a level, without restarting its
# stages, such as a report on release 1.3's or 1.5's tile
LP_RUN_WORK ?= $(LP_TILE_WORK)
LP_RUN_CONFIG ?= flow/lp/tile/config.mk
.PHONY: lp-run
lp-run:
	$(ORFS) DESIGN_CONFIG=$(abspath $(LP_RUN_CONFIG)) WORK_HOME=$(abspath $(LP_RUN_WORK)) run RUN_SCRIPT=$(abspath $(LP_RUN_SCRIPT)) \
	  RUN_LOG_NAME_STEM=$(notdir $(basename $(LP_RUN_SCRIPT)))

# Sign-off of release 1.5 and its own checks. The tile's views are
# written again from its sign-off run's extraction before the top is
# laid out, as in release 1.3, with the slew that release 1.4's top taps
# give the clock pins.
LP_SIGNOFF_TILE := build/signoff/dstx_tile-lp
LP_SIGNOFF_TOP := build/signoff/dstx_top-lp
LP_TILE_SIGNOFF_VIEWS := $(LP_TILE_RESULTS)/signoff_views.done

define lp_tile_signoff_view
	test -s $(LP_SIGNOFF_TILE)/parasitics/$(2).spef
	ln -sfn 6_final.odb $(LP_TILE_RESULTS)/6_signoff_$(1).odb
	ln -sfn 6_final.sdc $(LP_TILE_RESULTS)/6_signoff_$(1).sdc
	cp $(LP_SIGNOFF_TILE)/parasitics/$(2).spef $(LP_TILE_RESULTS)/6_signoff_$(1).spef
	$(ON_LP) flow-tile-run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_signoff_$(1) \
	  ABSTRACT_STAGE=6_signoff_$(1) ABSTRACT_CORNER=$(1) > /dev/null
	test $(LP_TILE_RESULTS)/dstx_tile_$(1).lib -nt $(LP_TILE_RESULTS)/6_signoff_$(1).spef
	$(ON_LP) flow-tile-run RUN_SCRIPT=$(abspath flow/spare/tile/insertion.tcl) RUN_LOG_NAME_STEM=insertion_$(1) \
	  ABSTRACT_STAGE=6_signoff_$(1) ABSTRACT_CORNER=$(1) TILE_PIN_SLEW="$(LP_TILE_PIN_SLEW_$(1))" > /dev/null
	cat $(LP_TILE_RESULTS)/dstx_tile_$(1)_insertion.txt
endef

$(LP_TILE_SIGNOFF_VIEWS): $(LP_SIGNOFF_TILE)/report.json flow/tile/abstract.tcl flow/spare/tile/insertion.tcl
	$(call lp_tile_signoff_view,slow,SS)
	$(call lp_tile_signoff_view,typical,TT)
	$(call lp_tile_signoff_view,fast,FF)
	touch $@

.PHONY: lp-tile-signoff-views lp-tile-flow-insertion
lp-tile-signoff-views: $(LP_TILE_SIGNOFF_VIEWS)

# While the tile's sign-off runs: insertion from the flow's extraction,
# for trying the top early
lp-tile-flow-insertion:
	$(foreach corner,slow typical fast,$(ON_LP) flow-tile-run RUN_SCRIPT=$(abspath flow/spare/tile/insertion.tcl) \
	  RUN_LOG_NAME_STEM=insertion_$(corner) ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(corner) \
	  TILE_PIN_SLEW="$(LP_TILE_PIN_SLEW_$(corner))" > /dev/null && cat $(LP_TILE_RESULTS)/dstx_tile_$(corner)_insertion.txt &&) true

.PHONY: signoff-lp signoff-tile-lp signoff-top-lp lp-own-checks lp-layout-checks lp-signoff-views

signoff-tile-lp: lp-route-tile eco2-synth
	$(SIGNOFF) run signoff/dstx_tile-lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-lp: signoff-tile-lp lp-tile-signoff-views lp-route-top
	$(SIGNOFF) run signoff/dstx_top-lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.5: both levels afresh, their sign-off with the release bars
# and the own checks on their layouts. The checks against release 1.4
# read its sign-off runs, and the four-state reset check and the latency
# check run on release 1.4's RTL, which release 1.5 shares; in make
# signoff these come after every stream (lp-signoff-views), so they never
# race release 1.4's own.
signoff-lp: signoff-tile-lp signoff-top-lp lp-layout-checks

.PHONY: lp-compare-checks
lp-compare-checks: eco2-reset-x eco2-latency lp-checks lp-checks-bad-input lp-power lp-power-bad-input lp-shift-power

lp-own-checks: lp-layout-checks lp-compare-checks

LP_CHECK_DIR := $(LP_DIR)/checks
LP_SCAN_NETLISTS := $(LP_DIR)/scan_shift/netlist
LP_TOP_LEFS = $(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(LP_TILE_RESULTS)/dstx_tile.lef

.PHONY: lp-check-floorplan-tile lp-check-floorplan-top lp-scan-shift lp-vt-share lp-skew lp-track-usage lp-route-reports \
  lp-spare-check-tile lp-spare-check-top lp-flat-timing

lp-layout-checks: lp-check-floorplan-tile lp-check-floorplan-top lp-scan-shift lp-vt-share lp-skew lp-track-usage \
  lp-route-reports lp-spare-check-tile lp-spare-check-top

# The placed levels against the floorplan and scan targets
define lp_check_floorplan
	mkdir -p $(LP_CHECK_DIR)
	CHECK_LEVEL=$(1) CHECK_CONFIG=flow/lp/$(1)/config.mk CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > $(LP_CHECK_DIR)/floorplan_$(1).log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(LP_CHECK_DIR)/floorplan_$(1).log; exit $$status
endef

lp-check-floorplan-tile: $(LP_TILE_RESULTS)/3_place.def
	$(call lp_check_floorplan,tile,$<,$(CELL_LEFS))

lp-check-floorplan-top: $(LP_TOP_RESULTS)/3_place.def
	$(call lp_check_floorplan,top,$<,$(LP_TOP_LEFS))

# Scan shift through every chain of both routed levels, spare flops in
lp-scan-shift:
	$(ON_LP) SCAN_NETLISTS=$(LP_SCAN_NETLISTS) $(LP_SCAN_NETLISTS)/dstx_tile_routed.v $(LP_SCAN_NETLISTS)/dstx_top_routed.v
	$(ON_LP) scan-shift SCAN_OUT=$(LP_DIR)/scan_shift_routed \
	  SCAN_TILE_NETLIST=$(LP_SCAN_NETLISTS)/dstx_tile_routed.v SCAN_TOP_NETLIST=$(LP_SCAN_NETLISTS)/dstx_top_routed.v

# SLVT share of the function's cells, the spares counted apart
LP_VT_OUT := $(LP_DIR)/vt_share

lp-vt-share: $(LP_VT_OUT)/tile.counted $(LP_VT_OUT)/top.counted
	$(MAKE) --no-print-directory vt-share VT_OUT=$(LP_VT_OUT) VT_STAGE=function \
	  TILE_RESULTS=$(LP_VT_OUT)/tile TOP_RESULTS=$(LP_VT_OUT)/top

$(LP_VT_OUT)/tile.counted: $(LP_TILE_RESULTS)/6_final.odb flow/spare/spare_counts.tcl
$(LP_VT_OUT)/top.counted: $(LP_TOP_RESULTS)/6_final.odb flow/spare/spare_counts.tcl
$(LP_VT_OUT)/%.counted:
	mkdir -p $(LP_VT_OUT)/$*
	ODB_FILE=$(abspath $<) FUNCTION_ODB=$(abspath $(LP_VT_OUT)/$*/function.odb) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/spare/spare_counts.tcl > $(LP_VT_OUT)/$*.log 2>&1 \
	  || { tail -3 $(LP_VT_OUT)/$*.log; exit 1; }
	grep "^Spares" $(LP_VT_OUT)/$*.log | tee $@

lp-skew:
	$(ON_LP) skew-top SKEW_OUT=$(LP_DIR)/skew

lp-track-usage:
	$(ON_LP) track-usage-top TRACK_USAGE_REPORT=$(LP_DIR)/top/track_usage.rpt

# Timing and clock slew by mode and corner (the tile's with the top's
# tap slew at its clock pins), and the slice report
lp-route-reports:
	$(ON_LP) route-tile-reports route-top-reports

# Spare groups of the routed levels against their maps
lp-spare-check-tile:
	$(MAKE) --no-print-directory spare-check-tile-routed SPARE_TILE_RESULTS=$(LP_TILE_RESULTS) SPARE_CHECKS=$(LP_CHECK_DIR)/spare

lp-spare-check-top:
	$(MAKE) --no-print-directory spare-check-top-routed SPARE_TILE_RESULTS=$(LP_TILE_RESULTS) SPARE_TOP_RESULTS=$(LP_TOP_RESULTS) \
	  SPARE_CHECKS=$(LP_CHECK_DIR)/spare

# Flat timing of the top with eight release 1.5 tiles, from the sign-off
# runs, with the clock slew at every clock pin inside the tiles
lp-flat-timing:
	$(ON_LP) flat-timing FLAT_OUT=$(LP_DIR)/flat FLAT_TILE_SIGNOFF=$(LP_SIGNOFF_TILE) FLAT_TOP_SIGNOFF=$(LP_SIGNOFF_TOP) \
	  FLAT_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) FLAT_SCRIPT=flow/lp/flat_timing.tcl

# Hand-off views of release 1.5 beside the others', with release 1.3's
# view rules and the tile LEF compared with release 1.1's
LP_VIEWS_OUT := build/views/lp
LP_VIEWS_VARIABLES = VIEWS_OUT=$(LP_VIEWS_OUT) \
  VIEWS_TILE_SIGNOFF=$(LP_SIGNOFF_TILE) VIEWS_TOP_SIGNOFF=$(LP_SIGNOFF_TOP) \
  VIEWS_TILE_RESULTS=$(LP_TILE_RESULTS) VIEWS_TILE_REPORTS=$(LP_TILE_REPORTS) VIEWS_TOP_RESULTS=$(LP_TOP_RESULTS) \
  VIEWS_FLAT=$(LP_DIR)/flat VIEWS_MANIFEST_SCRIPT="flow/spare/views.py manifest" \
  VIEWS_CHECK_SCRIPT="flow/spare/views.py check $(foreach lef,$(SPARE_RELEASE_LEFS),--release-lef $(lef))"
LP_MAP_VIEWS := $(LP_VIEWS_OUT)/spare/dstx_tile_spare_map.csv $(LP_VIEWS_OUT)/spare/dstx_top_spare_map.csv

.PHONY: lp-views lp-views-check
lp-views: $(LP_MAP_VIEWS)
	$(MAKE) --no-print-directory views $(LP_VIEWS_VARIABLES)

$(LP_VIEWS_OUT)/spare/dstx_tile_spare_map.csv: $(LP_TILE_RESULTS)/spare_map.csv
$(LP_VIEWS_OUT)/spare/dstx_top_spare_map.csv: $(LP_TOP_RESULTS)/spare_map.csv
$(LP_MAP_VIEWS):
	mkdir -p $(@D)
	test -s $<
	cp $< $@

lp-views-check:
	$(MAKE) --no-print-directory views-check $(LP_VIEWS_VARIABLES)

# make views, run by hand, builds release 1.5's views too
ifeq ($(MAKELEVEL),0)
views: lp-views
endif

# The checks against release 1.4, flat timing, views and their check,
# once every sign-off run is there
lp-signoff-views:
	$(MAKE) --no-print-directory -k lp-compare-checks lp-flat-timing lp-flat-slew-bad-input lp-views lp-views-check

# The placed levels' DEFs, which the routing targets do not write
$(LP_TILE_RESULTS)/3_place.def: $(LP_TILE_RESULTS)/3_place.odb
$(LP_TOP_RESULTS)/3_place.def: $(LP_TOP_RESULTS)/3_place.odb

# Equivalence of the placed tile with release 1.4's RTL, on a copy
# without the spare cells, as for release 1.3
LP_EQUIV_PLACED := $(LP_DIR)/equiv_placed

.PHONY: lp-equiv-tile-placed
lp-equiv-tile-placed:
	$(ON_LP) equiv-tile-placed TILE_OUT=$(ECO2_SYNTH)/tile TILE_RTL="$(ECO2_TILE_RTL)" \
	  EQUIV_NETLIST_FILTER="python3 flow/spare/equiv_netlist.py" \
	  PLACED_NETLIST_DIR=$(LP_EQUIV_PLACED) EQUIV_PLACED=$(LP_EQUIV_PLACED) PLACED_NETLIST=$(LP_EQUIV_PLACED)/dstx_tile_placed.v \
	  -o $(ECO2_SYNTH)/tile/synth.v -o $(LOOP_OUT)/synth.v

# The flat clock slew check on a bad input: release 1.5's tile with the
# capacitance of its clock nets tripled, timed in the functional mode at
# the slow corner. The target passes when the check fails on pins inside
# the tiles.
LP_FLAT_BAD := $(LP_DIR)/flat_bad
.PHONY: lp-flat-slew-bad-input
lp-flat-slew-bad-input:
	rm -rf $(LP_FLAT_BAD)
	mkdir -p $(LP_FLAT_BAD)/tile/layout $(LP_FLAT_BAD)/tile/parasitics
	ln -s $(abspath $(LP_SIGNOFF_TILE))/layout/final.v $(LP_FLAT_BAD)/tile/layout/final.v
	tclsh tests/cases/scale_clock_spef.tcl $(LP_SIGNOFF_TILE)/parasitics/SS.spef 3 $(LP_FLAT_BAD)/tile/parasitics/SS.spef
	$(ON_LP) $(LP_FLAT_BAD)/out/func_slow.rpt FLAT_OUT=$(LP_FLAT_BAD)/out FLAT_TILE_SIGNOFF=$(LP_FLAT_BAD)/tile \
	  FLAT_TOP_SIGNOFF=$(LP_SIGNOFF_TOP) FLAT_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) FLAT_SCRIPT=flow/lp/flat_timing.tcl
	grep "clock slew:" $(LP_FLAT_BAD)/out/func_slow.rpt
	grep -q "^FAIL func slow" $(LP_FLAT_BAD)/out/func_slow.rpt
	! grep -q "slew: worst .* in the tiles and at their pins, 0 pins over" $(LP_FLAT_BAD)/out/func_slow.rpt
