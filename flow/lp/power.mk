# Power at the workload by group and unit, and power in scan shift, of
# two releases' sign-off runs (each variable: the tile's run, then the top's)

LP_POWER_BASE ?= build/signoff/dstx_tile-eco2 build/signoff/dstx_top-eco2
LP_POWER_NEW ?= build/signoff/dstx_tile-lp build/signoff/dstx_top-lp
LP_POWER_OUT ?= build/lp/figures
LP_POWER_THREADS ?= 4
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

LP_POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
LP_POWER_LIBS := $(foreach flavor,RVT LVT SLVT,\
	$(foreach group,SIMPLE AO OA,$(LP_POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_211120.lib.gz) \
	$(LP_POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_TT_nldm_220122.lib.gz \
	$(LP_POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib)
LP_POWER_LEFS := $(LP_POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(LP_POWER_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
LP_POWER_SRAM := fakeram7_256x32

# The tile's LEF and typical Liberty as the top's sign-off configuration
# names them (1: the top's run folder, 2: lef or lib)
lp_tile_view = $(shell python3 -c "import tomllib; \
	macros = tomllib.load(open('signoff/$(notdir $(1)).toml', 'rb')).get('macro', []); \
	tile = [m for m in macros if m['name'] == 'dstx_tile']; \
	print(tile[0]['lef'] if '$(2)' == 'lef' else tile[0]['lib']['typical']) if tile else None" 2>/dev/null)

# Breakdowns at the workload
.PHONY: lp-power lp-power-base
lp-power: $(LP_POWER_OUT)/power_tile.rst $(LP_POWER_OUT)/power_top.rst
lp-power-base: $(LP_POWER_OUT)/power_tile_base.rst $(LP_POWER_OUT)/power_top_base.rst

$(LP_POWER_OUT)/power_tile.rst: $(addsuffix /report.json,$(word 1,$(LP_POWER_BASE)) $(word 1,$(LP_POWER_NEW)))
$(LP_POWER_OUT)/power_top.rst: $(addsuffix /report.json,$(word 2,$(LP_POWER_BASE)) $(word 2,$(LP_POWER_NEW)))
$(LP_POWER_OUT)/power_tile_base.rst: $(word 1,$(LP_POWER_BASE))/report.json
$(LP_POWER_OUT)/power_top_base.rst: $(word 2,$(LP_POWER_BASE))/report.json
$(LP_POWER_OUT)/power_%.rst: flow/lp/power_breakdown.py
	python3 flow/lp/power_breakdown.py $(dir $(filter %/report.json,$^)) --out $@

# Scan shift (1: base or new, 2: the runs). The top counts each tile
# with the tile's own shift figure.
define lp_shift_power
$(LP_POWER_OUT)/shift_$(1)_tile.rpt: $(word 1,$(2))/report.json flow/lp/shift_power.tcl
	mkdir -p $$(@D)
	SHIFT_LEVEL=dstx_tile SHIFT_LIBS="$(LP_POWER_LIBS)" SHIFT_LEFS="$(LP_POWER_LEFS)" \
	  SHIFT_DEF=$(word 1,$(2))/layout/final.def SHIFT_SPEF=$(word 1,$(2))/parasitics/TT.spef \
	  SHIFT_SDC=constraints/dstx_tile_shift.sdc SHIFT_REPORT=$$@.part \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LP_POWER_THREADS) flow/lp/shift_power.tcl > $$(@:.rpt=.log) 2>&1 \
	  || { tail -3 $$(@:.rpt=.log); rm -f $$@.part; exit 1; }
	mv $$@.part $$@

$(LP_POWER_OUT)/shift_$(1)_top.rpt: $(word 2,$(2))/report.json $(LP_POWER_OUT)/shift_$(1)_tile.rpt flow/lp/shift_power.tcl
	test -n "$(call lp_tile_view,$(word 2,$(2)),lib)" || { echo "shift power: no dstx_tile views in signoff/$(notdir $(word 2,$(2))).toml"; exit 1; }
	tile_mw=$$$$(awk '/^total_mw /{print $$$$2}' $(LP_POWER_OUT)/shift_$(1)_tile.rpt) && test -n "$$$$tile_mw" && \
	SHIFT_LEVEL=dstx_top SHIFT_PARTITION_MW="dstx_tile=$$$$tile_mw" \
	  SHIFT_LIBS="$(LP_POWER_LIBS) $(LP_POWER_PLATFORM)/lib/NLDM/$(LP_POWER_SRAM).lib $(call lp_tile_view,$(word 2,$(2)),lib)" \
	  SHIFT_LEFS="$(LP_POWER_LEFS) $(LP_POWER_PLATFORM)/lef/$(LP_POWER_SRAM).lef $(call lp_tile_view,$(word 2,$(2)),lef)" \
	  SHIFT_DEF=$(word 2,$(2))/layout/final.def SHIFT_SPEF=$(word 2,$(2))/parasitics/TT.spef \
	  SHIFT_SDC=constraints/dstx_top_shift.sdc SHIFT_REPORT=$$@.part \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LP_POWER_THREADS) flow/lp/shift_power.tcl > $$(@:.rpt=.log) 2>&1 \
	  || { tail -3 $$(@:.rpt=.log); rm -f $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(eval $(call lp_shift_power,base,$(LP_POWER_BASE)))
$(eval $(call lp_shift_power,new,$(LP_POWER_NEW)))

.PHONY: lp-shift-power lp-shift-power-base
lp-shift-power: $(foreach release,base new,$(foreach level,tile top,$(LP_POWER_OUT)/shift_$(release)_$(level).rpt))
	@grep -H "^total_mw" $^
lp-shift-power-base: $(LP_POWER_OUT)/shift_base_tile.rpt $(LP_POWER_OUT)/shift_base_top.rpt
	@grep -H "^total_mw" $^

# The breakdown on bad copies of the base tile run: each must fail with
# its expected message.
LP_POWER_BAD := $(LP_POWER_OUT)/bad_input
.PHONY: lp-power-bad-input
lp-power-bad-input:
	rm -rf $(LP_POWER_BAD)
	python3 tests/cases/power_bad_input.py --run $(word 1,$(LP_POWER_BASE)) --out $(LP_POWER_BAD)
	@for expect in $(LP_POWER_BAD)/*.expect; do \
	  case=$${expect%.expect}; \
	  if python3 flow/lp/power_breakdown.py $$case > /dev/null 2> $$case.err; then \
	    echo "power breakdown passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$expect)" $$case.err || { echo "$$case: unexpected message"; cat $$case.err; exit 1; }; \
	  echo "$$(basename $$case): $$(cat $$case.err)"; \
	done
