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
