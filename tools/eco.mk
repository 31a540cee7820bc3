# ECO 1: the patched sources and their synthesis

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# A copy of the release's sources with every ECO patch applied
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*) sim/fakeram7_256x32.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# Patched tile, synthesized as the release was: the loop is unchanged and
# keeps the release's netlist
ECO_TILE_OUT := $(ECO_DIR)/synth
ECO_TILE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
ECO_TILE_SOURCES := $(filter-out $(ECO_SRC)/$(LOOP_MODULE),$(ECO_TILE_RTL)) $(LOOP_OUT)/synth.v

$(ECO_TILE_OUT)/synth.v: $(ECO_SRC)/.applied tools/synth.tcl constraints/dstx_tile_func.sdc $(LOOP_OUT)/synth.v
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

$(ECO_DIR)/tile/release_netlist.tsv: $(TILE_RESULTS)/6_final.odb eco/dump_netlist.tcl
	mkdir -p $(@D)
	ECO_START_ODB=$(abspath $<) ECO_NETLIST_TABLE=$(abspath $@) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) eco/dump_netlist.tcl > $(@D)/dump_netlist.log 2>&1 || { tail -5 $(@D)/dump_netlist.log; exit 1; }

$(ECO_DIR)/tile/range_tests.tsv: $(ECO_DIR)/tile/release_netlist.tsv eco/find_range_tests.py
	python3 eco/find_range_tests.py $< $@ --liberty $(ECO_NLDM_SS) | tee $(@D)/range_tests.log

$(ECO_TILE_RESULTS)/6_1_fill.odb: $(ECO_DIR)/tile/range_tests.tsv $(TILE_RESULTS)/6_final.odb eco/tile_eco.tcl $(ECO_TILE_OUT)/synth.v
	mkdir -p $(@D) $(ECO_TILE_REPORTS)
	$(ORFS_ECO_TILE) run RUN_SCRIPT=$(abspath eco/tile_eco.tcl) RUN_LOG_NAME_STEM=eco1 \
	  ECO_START_ODB=$(TILE_RESULTS)/6_final.odb ECO_RANGE_TESTS=$(abspath $<) ECO_RESULT_ODB=$@ > /dev/null \
	  || { tail -20 $(ECO_TILE_WORK)/logs/asap7/dstx_tile/base/eco1.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc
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

# Views of the ECO tile, one corner a session
ECO_TILE_VIEWS := $(ECO_TILE_RESULTS)/dstx_tile.lef $(foreach corner,slow typical fast,$(ECO_TILE_RESULTS)/dstx_tile_$(corner).lib)

$(ECO_TILE_RESULTS)/dstx_tile_%.lib: $(ECO_TILE_RESULTS)/6_final.odb flow/tile/abstract.tcl
	$(ORFS_ECO_TILE) run RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$* > /dev/null

$(ECO_TILE_RESULTS)/dstx_tile.lef: $(ECO_TILE_RESULTS)/dstx_tile_slow.lib

.PHONY: eco-tile-views
eco-tile-views: $(ECO_TILE_VIEWS) $(ECO_TILE_RESULTS)/6_final.def
	cmp $(TILE_RESULTS)/dstx_tile.lef $(ECO_TILE_RESULTS)/dstx_tile.lef && echo "ECO tile LEF equals the release's"

# The top keeps release 1.0's routed database: its GDS is merged again
# with the ECO tile's, and its views and sign-off read the ECO tile's
ECO_TOP_WORK := $(abspath $(ECO_DIR)/top)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/dstx_top/base
ECO_TOP_KEPT := 6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_final.v

ORFS_ECO_TOP = $(ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO_TOP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) TILE_VIEWS=$(ECO_TILE_RESULTS)

$(ECO_TOP_RESULTS)/6_final.gds: $(foreach file,$(ECO_TOP_KEPT),$(TOP_RESULTS)/$(file)) $(ECO_TILE_RESULTS)/6_final.odb
	mkdir -p $(@D) $(ECO_TOP_WORK)/logs/asap7/dstx_top/base
	cp $(foreach file,$(ECO_TOP_KEPT),$(TOP_RESULTS)/$(file)) $(@D)/
	$(ORFS_ECO_TOP) do-gds > $(ECO_TOP_WORK)/gds.log 2>&1 || { tail -20 $(ECO_TOP_WORK)/gds.log; exit 1; }
	test -s $@

.PHONY: eco-top
eco-top: $(ECO_TOP_RESULTS)/6_final.gds
