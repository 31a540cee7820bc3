# Release 1.5 against release 1.4: setup endpoints below the reserve,
# the top's pins and the spare flops' clock arrival at FF

OPENROAD ?= openroad
LP_CHECKS ?= build/lp/checks
LP_NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LP_KIT_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
LP_CELL_LEFS ?= $(LP_KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(LP_KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Base release (1.4) and new release (1.5). A results folder holds the
# level's final DEF and spare map, and the tile's also its timing views
# and LEF, which the top reads.
LP_BASE_TILE_SIGNOFF ?= build/signoff/dstx_tile-eco2
LP_BASE_TOP_SIGNOFF ?= build/signoff/dstx_top-eco2
LP_BASE_TILE_RESULTS ?= build/eco2/tile/results/asap7/dstx_tile/base
LP_BASE_TOP_RESULTS ?= build/eco2/top/results/asap7/dstx_top/base
LP_NEW_TILE_SIGNOFF ?= build/signoff/dstx_tile-lp
LP_NEW_TOP_SIGNOFF ?= build/signoff/dstx_top-lp
LP_NEW_TILE_RESULTS ?= build/lp/tile/results/asap7/dstx_tile/base
LP_NEW_TOP_RESULTS ?= build/lp/top/results/asap7/dstx_top/base

lp_signoff = $(if $(filter tile,$(2)),$(LP_$(1)_TILE_SIGNOFF),$(LP_$(1)_TOP_SIGNOFF))
lp_results = $(if $(filter tile,$(2)),$(LP_$(1)_TILE_RESULTS),$(LP_$(1)_TOP_RESULTS))

# Liberty of a corner (1: SS or FF, 2: level, 3: tile results, 4: the
# tile view's corner) and LEFs of a level (1: level, 2: tile results).
# The top reads its tiles as the tile's own timing view.
lp_libs = $(foreach flavor,RVT LVT SLVT,\
	$(foreach group,SIMPLE AO OA,$(LP_NLDM)/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_211120.lib.gz) \
	$(LP_NLDM)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
	$(LP_NLDM)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib) \
	$(if $(filter top,$(2)),$(LP_NLDM)/fakeram7_256x32.lib $(3)/dstx_tile_$(4).lib)
lp_lefs = $(LP_CELL_LEFS) $(if $(filter top,$(1)),$(LP_KIT_LEF)/fakeram7_256x32.lef $(2)/dstx_tile.lef)

# A check's session passes only with exit 0 and a report that ends in PASS.
lp_verdict = status=$$?; tail -n 1 $(1) 2>/dev/null || tail -n 5 $(1:.rpt=.log); \
	[ $$status -eq 0 ] && tail -n 1 $(1) | grep -q "^PASS "

# Reserve session (1: BASE or NEW, 2: level, 3: mode, 4: report,
# 5: base report, 6: parasitics in place of sign-off's)
lp_reserve = mkdir -p $(dir $(4)) && \
	RESERVE_LEFS="$(call lp_lefs,$(2),$(LP_$(1)_TILE_RESULTS))" \
	RESERVE_LIBS="$(call lp_libs,SS,$(2),$(LP_$(1)_TILE_RESULTS),slow)" \
	RESERVE_DEF=$(call lp_signoff,$(1),$(2))/layout/final.def \
	RESERVE_SPEF=$(or $(6),$(call lp_signoff,$(1),$(2))/parasitics/SS.spef) \
	RESERVE_SDC=constraints/dstx_$(2)_$(3).sdc RESERVE_MODE=$(3) RESERVE_REPORT=$(4) RESERVE_BASE=$(5) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/lp/reserve_endpoints.tcl > $(4:.rpt=.log) 2>&1; \
	$(call lp_verdict,$(4))

# Spare arrival session (1: BASE or NEW, 2: level, 3: report, 4: base report)
lp_arrival = mkdir -p $(dir $(3)) && \
	ARRIVAL_LEFS="$(call lp_lefs,$(2),$(LP_$(1)_TILE_RESULTS))" \
	ARRIVAL_LIBS="$(call lp_libs,FF,$(2),$(LP_$(1)_TILE_RESULTS),fast)" \
	ARRIVAL_DEF=$(call lp_signoff,$(1),$(2))/layout/final.def \
	ARRIVAL_SPEF=$(call lp_signoff,$(1),$(2))/parasitics/FF.spef \
	ARRIVAL_SDC=constraints/dstx_$(2)_func.sdc ARRIVAL_MAP=$(call lp_results,$(1),$(2))/spare_map.csv \
	ARRIVAL_BUFFER_LIB=$(LP_NLDM)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	ARRIVAL_REPORT=$(3) ARRIVAL_BASE=$(4) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/lp/spare_arrival.tcl > $(3:.rpt=.log) 2>&1; \
	$(call lp_verdict,$(3))

# Base reports are kept while their inputs stand, and a failed one is
# removed, so that no comparison reads it.
define lp_level_rules
$(LP_CHECKS)/base/reserve_$(1)_func.rpt $(LP_CHECKS)/base/reserve_$(1)_shift.rpt: $(LP_CHECKS)/base/reserve_$(1)_%.rpt: \
  flow/lp/reserve_endpoints.tcl constraints/dstx_$(1)_%.sdc \
  $(wildcard $(call lp_signoff,BASE,$(1))/layout/final.def $(call lp_signoff,BASE,$(1))/parasitics/SS.spef)
	@$$(call lp_reserve,BASE,$(1),$$*,$$@,) || { rm -f $$@; exit 1; }

$(LP_CHECKS)/base/arrival_$(1).rpt: flow/lp/spare_arrival.tcl constraints/dstx_$(1)_func.sdc \
  $(wildcard $(call lp_signoff,BASE,$(1))/layout/final.def $(call lp_signoff,BASE,$(1))/parasitics/FF.spef)
	@$$(call lp_arrival,BASE,$(1),$$@,) || { rm -f $$@; exit 1; }

.PHONY: lp-reserve-$(1) lp-spare-arrival-$(1)
lp-reserve-$(1): $(LP_CHECKS)/base/reserve_$(1)_func.rpt $(LP_CHECKS)/base/reserve_$(1)_shift.rpt
	@$$(call lp_reserve,NEW,$(1),func,$(LP_CHECKS)/reserve_$(1)_func.rpt,$(LP_CHECKS)/base/reserve_$(1)_func.rpt)
	@$$(call lp_reserve,NEW,$(1),shift,$(LP_CHECKS)/reserve_$(1)_shift.rpt,$(LP_CHECKS)/base/reserve_$(1)_shift.rpt)

lp-spare-arrival-$(1): $(LP_CHECKS)/base/arrival_$(1).rpt
	@$$(call lp_arrival,NEW,$(1),$(LP_CHECKS)/arrival_$(1).rpt,$(LP_CHECKS)/base/arrival_$(1).rpt)
endef
$(foreach level,tile top,$(eval $(call lp_level_rules,$(level))))

# The top's pins in the flow's final DEF and in the one sign-off read
.PHONY: lp-pins
lp-pins:
	@mkdir -p $(LP_CHECKS)
	@python3 flow/lp/pin_compare.py $(LP_BASE_TOP_RESULTS)/6_final.def $(LP_NEW_TOP_RESULTS)/6_final.def > $(LP_CHECKS)/pins_top.rpt; \
	status=$$?; tail -n 1 $(LP_CHECKS)/pins_top.rpt; exit $$status
	@python3 flow/lp/pin_compare.py $(LP_BASE_TOP_RESULTS)/6_final.def $(LP_NEW_TOP_SIGNOFF)/layout/final.def > $(LP_CHECKS)/pins_top_signoff.rpt; \
	status=$$?; tail -n 1 $(LP_CHECKS)/pins_top_signoff.rpt; exit $$status

.PHONY: lp-reserve lp-spare-arrival lp-checks
lp-reserve: lp-reserve-tile lp-reserve-top
lp-spare-arrival: lp-spare-arrival-tile lp-spare-arrival-top
lp-checks: lp-reserve lp-pins lp-spare-arrival

# Bad inputs, each made from the base release. A target passes only
# when the check fails on its input with the error it was made for.
LP_BAD = $(LP_CHECKS)/bad_input
LP_BAD_SCALE ?= 1.5
LP_BAD_PIN ?= ser_data[0]

# The tile's slow parasitics scaled up push more endpoints under the
# reserve than the base has.
.PHONY: lp-reserve-bad-input lp-pins-bad-input lp-spare-arrival-bad-input lp-checks-bad-input
lp-reserve-bad-input: $(LP_CHECKS)/base/reserve_tile_func.rpt
	mkdir -p $(LP_BAD)
	tclsh tests/cases/scale_spef.tcl $(LP_BASE_TILE_SIGNOFF)/parasitics/SS.spef $(LP_BAD_SCALE) $(LP_BAD)/tile_SS_scaled.spef
	@$(call lp_reserve,BASE,tile,func,$(LP_BAD)/reserve_tile_scaled.rpt,$<,$(LP_BAD)/tile_SS_scaled.spef) \
	  && { echo "reserve: the check passed on parasitics scaled by $(LP_BAD_SCALE)"; exit 1; } || true
	@grep "^ERROR: .* more than the base's" $(LP_BAD)/reserve_tile_scaled.rpt
	@echo "RESERVE BAD INPUT PASS: the check failed on the scaled parasitics"

# One top pin moved by one routing track
lp-pins-bad-input:
	mkdir -p $(LP_BAD)
	python3 tests/cases/pin_moved.py --def $(LP_BASE_TOP_RESULTS)/6_final.def --pin '$(LP_BAD_PIN)' --out $(LP_BAD)/pin_moved.def
	@python3 flow/lp/pin_compare.py $(LP_BASE_TOP_RESULTS)/6_final.def $(LP_BAD)/pin_moved.def > $(LP_BAD)/pin_moved.rpt \
	  && { cat $(LP_BAD)/pin_moved.rpt; echo "pins: the comparison passed on a moved pin"; exit 1; } || true
	@grep "^DIFF " $(LP_BAD)/pin_moved.rpt; tail -n 1 $(LP_BAD)/pin_moved.rpt
	@tail -n 1 $(LP_BAD)/pin_moved.rpt | grep -qF "FAIL: 1 differences, 1 pins differ ($(LP_BAD_PIN))" \
	  || { echo "pins: the comparison did not name $(LP_BAD_PIN) alone"; exit 1; }
	@echo "PINS BAD INPUT PASS: the comparison failed on $(LP_BAD_PIN) moved by one track"

# The top's base report with a worst difference a fifth of the real one
lp-spare-arrival-bad-input: $(LP_CHECKS)/base/arrival_top.rpt
	mkdir -p $(LP_BAD)
	python3 tests/cases/arrival_base_small.py --report $< --out $(LP_BAD)/arrival_top_small_base.rpt
	@$(call lp_arrival,BASE,top,$(LP_BAD)/arrival_top.rpt,$(LP_BAD)/arrival_top_small_base.rpt) \
	  && { echo "spare arrival: the check passed against a smaller base figure"; exit 1; } || true
	@grep "^ERROR: worst difference .* exceeds the base's" $(LP_BAD)/arrival_top.rpt
	@echo "SPARE ARRIVAL BAD INPUT PASS: the check failed against the smaller base figure"

lp-checks-bad-input: lp-reserve-bad-input lp-pins-bad-input lp-spare-arrival-bad-input
