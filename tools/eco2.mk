# ECO 2 (release 1.4): the idle pattern on a quiet lane, made in metal
# only on release 1.3's routed levels

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/idle_pattern/*.patch))

# Release 1.3's sources (ECO 1's copy) with ECO 2's patches applied
$(ECO2_SRC)/.applied: $(ECO2_PATCHES) $(ECO_SRC)/.applied $(wildcard model/*.py)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim $(ECO_SRC)/tests model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/.applied

# Patched RTL, synthesized as release 1.3's netlists were: the tile
# with the loop's netlist in place of its RTL, the top with the tile as
# a hardened block
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_TILE_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TILE_RTL))
ECO2_TOP_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))

$(ECO2_SYNTH)/tile/synth.v: $(ECO2_SRC)/.applied tools/synth.tcl constraints/dstx_tile_func.sdc $(LOOP_OUT)/synth.v
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_tile $(@D) "$(TILE_FLAVORS)" - constraints/dstx_tile_func.sdc \
	  $(filter-out $(ECO2_SRC)/$(LOOP_MODULE),$(ECO2_TILE_RTL)) $(LOOP_OUT)/synth.v > $(@D)/synth.log 2>&1

$(ECO2_SYNTH)/top/synth.v: $(ECO2_SRC)/.applied tools/synth.tcl constraints/dstx_top_func.sdc
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_top $(@D) "$(TOP_FLAVORS)" - constraints/dstx_top_func.sdc $(ECO2_TOP_RTL) > $(@D)/synth.log 2>&1

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/tile/synth.v $(ECO2_SYNTH)/top/synth.v

# The ECO on each level's routed database: the edit (the level's
# script), routing of the changed nets in a scratch session, the splice
# of their wiring into the patched DEF, its database, then the flow's
# final report, parasitics and GDS
ECO2_TILE_WORK := $(abspath $(ECO2_DIR)/tile)
ECO2_TOP_WORK := $(abspath $(ECO2_DIR)/top)
ECO2_TILE_RESULTS := $(ECO2_TILE_WORK)/results/asap7/dstx_tile/base
ECO2_TOP_RESULTS := $(ECO2_TOP_WORK)/results/asap7/dstx_top/base
ECO2_TILE_REPORTS := $(ECO2_TILE_WORK)/reports/asap7/dstx_tile/base
ECO2_TOP_REPORTS := $(ECO2_TOP_WORK)/reports/asap7/dstx_top/base
ECO2_THREADS ?= 8

ORFS_ECO2_TILE = $(ORFS) NUM_CORES=$(ECO2_THREADS) DESIGN_CONFIG=$(abspath flow/spare/tile/config.mk) WORK_HOME=$(ECO2_TILE_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TILE_OUT)/synth.v) SDC_FILE=$(abspath $(TILE_SDC))
ORFS_ECO2_TOP = $(ORFS) NUM_CORES=$(ECO2_THREADS) DESIGN_CONFIG=$(abspath flow/spare/top/config.mk) WORK_HOME=$(ECO2_TOP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_OUT)/synth.v) SDC_FILE=$(abspath $(TOP_SDC)) TILE_VIEWS=$(ECO2_TILE_RESULTS)

# eco2_layout: level, flow command, start results, results, reports, script
define eco2_layout
$(4)/6_1_fill.odb: $(3)/6_final.odb $(3)/spare_map.csv eco/idle_common.tcl eco/$(6) eco/idle_route.tcl eco/splice_nets.py eco/idle_finish.tcl
	rm -f $$@
	mkdir -p $(4) $(5)
	$(2) run RUN_SCRIPT=$(abspath eco/$(6)) RUN_LOG_NAME_STEM=eco2_edit \
	  ECO_START_ODB=$(3)/6_final.odb ECO_SPARE_MAP=$(3)/spare_map.csv ECO_SPARE_MAP_OUT=$(4)/spare_map.csv \
	  ECO_REPORTS=$(5) ECO_PATCHED_ODB=$(4)/6_eco2_patched.odb ECO_PATCHED_DEF=$(4)/6_eco2_patched.def > /dev/null 2>&1 \
	  || { grep -v "^\[INFO\|^read" $$(dir $(4))../../../logs/asap7/$(1)/base/eco2_edit.log | tail -20; exit 1; }
	$(2) run RUN_SCRIPT=$(abspath eco/idle_route.tcl) RUN_LOG_NAME_STEM=eco2_route \
	  ECO_PATCHED_DEF=$(4)/6_eco2_patched.def ECO_ROUTE_NETS=$(5)/eco2_route_nets.txt ECO_TOP_LAYER=M4 \
	  ECO_TAPS=$(5)/eco2_taps.txt ECO_TAP_NETS=$(5)/eco2_tap_nets.txt \
	  ECO_REPORTS=$(5) ECO_SCRATCH_DEF=$(4)/6_eco2_scratch.def > /dev/null 2>&1 \
	  || { grep -v "^\[INFO\|^read" $$(dir $(4))../../../logs/asap7/$(1)/base/eco2_route.log | tail -20; exit 1; }
	python3 eco/splice_nets.py $(4)/6_eco2_patched.def $(4)/6_eco2_scratch.def $(5)/eco2_route_nets.txt $(4)/6_eco2_spliced.def \
	  --taps $(5)/eco2_tap_nets.txt
	$(2) run RUN_SCRIPT=$(abspath eco/idle_finish.tcl) RUN_LOG_NAME_STEM=eco2_finish ECO_PATCHED_ODB=$(4)/6_eco2_patched.odb \
	  ECO_SPLICED_DEF=$(4)/6_eco2_spliced.def ECO_ROUTE_NETS=$(5)/eco2_route_nets.txt ECO_RESULT_ODB=$$@ > /dev/null 2>&1 \
	  || { grep -v "^\[INFO\|^read" $$(dir $(4))../../../logs/asap7/$(1)/base/eco2_finish.log | tail -20; exit 1; }
	cp $(3)/6_final.sdc $(4)/6_1_fill.sdc
	cat $(5)/eco2_edit.txt

$(4)/6_final.odb: $(4)/6_1_fill.odb
	cp $(4)/6_1_fill.sdc $(4)/6_final.sdc
	$(2) do-6_report do-gds > $(4)/finish.log 2>&1 || { tail -20 $(4)/finish.log; exit 1; }
	test -s $(4)/6_final.gds && test -s $(4)/6_final.def
endef
$(eval $(call eco2_layout,dstx_tile,$(ORFS_ECO2_TILE),$(SPARE_TILE_RESULTS),$(ECO2_TILE_RESULTS),$(ECO2_TILE_REPORTS),idle_tile.tcl))
$(eval $(call eco2_layout,dstx_top,$(ORFS_ECO2_TOP),$(SPARE_TOP_RESULTS),$(ECO2_TOP_RESULTS),$(ECO2_TOP_REPORTS),idle_top.tcl))

.PHONY: eco2-tile-layout eco2-top-layout
eco2-tile-layout: $(ECO2_TILE_RESULTS)/6_final.odb
eco2-top-layout: $(ECO2_TOP_RESULTS)/6_final.odb

# Four-state reset check and latency of ECO 2's top, with the patched RTL
# and tests. The latency verdict reads the patched copy of the model.
ECO2_CHECKS := $(ECO2_DIR)/checks

$(ECO2_CHECKS)/reset_x/pass: $(ECO2_SRC)/.applied
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(ECO2_TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(ECO2_SRC)/tests/reset_x_tb.sv > $(@D)/files.f
	@$(POPPY) sim -f $(@D)/files.f --top reset_x_tb --seed $(POPPY_SEED) --threads 1 > $(@D)/reset_x.log 2>&1; \
	status=$$?; \
	grep -E "^(RESET|PORT|X|FAULT) " $(@D)/reset_x.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(@D)/reset_x.log)" = "RESET X PASS" && tail -n 1 $(@D)/reset_x.log > $@

$(ECO2_CHECKS)/latency/pass: $(ECO2_SRC)/.applied
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(ECO2_TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(ECO2_SRC)/tests/latency_tb.sv > $(@D)/files.f
	@$(POPPY) sim -f $(@D)/files.f --top latency_tb --seed $(POPPY_SEED) --threads 1 > $(@D)/latency.log 2>&1; \
	status=$$?; \
	grep -E "^(QUIET|LANE|FAULT) " $(@D)/latency.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(@D)/latency.log)" = "LATENCY BENCH DONE"
	python3 $(ECO2_SRC)/tests/latency_check.py $(@D)/latency.log --limit $(LATENCY_LIMIT) > $(@D)/verdict.txt; \
	status=$$?; cat $(@D)/verdict.txt; \
	test $$status -eq 0 && tail -n 1 $(@D)/verdict.txt > $@

.PHONY: eco2-reset-x eco2-latency
eco2-reset-x: $(ECO2_CHECKS)/reset_x/pass
eco2-latency: $(ECO2_CHECKS)/latency/pass

# The main bench's reset runs from random start states of the design,
# three seeds each, since sign-off's runs of the RTL start from zeros.
# Run it with make -j to take the six runs side by side.
ECO2_RANDOM_OUT := $(ECO2_CHECKS)/reset_random
ECO2_RANDOM_RESULTS := $(foreach run,core_reset random,$(foreach seed,1 2 3,$(ECO2_RANDOM_OUT)/$(run)-$(seed).result))
ECO2_BENCH_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/dstx_top-eco2.json)

$(ECO2_RANDOM_OUT)/files.f: $(ECO2_SRC)/.applied
	mkdir -p $(@D)
	printf '%s\n' $(ECO2_TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(ECO2_SRC)/tb/dstx_tb_pkg.sv $(ECO2_SRC)/tb/dstx_tb.sv > $@

$(ECO2_RANDOM_OUT)/%.result: $(ECO2_RANDOM_OUT)/files.f
	rm -f $@
	@$(POPPY) sim -f $< --top dstx_tb --seed $(POPPY_SEED) --threads 1 --two-state=random:$(lastword $(subst -, ,$*)) --two-state-module dstx_top \
	  +test=$(firstword $(subst -, ,$*)) +seed=$(lastword $(subst -, ,$*)) +period_ns=$(ECO2_BENCH_PERIOD) > $(@D)/$*.log 2>&1; \
	status=$$?; echo "$* from a random start: $$(tail -n 1 $(@D)/$*.log)"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(@D)/$*.log)" = "BENCH PASS" && touch $@

$(ECO2_RANDOM_OUT)/pass: $(ECO2_RANDOM_RESULTS)
	echo "$(words $^) runs from random starts passed" > $@

.PHONY: eco2-reset-random
eco2-reset-random: $(ECO2_RANDOM_OUT)/pass

# Mutants of the idle pattern against runs of the main bench, in the
# four-state simulator; a survivor or a run that cannot execute fails
ECO2_MUTANT_JOBS ?= 6

$(ECO2_CHECKS)/mutants/pass: $(ECO2_SRC)/.applied tests/eco2_mutants.py tests/eco1_mutants.py designs/dstx_top-eco2.json \
  $(wildcard tests/cases/eco2_mutants/*.patch)
	rm -f $@
	mkdir -p $(@D)
	python3 tests/eco2_mutants.py --source $(ECO2_SRC) --out $(@D) -j $(ECO2_MUTANT_JOBS) \
	  --sim '$(POPPY) sim -f {files} --top {top} --seed $(POPPY_SEED) --threads 1' \
	  $(addprefix --cell-model ,$(KIT_CELL_MODELS)) > $(@D)/mutants.log 2>&1; \
	status=$$?; grep -E "^(KILLED|SURVIVED|ERROR|ECO2)" $(@D)/mutants.log; \
	test $$status -eq 0 && tail -n 1 $(@D)/mutants.log > $@

.PHONY: eco2-mutants
eco2-mutants: $(ECO2_CHECKS)/mutants/pass

# Sign-off of ECO 2's tile, then its views from sign-off's extraction,
# one corner a session, with the registers' mean clock arrival for the
# top's tree, as release 1.3's were written; the top's ECO, its
# parasitics and its sign-off read them
ECO2_SIGNOFF_TILE := build/signoff/dstx_tile-eco2
ECO2_SIGNOFF_TOP := build/signoff/dstx_top-eco2
ECO2_TILE_SIGNOFF_VIEWS := $(ECO2_TILE_RESULTS)/signoff_views.done

define eco2_tile_signoff_view
	test -s $(ECO2_SIGNOFF_TILE)/parasitics/$(2).spef
	ln -sfn 6_final.odb $(ECO2_TILE_RESULTS)/6_signoff_$(1).odb
	ln -sfn 6_final.sdc $(ECO2_TILE_RESULTS)/6_signoff_$(1).sdc
	cp $(ECO2_SIGNOFF_TILE)/parasitics/$(2).spef $(ECO2_TILE_RESULTS)/6_signoff_$(1).spef
	$(ORFS_ECO2_TILE) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_signoff_$(1) \
	  ABSTRACT_STAGE=6_signoff_$(1) ABSTRACT_CORNER=$(1) > /dev/null
	test $(ECO2_TILE_RESULTS)/dstx_tile_$(1).lib -nt $(ECO2_TILE_RESULTS)/6_signoff_$(1).spef
	$(ORFS_ECO2_TILE) run RUN_SCRIPT=$(abspath flow/spare/tile/insertion.tcl) RUN_LOG_NAME_STEM=insertion_$(1) \
	  ABSTRACT_STAGE=6_signoff_$(1) ABSTRACT_CORNER=$(1) TILE_PIN_SLEW="$(SPARE_TILE_PIN_SLEW_$(1))" > /dev/null
	cat $(ECO2_TILE_RESULTS)/dstx_tile_$(1)_insertion.txt
endef

$(ECO2_TILE_SIGNOFF_VIEWS): $(ECO2_SIGNOFF_TILE)/report.json flow/tile/abstract.tcl flow/spare/tile/insertion.tcl
	$(call eco2_tile_signoff_view,slow,SS)
	$(call eco2_tile_signoff_view,typical,TT)
	$(call eco2_tile_signoff_view,fast,FF)
	cmp $(SPARE_TILE_RESULTS)/dstx_tile.lef $(ECO2_TILE_RESULTS)/dstx_tile.lef
	touch $@

.PHONY: eco2-tile-signoff-views
eco2-tile-signoff-views: $(ECO2_TILE_SIGNOFF_VIEWS)

# The top's ECO reads the ECO tile's views and the SRAM's fast view,
# which the top's flow writes into its own work folder
$(ECO2_TOP_RESULTS)/6_1_fill.odb: $(ECO2_TILE_SIGNOFF_VIEWS) $(ECO2_TOP_WORK)/views/fakeram7_256x32_fast.lib

$(ECO2_TOP_WORK)/views/fakeram7_256x32_fast.lib: $(SPARE_TOP_WORK)/views/fakeram7_256x32_fast.lib
	mkdir -p $(@D)
	cp $< $@

.PHONY: signoff-eco2 signoff-tile-eco2 signoff-top-eco2 eco2-checks eco2-signoff-views

signoff-tile-eco2: eco2-tile-layout eco2-synth
	$(SIGNOFF) run signoff/dstx_tile-eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco2: signoff-tile-eco2 eco2-tile-signoff-views eco2-top-layout
	$(SIGNOFF) run signoff/dstx_top-eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Own checks on ECO 2's layouts
ECO2_VARIABLES = $(SPARE_VARIABLES) TILE_WORK=$(ECO2_TILE_WORK) TOP_WORK=$(ECO2_TOP_WORK) \
  PLACED_TILE=$(ECO2_TILE_RESULTS) PLACED_TOP=$(ECO2_TOP_RESULTS) TILE_VIEWS=$(ECO2_TILE_RESULTS)
ON_ECO2 = $(MAKE) --no-print-directory $(ECO2_VARIABLES)
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_SCAN_NETLISTS := $(ECO2_DIR)/scan_shift/netlist

.PHONY: eco2-layout-checks eco2-check-floorplan-tile eco2-check-floorplan-top eco2-scan-shift eco2-vt-share eco2-skew \
  eco2-track-usage eco2-route-reports eco2-flat-timing

eco2-layout-checks: eco2-check-floorplan-tile eco2-check-floorplan-top eco2-check-placement-bad-input eco2-scan-shift eco2-vt-share eco2-skew \
  eco2-track-usage eco2-route-reports spare-check-eco2-tile spare-check-eco2-top spare-check-eco2-bad-input

# The ECO moves no cell, so its placement is release 1.3's: the
# floorplan checks run on release 1.3's placed levels, and every cell of
# the ECO's routed layout is compared with release 1.3's routed layout.
# The comparison is seen to fail on a copy with one cell moved.
eco2-check-floorplan-tile: spare-check-floorplan-tile
	mkdir -p $(ECO2_CHECKS)/floorplan
	python3 eco/same_placement.py $(SPARE_TILE_RESULTS)/6_final.def $(ECO2_TILE_RESULTS)/6_final.def | tee $(ECO2_CHECKS)/floorplan/tile.rpt

eco2-check-floorplan-top: spare-check-floorplan-top
	mkdir -p $(ECO2_CHECKS)/floorplan
	python3 eco/same_placement.py $(SPARE_TOP_RESULTS)/6_final.def $(ECO2_TOP_RESULTS)/6_final.def | tee $(ECO2_CHECKS)/floorplan/top.rpt

.PHONY: eco2-check-placement-bad-input
eco2-check-placement-bad-input:
	mkdir -p $(ECO2_CHECKS)/floorplan
	sed -E '/^ *- spare_g0_inv0 /s/\( ([0-9]+) ([0-9]+) \)/( \1 999 )/' \
	  $(ECO2_TILE_RESULTS)/6_final.def > $(ECO2_CHECKS)/floorplan/moved.def
	! python3 eco/same_placement.py $(SPARE_TILE_RESULTS)/6_final.def $(ECO2_CHECKS)/floorplan/moved.def > $(ECO2_CHECKS)/floorplan/moved.rpt
	grep "^changed spare_g0_inv0 " $(ECO2_CHECKS)/floorplan/moved.rpt
	tail -n 1 $(ECO2_CHECKS)/floorplan/moved.rpt

# Scan shift through every chain of both routed levels; the chains are
# release 1.3's, so their lengths come from its stitch logs
eco2-scan-shift:
	$(ON_ECO2) SCAN_NETLISTS=$(ECO2_SCAN_NETLISTS) $(ECO2_SCAN_NETLISTS)/dstx_tile_routed.v $(ECO2_SCAN_NETLISTS)/dstx_top_routed.v
	$(ON_ECO2) scan-shift SCAN_OUT=$(ECO2_DIR)/scan_shift_routed \
	  SCAN_TILE_NETLIST=$(ECO2_SCAN_NETLISTS)/dstx_tile_routed.v SCAN_TOP_NETLIST=$(ECO2_SCAN_NETLISTS)/dstx_top_routed.v \
	  TILE_STITCH_LOG=$(SPARE_TILE_WORK)/logs/asap7/dstx_tile/base/3_1_place_gp_skip_io.log \
	  TOP_STITCH_LOG=$(SPARE_TOP_WORK)/logs/asap7/dstx_top/base/3_1_place_gp_skip_io.log

# SLVT share of the function's cells, the spares counted apart, used or not
ECO2_VT_OUT := $(ECO2_DIR)/vt_share

eco2-vt-share: $(ECO2_VT_OUT)/tile.counted $(ECO2_VT_OUT)/top.counted
	$(MAKE) --no-print-directory vt-share VT_OUT=$(ECO2_VT_OUT) VT_STAGE=function \
	  TILE_RESULTS=$(ECO2_VT_OUT)/tile TOP_RESULTS=$(ECO2_VT_OUT)/top

$(ECO2_VT_OUT)/tile.counted: $(ECO2_TILE_RESULTS)/6_final.odb flow/spare/spare_counts.tcl
$(ECO2_VT_OUT)/top.counted: $(ECO2_TOP_RESULTS)/6_final.odb flow/spare/spare_counts.tcl
$(ECO2_VT_OUT)/%.counted:
	mkdir -p $(ECO2_VT_OUT)/$*
	ODB_FILE=$(abspath $<) FUNCTION_ODB=$(abspath $(ECO2_VT_OUT)/$*/function.odb) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/spare/spare_counts.tcl > $(ECO2_VT_OUT)/$*.log 2>&1 \
	  || { tail -3 $(ECO2_VT_OUT)/$*.log; exit 1; }
	grep "^Spares" $(ECO2_VT_OUT)/$*.log | tee $@

eco2-skew:
	$(ON_ECO2) skew-top SKEW_OUT=$(ECO2_DIR)/skew

eco2-track-usage:
	$(ON_ECO2) track-usage-top TRACK_USAGE_REPORT=$(ECO2_DIR)/top/track_usage.rpt

# Timing and clock slew by mode and corner, and the slice report, whose
# sites are release 1.3's
$(ECO2_TILE_RESULTS)/slice_sites.tsv: $(SPARE_TILE_RESULTS)/slice_sites.tsv $(ECO2_TILE_RESULTS)/6_final.odb
	cp $< $@

# The top's clock tree report is release 1.3's: the ECO leaves the tree
$(ECO2_TOP_REPORTS)/clock_tree_repaired.rpt: $(SPARE_TOP_REPORTS)/clock_tree_repaired.rpt $(ECO2_TOP_RESULTS)/6_final.odb
	cp $< $@

eco2-route-reports: $(ECO2_TILE_RESULTS)/slice_sites.tsv $(ECO2_TOP_REPORTS)/clock_tree_repaired.rpt
	$(ON_ECO2) route-tile-reports route-top-reports

# Flat timing of the top with eight ECO tiles, from the sign-off runs
eco2-flat-timing:
	$(ON_ECO2) flat-timing FLAT_OUT=$(ECO2_DIR)/flat FLAT_TILE_SIGNOFF=$(ECO2_SIGNOFF_TILE) FLAT_TOP_SIGNOFF=$(ECO2_SIGNOFF_TOP)

# Hand-off views of release 1.4 beside the others', with release 1.3's
# view rules on the ECO layouts and sign-off runs, the spare maps with
# their used list, and the tile LEF compared with release 1.1's
ECO2_VIEWS_OUT := build/views/eco2
ECO2_VIEWS_VARIABLES = VIEWS_OUT=$(ECO2_VIEWS_OUT) \
  VIEWS_TILE_SIGNOFF=$(ECO2_SIGNOFF_TILE) VIEWS_TOP_SIGNOFF=$(ECO2_SIGNOFF_TOP) \
  VIEWS_TILE_RESULTS=$(ECO2_TILE_RESULTS) VIEWS_TILE_REPORTS=$(ECO2_TILE_REPORTS) VIEWS_TOP_RESULTS=$(ECO2_TOP_RESULTS) \
  VIEWS_FLAT=$(ECO2_DIR)/flat VIEWS_MANIFEST_SCRIPT="eco/idle_views.py manifest" \
  VIEWS_CHECK_SCRIPT="eco/idle_views.py check $(foreach lef,$(SPARE_RELEASE_LEFS),--release-lef $(lef))"
ECO2_MAP_VIEWS := $(ECO2_VIEWS_OUT)/spare/dstx_tile_spare_map.csv $(ECO2_VIEWS_OUT)/spare/dstx_top_spare_map.csv

.PHONY: eco2-views eco2-views-check
eco2-views: $(ECO2_MAP_VIEWS)
	$(MAKE) --no-print-directory views $(ECO2_VIEWS_VARIABLES)

$(ECO2_VIEWS_OUT)/spare/dstx_tile_spare_map.csv: $(ECO2_TILE_RESULTS)/spare_map.csv
$(ECO2_VIEWS_OUT)/spare/dstx_top_spare_map.csv: $(ECO2_TOP_RESULTS)/spare_map.csv
$(ECO2_MAP_VIEWS):
	mkdir -p $(@D)
	test -s $<
	cp $< $@

eco2-views-check:
	$(MAKE) --no-print-directory views-check $(ECO2_VIEWS_VARIABLES)

# make views, run by hand, builds release 1.4's views too
ifeq ($(MAKELEVEL),0)
views: eco2-views
endif

# Flat timing, views and their check, once both sign-off runs are there
eco2-signoff-views:
	$(MAKE) --no-print-directory -k eco2-flat-timing eco2-views eco2-views-check

# Release 1.4: ECO 2 on release 1.3's levels, its sign-off with the
# release bars and the own checks on its layouts
signoff-eco2: signoff-tile-eco2 signoff-top-eco2 eco2-checks

eco2-checks: eco2-layout-checks eco2-model-test eco2-reset-x eco2-latency eco2-reset-random eco2-mutants eco2-lane-share eco2-masks

# The top's share of the lane paths from the tiles' ser_data pins, before
# and after the ECO, at the slow corner with sign-off's extraction
ECO2_SHARE := $(ECO2_CHECKS)/lane_share
define eco2_lane_share
	mkdir -p $(ECO2_SHARE)
	$(1) run RUN_SCRIPT=$(abspath eco/lane_share.tcl) RUN_LOG_NAME_STEM=lane_share \
	  SHARE_SDC=$(abspath constraints/dstx_top_func.sdc) SHARE_SPEF=$(abspath $(2)/parasitics/SS.spef) \
	  SHARE_REPORT=$(abspath $(ECO2_SHARE)/$(3).rpt) > $(ECO2_SHARE)/$(3).log 2>&1 || { tail -5 $(ECO2_SHARE)/$(3).log; exit 1; }
	tail -n 1 $(ECO2_SHARE)/$(3).rpt
endef

.PHONY: eco2-lane-share
eco2-lane-share:
	$(call eco2_lane_share,$(ORFS) DESIGN_CONFIG=$(abspath flow/spare/top/config.mk) WORK_HOME=$(SPARE_TOP_WORK) TILE_VIEWS=$(SPARE_TILE_RESULTS),$(SPARE_SIGNOFF_TOP),release13)
	$(call eco2_lane_share,$(ORFS_ECO2_TOP),$(ECO2_SIGNOFF_TOP),eco2)

# The mask layers that differ between release 1.3's and ECO 2's GDS at
# each level, read from the layouts
ECO2_MASKS := $(ECO2_CHECKS)/masks
.PHONY: eco2-masks
eco2-masks: $(ECO2_MASKS)/tile.rpt $(ECO2_MASKS)/top.rpt
$(ECO2_MASKS)/tile.rpt: $(SPARE_TILE_RESULTS)/6_final.gds $(ECO2_TILE_RESULTS)/6_final.gds eco/mask_diff.py
$(ECO2_MASKS)/top.rpt: $(SPARE_TOP_RESULTS)/6_final.gds $(ECO2_TOP_RESULTS)/6_final.gds eco/mask_diff.py
$(ECO2_MASKS)/%.rpt:
	mkdir -p $(@D)
	$(VIEWS_PYTHON) eco/mask_diff.py $(word 1,$^) $(word 2,$^) --threads 4 \
	  --names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $@.tmp
	mv $@.tmp $@
	grep "changed$$\|changed," $@; tail -n 1 $@

# The patched model's tests, the idle pattern's among them, in a copy of
# the patched sources that also holds the vectors, which the patched
# model must still give
.PHONY: eco2-model-test
eco2-model-test: $(ECO2_SRC)/.applied
	rm -rf $(ECO2_DIR)/model_test
	cp -r $(ECO2_SRC) $(ECO2_DIR)/model_test
	cp -r tests/cases $(ECO2_DIR)/model_test/tests/
	cd $(ECO2_DIR)/model_test && python3 -m pytest -q tests/test_model.py
