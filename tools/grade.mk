# Speed grade 1105.92 MHz: both levels afresh from release 1.1's RTL
# (the release's RTL with ECO 1's patch, in build/eco1/src), with the
# grade's constraints, flavors and flow settings

GRADE_DIR := build/f1106
GRADE_SDC_DIR := constraints/f1106

# Threshold flavors that new logic may take: the loop's whole cone in
# SLVT, the rest in LVT
GRADE_LOOP_FLAVORS ?= SLVT
GRADE_TILE_FLAVORS ?= LVT
GRADE_TOP_FLAVORS ?= LVT

# Modulator loop alone
GRADE_LOOP_OUT := $(GRADE_DIR)/dstx_tile/synth/loop
GRADE_LOOP_RTL := $(filter %_pkg.sv,$(ECO_TILE_RTL)) $(ECO_SRC)/$(LOOP_MODULE)

$(GRADE_LOOP_OUT)/synth.v: tools/synth.tcl $(GRADE_SDC_DIR)/dstx_dsm_synth.sdc eco/clip_flags_rtl.patch $(LOOP_RTL) | $(ECO_SRC)/.applied
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_dsm $(@D) "$(GRADE_LOOP_FLAVORS)" - $(GRADE_SDC_DIR)/dstx_dsm_synth.sdc $(GRADE_LOOP_RTL) > $(@D)/synth.log 2>&1

# Tile, with the loop's netlist in place of its RTL
GRADE_TILE_OUT := $(GRADE_DIR)/dstx_tile/synth
GRADE_TILE_SOURCES := $(filter-out $(ECO_SRC)/$(LOOP_MODULE),$(ECO_TILE_RTL)) $(GRADE_LOOP_OUT)/synth.v

$(GRADE_TILE_OUT)/synth.v: tools/synth.tcl $(GRADE_SDC_DIR)/dstx_tile_func.sdc eco/clip_flags_rtl.patch $(TILE_RTL) $(GRADE_LOOP_OUT)/synth.v | $(ECO_SRC)/.applied
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_tile $(@D) "$(GRADE_TILE_FLAVORS)" - $(GRADE_SDC_DIR)/dstx_tile_func.sdc $(GRADE_TILE_SOURCES) > $(@D)/synth.log 2>&1

# Top, with the tile as a hardened block
GRADE_TOP_OUT := $(GRADE_DIR)/dstx_top/synth

$(GRADE_TOP_OUT)/synth.v: tools/synth.tcl $(GRADE_SDC_DIR)/dstx_top_func.sdc eco/clip_flags_rtl.patch $(TOP_RTL) | $(ECO_SRC)/.applied
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_top $(@D) "$(GRADE_TOP_FLAVORS)" - $(GRADE_SDC_DIR)/dstx_top_func.sdc $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1

.PHONY: grade-synth
grade-synth: $(GRADE_TILE_OUT)/synth.v $(GRADE_TOP_OUT)/synth.v

# Layout of both levels: the release's flow targets with the grade's
# folders, netlists, constraints and settings
GRADE_TILE_WORK := $(abspath $(GRADE_DIR)/tile)
GRADE_TOP_WORK := $(abspath $(GRADE_DIR)/top)
GRADE_TILE_RESULTS := $(GRADE_TILE_WORK)/results/asap7/dstx_tile/base
GRADE_TOP_RESULTS := $(GRADE_TOP_WORK)/results/asap7/dstx_top/base
GRADE_VARIABLES = TILE_WORK=$(GRADE_TILE_WORK) TOP_WORK=$(GRADE_TOP_WORK) SDC_DIR=$(GRADE_SDC_DIR) \
  TILE_NETLIST=$(GRADE_TILE_OUT)/synth.v TOP_NETLIST=$(GRADE_TOP_OUT)/synth.v \
  TILE_CONFIG=flow/f1106/tile/config.mk TOP_CONFIG=flow/f1106/top/config.mk
ON_GRADE = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

.PHONY: grade-place-tile grade-route-tile grade-place-top grade-route-top
grade-place-tile: $(GRADE_TILE_OUT)/synth.v
	$(ON_GRADE) place-tile

grade-route-tile: $(GRADE_TILE_OUT)/synth.v
	$(ON_GRADE) route-tile

grade-place-top: $(GRADE_TOP_OUT)/synth.v
	$(ON_GRADE) place-top

grade-route-top: $(GRADE_TOP_OUT)/synth.v
	$(ON_GRADE) route-top

# Any target of the release's flow on the grade, such as grade-flow-tile-floorplan
grade-flow-%:
	$(ON_GRADE) flow-$*

# Own checks on the grade's routed levels, with the release's targets
GRADE_SIGNOFF_TILE := build/signoff/dstx_tile-f1106
GRADE_SIGNOFF_TOP := build/signoff/dstx_top-f1106
GRADE_SCAN_NETLISTS := $(GRADE_DIR)/scan_shift/netlist
GRADE_FLAT_VARIABLES = FLAT_OUT=$(GRADE_DIR)/flat FLAT_TILE_SIGNOFF=$(GRADE_SIGNOFF_TILE) FLAT_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP)

.PHONY: grade-layout-checks grade-scan-shift grade-vt-share grade-skew grade-track-usage grade-flat-timing

grade-layout-checks: grade-check-floorplan-tile grade-check-floorplan-top grade-scan-shift grade-vt-share grade-skew \
  grade-track-usage grade-route-reports

# Scan shift through every chain of both routed grade levels
grade-scan-shift:
	$(ON_GRADE) SCAN_NETLISTS=$(GRADE_SCAN_NETLISTS) $(GRADE_SCAN_NETLISTS)/dstx_tile_routed.v $(GRADE_SCAN_NETLISTS)/dstx_top_routed.v
	$(ON_GRADE) scan-shift SCAN_OUT=$(GRADE_DIR)/scan_shift_routed \
	  SCAN_TILE_NETLIST=$(GRADE_SCAN_NETLISTS)/dstx_tile_routed.v SCAN_TOP_NETLIST=$(GRADE_SCAN_NETLISTS)/dstx_top_routed.v

grade-vt-share:
	$(ON_GRADE) vt-share VT_STAGE=6_final VT_OUT=$(GRADE_DIR)/vt_share

grade-skew:
	$(ON_GRADE) skew-top

grade-track-usage:
	$(ON_GRADE) track-usage-top PLACED_TILE=$(GRADE_TILE_RESULTS) PLACED_TOP=$(GRADE_TOP_RESULTS) \
	  TRACK_USAGE_REPORT=$(GRADE_DIR)/top/track_usage.rpt

# Timing and clock slew by mode and corner, and the slice report
.PHONY: grade-route-reports
grade-route-reports:
	$(ON_GRADE) route-tile-reports route-top-reports

# Flat timing of the top with eight grade tiles, from the grade's
# sign-off runs
grade-flat-timing:
	$(ON_GRADE) flat-timing $(GRADE_FLAT_VARIABLES)

# Equivalence of the grade's placed tile with release 1.1's RTL
GRADE_EQUIV_PLACED := $(GRADE_DIR)/equiv_placed

.PHONY: grade-equiv-tile-placed
grade-equiv-tile-placed:
	$(ON_GRADE) equiv-tile-placed TILE_OUT=$(GRADE_TILE_OUT) LOOP_OUT=$(GRADE_LOOP_OUT) TILE_RTL="$(ECO_TILE_RTL)" \
	  PLACED_NETLIST_DIR=$(GRADE_EQUIV_PLACED) EQUIV_PLACED=$(GRADE_EQUIV_PLACED) PLACED_NETLIST=$(GRADE_EQUIV_PLACED)/dstx_tile_placed.v \
	  -o $(GRADE_TILE_OUT)/synth.v -o $(GRADE_LOOP_OUT)/synth.v

# Views of the grade's tile for the top, written again after the tile's
# sign-off from sign-off's own extraction at each corner, one corner a
# session, as release 1.1's are. Each corner gets a stage of its own
# (6_signoff_CORNER: the routed database, its SDC and that SPEF) for the
# release's abstract script.
GRADE_TILE_SIGNOFF_VIEWS := $(GRADE_TILE_RESULTS)/signoff_views.done

$(GRADE_TILE_SIGNOFF_VIEWS): $(GRADE_SIGNOFF_TILE)/report.json flow/tile/abstract.tcl
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; tag=$${pair##*:}; \
	  test -s $(GRADE_SIGNOFF_TILE)/parasitics/$$tag.spef || exit 1; \
	  ln -sfn 6_final.odb $(GRADE_TILE_RESULTS)/6_signoff_$$corner.odb; \
	  ln -sfn 6_final.sdc $(GRADE_TILE_RESULTS)/6_signoff_$$corner.sdc; \
	  cp $(GRADE_SIGNOFF_TILE)/parasitics/$$tag.spef $(GRADE_TILE_RESULTS)/6_signoff_$$corner.spef; \
	  $(ON_GRADE) flow-tile-run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_signoff_$$corner \
	    ABSTRACT_STAGE=6_signoff_$$corner ABSTRACT_CORNER=$$corner > /dev/null || exit 1; \
	  test $(GRADE_TILE_RESULTS)/dstx_tile_$$corner.lib -nt $(GRADE_TILE_RESULTS)/6_signoff_$$corner.spef || exit 1; \
	done
	touch $@

.PHONY: grade-tile-signoff-views
grade-tile-signoff-views: $(GRADE_TILE_SIGNOFF_VIEWS)
