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
  TILE_PIN_SLEW_fast="$(LP_TILE_PIN_SLEW_fast)" TILE_WORK=$(LP_TILE_WORK) TOP_WORK=$(LP_TOP_WORK) \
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
