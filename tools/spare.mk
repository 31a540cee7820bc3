# Release 1.3: release 1.1's function at 983.04 MHz with spare cell
# groups, both levels afresh. The tile takes release 1.1's netlist
# (build/eco1/synth) and the top the release's, whose RTL ECO 1 leaves
# unchanged; the release's constraints and scripts serve both, with the
# spare insertion after the first rough placement.

SPARE_DIR := build/spare
SPARE_TILE_WORK := $(abspath $(SPARE_DIR)/tile)
SPARE_TOP_WORK := $(abspath $(SPARE_DIR)/top)
SPARE_TILE_RESULTS := $(SPARE_TILE_WORK)/results/asap7/dstx_tile/base
SPARE_TOP_RESULTS := $(SPARE_TOP_WORK)/results/asap7/dstx_top/base
SPARE_TILE_REPORTS := $(SPARE_TILE_WORK)/reports/asap7/dstx_tile/base
SPARE_TOP_REPORTS := $(SPARE_TOP_WORK)/reports/asap7/dstx_top/base
SPARE_VARIABLES = TILE_WORK=$(SPARE_TILE_WORK) TOP_WORK=$(SPARE_TOP_WORK) \
  TILE_NETLIST=$(ECO_TILE_OUT)/synth.v TOP_NETLIST=$(TOP_OUT)/synth.v \
  TILE_CONFIG=flow/spare/tile/config.mk TOP_CONFIG=flow/spare/top/config.mk \
  PLACED_TILE=$(SPARE_TILE_RESULTS) PLACED_TOP=$(SPARE_TOP_RESULTS) TOP_ROUTE_REPORT_TCL=flow/spare/top/route_report.tcl
ON_SPARE = $(MAKE) --no-print-directory $(SPARE_VARIABLES)

.PHONY: spare-place-tile spare-route-tile spare-place-top spare-route-top
spare-place-tile: $(ECO_TILE_OUT)/synth.v
	$(ON_SPARE) place-tile

spare-route-tile: $(ECO_TILE_OUT)/synth.v
	$(ON_SPARE) route-tile

spare-place-top: $(TOP_OUT)/synth.v
	$(ON_SPARE) place-top

spare-route-top: $(TOP_OUT)/synth.v
	$(ON_SPARE) route-top

# Any target of the release's flow on release 1.3, such as spare-flow-tile-floorplan
spare-flow-%:
	$(ON_SPARE) flow-$*

# Sign-off of release 1.3 and the own checks on its layouts. The tile's
# Liberty is written again from its sign-off run's extraction before the
# top is laid out, so the top's tree is balanced against the tile's
# insertion as sign-off sees it.
SPARE_SIGNOFF_TILE := build/signoff/dstx_tile-spare
SPARE_SIGNOFF_TOP := build/signoff/dstx_top-spare

.PHONY: signoff-spare signoff-tile-spare signoff-top-spare spare-checks spare-signoff-views

signoff-spare: signoff-tile-spare signoff-top-spare spare-checks

signoff-tile-spare: spare-route-tile eco-sources
	$(SIGNOFF) run signoff/dstx_tile-spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-spare: signoff-tile-spare spare-tile-signoff-views spare-route-top
	$(SIGNOFF) run signoff/dstx_top-spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The four-state reset check and the latency check run on release 1.1's
# RTL, which release 1.3 shares
spare-checks: spare-layout-checks
	$(MAKE) --no-print-directory eco-reset-x eco-latency ECO_CHECKS=$(SPARE_DIR)/checks

# Views of the tile for the top from sign-off's extraction, one corner a
# session, at stages of their own (6_signoff_CORNER), each with the
# registers' mean clock arrival behind the clock pins, which the top's
# tree reads. The pins' slews are those the top's taps gave them in
# release 1.2's build.
SPARE_TILE_SIGNOFF_VIEWS := $(SPARE_TILE_RESULTS)/signoff_views.done
SPARE_TILE_PIN_SLEW_slow := core_clk 27 ring_clk 27
SPARE_TILE_PIN_SLEW_typical := core_clk 20 ring_clk 20
SPARE_TILE_PIN_SLEW_fast := core_clk 14 ring_clk 14

define spare_tile_signoff_view
	test -s $(SPARE_SIGNOFF_TILE)/parasitics/$(2).spef
	ln -sfn 6_final.odb $(SPARE_TILE_RESULTS)/6_signoff_$(1).odb
	ln -sfn 6_final.sdc $(SPARE_TILE_RESULTS)/6_signoff_$(1).sdc
	cp $(SPARE_SIGNOFF_TILE)/parasitics/$(2).spef $(SPARE_TILE_RESULTS)/6_signoff_$(1).spef
	$(ON_SPARE) flow-tile-run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_signoff_$(1) \
	  ABSTRACT_STAGE=6_signoff_$(1) ABSTRACT_CORNER=$(1) > /dev/null
	test $(SPARE_TILE_RESULTS)/dstx_tile_$(1).lib -nt $(SPARE_TILE_RESULTS)/6_signoff_$(1).spef
	$(ON_SPARE) flow-tile-run RUN_SCRIPT=$(abspath flow/spare/tile/insertion.tcl) RUN_LOG_NAME_STEM=insertion_$(1) \
	  ABSTRACT_STAGE=6_signoff_$(1) ABSTRACT_CORNER=$(1) TILE_PIN_SLEW="$(SPARE_TILE_PIN_SLEW_$(1))" > /dev/null
	cat $(SPARE_TILE_RESULTS)/dstx_tile_$(1)_insertion.txt
endef

$(SPARE_TILE_SIGNOFF_VIEWS): $(SPARE_SIGNOFF_TILE)/report.json flow/tile/abstract.tcl flow/spare/tile/insertion.tcl
	$(call spare_tile_signoff_view,slow,SS)
	$(call spare_tile_signoff_view,typical,TT)
	$(call spare_tile_signoff_view,fast,FF)
	touch $@

.PHONY: spare-tile-signoff-views
spare-tile-signoff-views: $(SPARE_TILE_SIGNOFF_VIEWS)

# Own checks on the routed levels
SPARE_SCAN_NETLISTS := $(SPARE_DIR)/scan_shift/netlist

.PHONY: spare-layout-checks spare-scan-shift spare-vt-share spare-skew spare-track-usage spare-route-reports

spare-layout-checks: spare-check-floorplan-tile spare-check-floorplan-top spare-scan-shift spare-vt-share spare-skew \
  spare-track-usage spare-route-reports spare-check-tile-routed spare-check-top-routed spare-check-bad-input

# Scan shift through every chain of both routed levels, spare flops in
spare-scan-shift:
	$(ON_SPARE) SCAN_NETLISTS=$(SPARE_SCAN_NETLISTS) $(SPARE_SCAN_NETLISTS)/dstx_tile_routed.v $(SPARE_SCAN_NETLISTS)/dstx_top_routed.v
	$(ON_SPARE) scan-shift SCAN_OUT=$(SPARE_DIR)/scan_shift_routed \
	  SCAN_TILE_NETLIST=$(SPARE_SCAN_NETLISTS)/dstx_tile_routed.v SCAN_TOP_NETLIST=$(SPARE_SCAN_NETLISTS)/dstx_top_routed.v

# SLVT share of the function's cells: the spares are counted apart and
# taken out of a copy of each database, which the release's count reads
SPARE_VT_OUT := $(SPARE_DIR)/vt_share

spare-vt-share: $(SPARE_VT_OUT)/tile.counted $(SPARE_VT_OUT)/top.counted
	$(MAKE) --no-print-directory vt-share VT_OUT=$(SPARE_VT_OUT) VT_STAGE=function \
	  TILE_RESULTS=$(SPARE_VT_OUT)/tile TOP_RESULTS=$(SPARE_VT_OUT)/top

$(SPARE_VT_OUT)/tile.counted: $(SPARE_TILE_RESULTS)/6_final.odb flow/spare/spare_counts.tcl
$(SPARE_VT_OUT)/top.counted: $(SPARE_TOP_RESULTS)/6_final.odb flow/spare/spare_counts.tcl
$(SPARE_VT_OUT)/%.counted:
	mkdir -p $(SPARE_VT_OUT)/$*
	ODB_FILE=$(abspath $<) FUNCTION_ODB=$(abspath $(SPARE_VT_OUT)/$*/function.odb) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/spare/spare_counts.tcl > $(SPARE_VT_OUT)/$*.log 2>&1 \
	  || { tail -3 $(SPARE_VT_OUT)/$*.log; exit 1; }
	grep "^Spares" $(SPARE_VT_OUT)/$*.log | tee $@

spare-skew:
	$(ON_SPARE) skew-top

spare-track-usage:
	$(ON_SPARE) track-usage-top TRACK_USAGE_REPORT=$(SPARE_DIR)/top/track_usage.rpt

# Timing and clock slew by mode and corner, and the slice report
spare-route-reports:
	$(ON_SPARE) route-tile-reports route-top-reports

# Flat timing of the top with eight release 1.3 tiles, from the sign-off runs
.PHONY: spare-flat-timing
spare-flat-timing:
	$(ON_SPARE) flat-timing FLAT_OUT=$(SPARE_DIR)/flat FLAT_TILE_SIGNOFF=$(SPARE_SIGNOFF_TILE) FLAT_TOP_SIGNOFF=$(SPARE_SIGNOFF_TOP)

# Equivalence of the placed tile with release 1.1's RTL, on a copy
# without the spare cells: the search finds no partner for a spare flop
# and with them in missed its proof in most tries. Sign-off's equivalence
# checks compare the routed tile with its spares in.
SPARE_EQUIV_PLACED := $(SPARE_DIR)/equiv_placed

.PHONY: spare-equiv-tile-placed
spare-equiv-tile-placed:
	$(ON_SPARE) equiv-tile-placed TILE_OUT=$(ECO_TILE_OUT) TILE_RTL="$(ECO_TILE_RTL)" \
	  EQUIV_NETLIST_FILTER="python3 flow/spare/equiv_netlist.py" \
	  PLACED_NETLIST_DIR=$(SPARE_EQUIV_PLACED) EQUIV_PLACED=$(SPARE_EQUIV_PLACED) PLACED_NETLIST=$(SPARE_EQUIV_PLACED)/dstx_tile_placed.v \
	  -o $(ECO_TILE_OUT)/synth.v -o $(LOOP_OUT)/synth.v

# Flat timing, views and their checks, once both sign-off runs are there
spare-signoff-views:
	$(MAKE) --no-print-directory -k spare-flat-timing spare-views spare-views-check spare-views-check-other-lef

# The placed levels' DEFs, which the routing targets do not write
spare-check-floorplan-tile spare-check-tile-placed spare-check-bad-input: $(SPARE_TILE_RESULTS)/3_place.def
spare-check-floorplan-top spare-check-top-placed: $(SPARE_TOP_RESULTS)/3_place.def
