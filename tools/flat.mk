# Flat timing of the top with all eight tiles on laypnr, from the two
# levels' sign-off runs, one mode at one corner a session

FLAT_TOP_SIGNOFF ?= build/signoff/dstx_top
FLAT_TILE_SIGNOFF ?= build/signoff/dstx_tile
FLAT_OUT ?= build/flat
FLAT_THREADS ?= 8
FLAT_PATHS ?= 20
FLAT_TILE_COUNT ?= 8
FLAT_CLOCK_SLEW_LIMIT ?=
FLAT_SCRIPT ?= flow/common/flat_timing.tcl
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Sign-off's names of the corners, and their Liberty
flat_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
flat_libs = $(foreach flavor,RVT LVT SLVT,\
	$(foreach group,SIMPLE AO OA,$(NLDM)/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib) \
	$(NLDM)/fakeram7_256x32.lib

# Parasitics of a level (1: its sign-off folder, 2: level, 3: corner):
# sign-off's own extraction where the run wrote one, else ours of the
# same layout with the same rules
flat_spef = $(or $(wildcard $(1)/parasitics/$(call flat_tag,$(3)).spef),$(FLAT_OUT)/$(2)/extracted.spef)
flat_origin = $(if $(wildcard $(1)/parasitics/$(call flat_tag,$(3)).spef),sign-off,own extraction)

# A missing netlist or layout fails the check, never a silent pass.
.PHONY: flat-inputs
flat-inputs:
	@for file in $(FLAT_TOP_SIGNOFF)/layout/final.v $(FLAT_TILE_SIGNOFF)/layout/final.v; do \
	  test -f $$file || { echo "flat timing: no $$file; run that level's sign-off first"; exit 1; }; \
	done
	@for level in $(FLAT_TOP_SIGNOFF) $(FLAT_TILE_SIGNOFF); do \
	  for tag in SS TT FF; do \
	    test -f $$level/parasitics/$$tag.spef || test -f $$level/layout/final.odb || \
	      { echo "flat timing: neither $$level/parasitics/$$tag.spef nor $$level/layout/final.odb"; exit 1; }; \
	  done; \
	done

$(FLAT_OUT)/top/extracted.spef: $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.odb) flow/common/extract.tcl
$(FLAT_OUT)/tile/extracted.spef: $(wildcard $(FLAT_TILE_SIGNOFF)/layout/final.odb) flow/common/extract.tcl
$(FLAT_OUT)/top/extracted.spef $(FLAT_OUT)/tile/extracted.spef:
	test -f "$<"
	mkdir -p $(@D)
	EXTRACT_DB=$< EXTRACT_RULES=$(FLAT_RULES) EXTRACT_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(FLAT_THREADS) -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -5 $(@D)/extract.log; rm -f $@; exit 1; }

# One session (1: mode, 2: corner, 3: top SPEF, 4: tile SPEF, 5: report,
# 6 and 7: whose extraction each SPEF is).
# The report is kept with its verdict, PASS or FAIL; a session that
# ends without one fails here. A clock slew limit in ps, when given,
# adds the slew at every clock pin of both levels to the verdict.
flat_session = mkdir -p $(dir $(5)) && \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(call flat_tag,$(2)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_TILE_NETLIST=$(FLAT_TILE_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF=$(3) FLAT_TILE_SPEF=$(4) FLAT_TOP_ORIGIN="$(6)" FLAT_TILE_ORIGIN="$(7)" FLAT_SDC=$(SDC_DIR)/dstx_top_$(1).sdc \
	FLAT_TILE_CELL=dstx_tile FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORT=$(5) \
	$(if $(FLAT_CLOCK_SLEW_LIMIT),FLAT_CLOCK_SLEW_LIMIT=$(FLAT_CLOCK_SLEW_LIMIT)) \
	$(PNR) -exit -no_init -threads $(FLAT_THREADS) $(FLAT_SCRIPT) > $(5:.rpt=.log) 2>&1; \
	grep -q "^PASS \|^FAIL " $(5) 2>/dev/null || { tail -5 $(5:.rpt=.log); rm -f $(5); echo "flat timing: $(1) $(2) ended without a verdict"; exit 1; }

define flat_report
$(FLAT_OUT)/$(1)_$(2).rpt: $(FLAT_TOP_SIGNOFF)/layout/final.v $(FLAT_TILE_SIGNOFF)/layout/final.v \
  $(call flat_spef,$(FLAT_TOP_SIGNOFF),top,$(2)) $(call flat_spef,$(FLAT_TILE_SIGNOFF),tile,$(2)) \
  $(FLAT_SCRIPT) $(SDC_DIR)/dstx_top_$(1).sdc
	@$$(call flat_session,$(1),$(2),$(call flat_spef,$(FLAT_TOP_SIGNOFF),top,$(2)),$(call flat_spef,$(FLAT_TILE_SIGNOFF),tile,$(2)),$$@,$(call flat_origin,$(FLAT_TOP_SIGNOFF),top,$(2)),$(call flat_origin,$(FLAT_TILE_SIGNOFF),tile,$(2)))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_report,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).rpt))

# Sessions and extractions run one after another, even under make -j,
# so the check keeps to FLAT_THREADS.
.PHONY: flat-timing
.NOTPARALLEL: flat-timing flat-timing-scaled-tile $(FLAT_REPORTS)
flat-timing: flat-inputs $(FLAT_REPORTS)
	@grep -h "^PASS \|^FAIL " $(FLAT_REPORTS)
	@! grep -q "^FAIL " $(FLAT_REPORTS)

# The check on a bad input: the tile's parasitics scaled by FLAT_SCALE,
# timed in the functional mode at the slow corner. The target passes
# when the check fails on it.
FLAT_SCALE ?= 3
FLAT_SCALED_OUT := $(FLAT_OUT)/scaled_tile
.PHONY: flat-timing-scaled-tile
flat-timing-scaled-tile: flat-inputs $(call flat_spef,$(FLAT_TOP_SIGNOFF),top,slow) $(call flat_spef,$(FLAT_TILE_SIGNOFF),tile,slow)
	mkdir -p $(FLAT_SCALED_OUT)
	tclsh tests/cases/scale_spef.tcl $(call flat_spef,$(FLAT_TILE_SIGNOFF),tile,slow) $(FLAT_SCALE) $(FLAT_SCALED_OUT)/tile_SS.spef
	$(call flat_session,func,slow,$(call flat_spef,$(FLAT_TOP_SIGNOFF),top,slow),$(FLAT_SCALED_OUT)/tile_SS.spef,$(FLAT_SCALED_OUT)/func_slow.rpt,$(call flat_origin,$(FLAT_TOP_SIGNOFF),top,slow),scaled by $(FLAT_SCALE))
	grep -h "^FAIL " $(FLAT_SCALED_OUT)/func_slow.rpt
