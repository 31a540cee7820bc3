# ECO 1: the patched sources and their synthesis

ECO_DIR := build/eco1
RELEASE_TILE_RESULTS := $(abspath build/tile)/results/asap7/dstx_tile/base
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# A copy of the release's sources with every ECO patch applied
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/* tests/*.sv) sim/fakeram7_256x32.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb sim $(ECO_SRC)/
	cp tests/*.sv tests/*.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# Patched tile, synthesized as the release was: the loop is unchanged and
# keeps the release's netlist
ECO_TILE_OUT := $(ECO_DIR)/synth
ECO_TILE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
ECO_TILE_SOURCES := $(filter-out $(ECO_SRC)/$(LOOP_MODULE),$(ECO_TILE_RTL)) $(LOOP_OUT)/synth.v

# It follows the RTL patch and the release's RTL, and not the bench's patches
$(ECO_TILE_OUT)/synth.v: eco/clip_flags_rtl.patch $(TILE_RTL) tools/synth.tcl constraints/dstx_tile_func.sdc $(LOOP_OUT)/synth.v | $(ECO_SRC)/.applied
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_tile $(@D) "$(TILE_FLAVORS)" - constraints/dstx_tile_func.sdc $(ECO_TILE_SOURCES) > $(@D)/synth.log 2>&1

.PHONY: eco-synth
eco-synth: $(ECO_TILE_OUT)/synth.v

# The tile's ECO on the release's routed database
ECO_TILE_WORK := $(abspath $(ECO_DIR)/tile)
ECO_TILE_RESULTS := $(ECO_TILE_WORK)/results/asap7/dstx_tile/base
ECO_TILE_REPORTS := $(ECO_TILE_WORK)/reports/asap7/dstx_tile/base
ECO_NLDM_SS := $(wildcard $(NLDM)/asap7sc7p5t_*_SS_nldm_*.lib*)

ORFS_ECO_TILE = $(ORFS) DESIGN_CONFIG=$(abspath flow/tile/config.mk) WORK_HOME=$(ECO_TILE_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TILE_OUT)/synth.v) SDC_FILE=$(abspath $(TILE_SDC))

$(ECO_DIR)/tile/release_netlist.tsv: $(RELEASE_TILE_RESULTS)/6_final.odb eco/dump_netlist.tcl
	mkdir -p $(@D)
	ECO_START_ODB=$(abspath $<) ECO_NETLIST_TABLE=$(abspath $@) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) eco/dump_netlist.tcl > $(@D)/dump_netlist.log 2>&1 || { tail -5 $(@D)/dump_netlist.log; exit 1; }

$(ECO_DIR)/tile/range_tests.tsv: $(ECO_DIR)/tile/release_netlist.tsv eco/find_range_tests.py
	python3 eco/find_range_tests.py $< $@ --liberty $(ECO_NLDM_SS) | tee $(@D)/range_tests.log

$(ECO_TILE_RESULTS)/6_1_fill.odb: $(ECO_DIR)/tile/range_tests.tsv $(RELEASE_TILE_RESULTS)/6_final.odb eco/tile_eco.tcl $(ECO_TILE_OUT)/synth.v
	mkdir -p $(@D) $(ECO_TILE_REPORTS)
	$(ORFS_ECO_TILE) run RUN_SCRIPT=$(abspath eco/tile_eco.tcl) RUN_LOG_NAME_STEM=eco1 \
	  ECO_START_ODB=$(RELEASE_TILE_RESULTS)/6_final.odb ECO_RANGE_TESTS=$(abspath $<) ECO_RESULT_ODB=$@ > /dev/null \
	  || { tail -20 $(ECO_TILE_WORK)/logs/asap7/dstx_tile/base/eco1.log; exit 1; }
	cp $(RELEASE_TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc
	grep "^ECO:.*cells added" $(ECO_TILE_WORK)/logs/asap7/dstx_tile/base/eco1.log

.PHONY: eco-tile
eco-tile: $(ECO_TILE_RESULTS)/6_1_fill.odb

# Final report, parasitics and GDS of the ECO tile, as the flow finishes a
# routed tile
$(ECO_TILE_RESULTS)/6_final.odb: $(ECO_TILE_RESULTS)/6_1_fill.odb
	cp $(ECO_TILE_RESULTS)/6_1_fill.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	$(ORFS_ECO_TILE) do-6_report do-gds > $(ECO_TILE_WORK)/finish.log 2>&1 || { tail -20 $(ECO_TILE_WORK)/finish.log; exit 1; }
	test -s $(ECO_TILE_RESULTS)/6_final.gds

$(ECO_TILE_RESULTS)/6_final.def: $(ECO_TILE_RESULTS)/6_final.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

# Views of the ECO tile, one corner a session. The Liberty is written
# from sign-off's extraction of the ECO tile at that corner, not from the
# flow's own: with the flow's, the model's hold on ring_sdi at TT lay
# 3 ps from flat timing's, and with sign-off's within 0.2 ps. Each corner
# gets a stage of its own (6_signoff_CORNER: the routed database, its
# SDC and that SPEF) for the release's abstract script.
ECO_TILE_SIGNOFF := build/signoff/dstx_tile-eco1
ECO_TILE_LIBS := $(foreach corner,slow typical fast,$(ECO_TILE_RESULTS)/dstx_tile_$(corner).lib)
ECO_TILE_VIEWS := $(ECO_TILE_RESULTS)/dstx_tile.lef $(ECO_TILE_LIBS)

define eco_tile_stage
$(ECO_TILE_RESULTS)/6_signoff_$(1).spef: $(ECO_TILE_SIGNOFF)/parasitics/$(2).spef $(ECO_TILE_RESULTS)/6_final.odb
	ln -sfn 6_final.odb $(ECO_TILE_RESULTS)/6_signoff_$(1).odb
	ln -sfn 6_final.sdc $(ECO_TILE_RESULTS)/6_signoff_$(1).sdc
	cp $$< $$@
endef
$(eval $(call eco_tile_stage,slow,SS))
$(eval $(call eco_tile_stage,typical,TT))
$(eval $(call eco_tile_stage,fast,FF))

$(ECO_TILE_RESULTS)/dstx_tile_%.lib: $(ECO_TILE_RESULTS)/6_signoff_%.spef flow/tile/abstract.tcl
	$(ORFS_ECO_TILE) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=6_signoff_$* ABSTRACT_CORNER=$* > /dev/null
	test -s $@

$(ECO_TILE_RESULTS)/dstx_tile.lef: $(ECO_TILE_RESULTS)/dstx_tile_slow.lib

# The routed ECO tile, its DEF and LEF, which must equal the release's
.PHONY: eco-tile-layout eco-tile-views
eco-tile-layout: $(ECO_TILE_RESULTS)/6_final.def

eco-tile-views: $(ECO_TILE_VIEWS) $(ECO_TILE_RESULTS)/6_final.def
	cmp $(RELEASE_TILE_RESULTS)/dstx_tile.lef $(ECO_TILE_RESULTS)/dstx_tile.lef && echo "ECO tile LEF equals the release's"

# The top keeps release 1.0's routed database: its GDS is merged again
# with the ECO tile's, and its views and sign-off read the ECO tile's. The
# DEF gets a first comment line naming the release it belongs to, so it
# is told apart from release 1.0's file; its layout is the same.
ECO_TOP_WORK := $(abspath $(ECO_DIR)/top)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/dstx_top/base
ECO_TOP_KEPT := 6_final.odb 6_final.sdc 6_final.spef 6_final.v

ORFS_ECO_TOP = $(ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO_TOP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) TILE_VIEWS=$(ECO_TILE_RESULTS)

$(ECO_TOP_RESULTS)/6_final.gds: $(foreach file,$(ECO_TOP_KEPT) 6_final.def,$(TOP_RESULTS)/$(file)) $(ECO_TILE_RESULTS)/6_final.odb \
  $(ECO_TILE_RESULTS)/dstx_tile.lef
	mkdir -p $(@D) $(ECO_TOP_WORK)/logs/asap7/dstx_top/base
	cp $(foreach file,$(ECO_TOP_KEPT),$(TOP_RESULTS)/$(file)) $(@D)/
	{ echo "# Release 1.1 (ECO 1): release 1.0's routed top, unchanged, with the ECO 1 tile in its tile instances"; \
	  cat $(TOP_RESULTS)/6_final.def; } > $(@D)/6_final.def
	$(ORFS_ECO_TOP) do-gds > $(ECO_TOP_WORK)/gds.log 2>&1 || { tail -20 $(ECO_TOP_WORK)/gds.log; exit 1; }
	test -s $@

.PHONY: eco-top
eco-top: $(ECO_TOP_RESULTS)/6_final.gds

# Four-state reset check and latency of the ECO's top, with the patched
# RTL and benches
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_CHECKS := $(ECO_DIR)/checks

$(ECO_CHECKS)/reset_x/pass: $(ECO_SRC)/.applied
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(ECO_SRC)/tests/reset_x_tb.sv > $(@D)/files.f
	@$(POPPY) sim -f $(@D)/files.f --top reset_x_tb --seed $(POPPY_SEED) --threads 1 > $(@D)/reset_x.log 2>&1; \
	status=$$?; \
	grep -E "^(RESET|PORT|X|FAULT) " $(@D)/reset_x.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(@D)/reset_x.log)" = "RESET X PASS" && tail -n 1 $(@D)/reset_x.log > $@

$(ECO_CHECKS)/latency/pass: $(ECO_SRC)/.applied model/dstx_model.py
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(ECO_SRC)/tests/latency_tb.sv > $(@D)/files.f
	@$(POPPY) sim -f $(@D)/files.f --top latency_tb --seed $(POPPY_SEED) --threads 1 > $(@D)/latency.log 2>&1; \
	status=$$?; \
	grep -E "^(LANE|FAULT) " $(@D)/latency.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(@D)/latency.log)" = "LATENCY BENCH DONE"
	python3 tests/latency_check.py $(@D)/latency.log --limit $(LATENCY_LIMIT) > $(@D)/verdict.txt; \
	status=$$?; cat $(@D)/verdict.txt; \
	test $$status -eq 0 && tail -n 1 $(@D)/verdict.txt > $@

.PHONY: eco-reset-x eco-latency
eco-reset-x: $(ECO_CHECKS)/reset_x/pass
eco-latency: $(ECO_CHECKS)/latency/pass

# The release's own checks on the routed ECO tile: timing and clock slew
# by mode and corner, the slice report, skew across the hierarchy, the
# SLVT share and scan shift through every chain of the tile and the top.
# The top's database is release 1.0's.
ECO_ON_TILE = $(MAKE) --no-print-directory TILE_WORK=$(ECO_TILE_WORK)
ECO_SCAN_NETLISTS := $(ECO_DIR)/scan_shift/netlist

$(ECO_TILE_RESULTS)/slice_sites.tsv: $(RELEASE_TILE_RESULTS)/slice_sites.tsv $(ECO_TILE_RESULTS)/6_final.odb
	cp $< $@

.PHONY: eco-tile-reports eco-skew eco-vt-share eco-scan-shift eco-layout-checks
eco-tile-reports: $(ECO_TILE_RESULTS)/slice_sites.tsv
	$(ECO_ON_TILE) route-tile-reports

eco-skew: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_ON_TILE) skew-top SKEW_OUT=$(ECO_DIR)/skew

eco-vt-share: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_ON_TILE) vt-share VT_STAGE=6_final VT_OUT=$(ECO_DIR)/vt_share

eco-scan-shift: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_ON_TILE) SCAN_NETLISTS=$(ECO_SCAN_NETLISTS) $(ECO_SCAN_NETLISTS)/dstx_tile_routed.v $(ECO_SCAN_NETLISTS)/dstx_top_routed.v
	$(ECO_ON_TILE) scan-shift SCAN_OUT=$(ECO_DIR)/scan_shift_routed \
	  SCAN_TILE_NETLIST=$(ECO_SCAN_NETLISTS)/dstx_tile_routed.v SCAN_TOP_NETLIST=$(ECO_SCAN_NETLISTS)/dstx_top_routed.v \
	  TILE_STITCH_LOG=$(ECO_TILE_WORK)/logs/asap7/dstx_tile/base/eco1.log

eco-layout-checks: eco-tile-reports eco-skew eco-vt-share eco-scan-shift

# Mutants of the ECO's new logic against the ECO's bench, in the
# four-state simulator; a survivor or a run that cannot execute fails
ECO_MUTANT_JOBS ?= 6

$(ECO_CHECKS)/mutants/pass: $(ECO_SRC)/.applied tests/eco1_mutants.py $(wildcard tests/cases/eco1_mutants/*.patch)
	rm -f $@
	mkdir -p $(@D)
	python3 tests/eco1_mutants.py --source $(ECO_SRC) --out $(@D) -j $(ECO_MUTANT_JOBS) \
	  --sim '$(POPPY) sim -f {files} --top {top} --seed $(POPPY_SEED) --threads 1' \
	  $(addprefix --cell-model ,$(KIT_CELL_MODELS)) > $(@D)/mutants.log 2>&1; \
	status=$$?; grep -E "^(KILLED|SURVIVED|ERROR|ECO1)" $(@D)/mutants.log; \
	test $$status -eq 0 && tail -n 1 $(@D)/mutants.log > $@

.PHONY: eco-mutants
eco-mutants: $(ECO_CHECKS)/mutants/pass
