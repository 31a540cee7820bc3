# Scan shift, threshold flavor share and latency checks

# Scan shift through every chain of both placed levels
# Netlists are written from the placed databases without taps. The kit's
# cell models are RVT only, so the LVT and SLVT names are made from them
# by renaming, outside the checkout. Chain lengths come from the stitch
# report in the flow's log, and the own chains must hold every scan flop
# of the netlist. At the top the tiles run as their own placed netlist.
SCAN_OUT ?= build/scan_shift
SCAN_NETLISTS := build/scan_shift/netlist
SCAN_TILE_NETLIST ?= $(SCAN_NETLISTS)/dstx_tile_placed.v
SCAN_TOP_NETLIST ?= $(SCAN_NETLISTS)/dstx_top_placed.v
SCAN_MODELS := build/scan_shift/models
SCAN_SEED ?= 1
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
TILE_STITCH_LOG := $(TILE_WORK)/logs/asap7/dstx_tile/base/3_1_place_gp_skip_io.log
TOP_STITCH_LOG := $(TOP_WORK)/logs/asap7/dstx_top/base/3_1_place_gp_skip_io.log
SCAN_SHIFT_RESULTS = $(SCAN_OUT)/tile.pass $(SCAN_OUT)/top.pass
stitched_lengths = sed -n 's/^Scan chain \([0-9]*\) on [a-z_]*: \([0-9]*\) flops.*/\1 \2/p' $(1)

$(SCAN_NETLISTS)/dstx_tile_placed.v: $(TILE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
$(SCAN_NETLISTS)/dstx_top_placed.v: $(TOP_RESULTS)/3_place.odb flow/common/write_netlist.tcl
$(SCAN_NETLISTS)/%_placed.v:
	mkdir -p $(@D)
	ODB_FILE=$(abspath $(firstword $^)) NETLIST_FILE=$(abspath $@) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(SCAN_MODELS)/cells.f: $(KIT_MODEL_FILES) tools/checks.mk
	test -n "$(KIT_MODEL_FILES)"
	rm -rf $(@D)
	mkdir -p $(@D)
	for flavor in R L SL; do \
	  for file in $(KIT_MODEL_FILES); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file > $(@D)/$$(basename $$file .v)_$$flavor.v || exit 1; \
	    echo "-v $(@D)/$$(basename $$file .v)_$$flavor.v" >> $@.tmp; \
	  done; \
	done
	mv $@.tmp $@

$(SCAN_OUT)/tile_lengths.txt: $(TILE_STITCH_LOG)
	mkdir -p $(@D)
	$(call stitched_lengths,$<) > $@
	test $$(wc -l < $@) -eq 3

# Tile chain c of tile k is top port 3k+c.
$(SCAN_OUT)/top_lengths.txt: $(SCAN_OUT)/tile_lengths.txt $(TOP_STITCH_LOG)
	awk '{ length_of[$$1] = $$2 } END { for (k = 0; k < 8; k++) for (c = 0; c < 3; c++) print 3 * k + c, length_of[c] }' $< > $@
	$(call stitched_lengths,$(TOP_STITCH_LOG)) >> $@
	test $$(wc -l < $@) -eq 29

# scan_shift_run: level, its netlist, TOP parameter, lengths, own chain ports
define scan_shift_run
	rm -f $@
	@flops=$$(grep -c "^ *SDFH" $(2)); own=$$(grep -E "^$(5) " $(4) | awk '{ sum += $$2 } END { print sum }'); \
	echo "$(1): $$flops scan flops in the netlist, $$own on the own chains of the stitch report"; \
	test "$$flops" -eq "$$own"
	printf '%s\n' "-f $(SCAN_MODELS)/cells.f" sim/fakeram7_256x32.sv $(sort $(SCAN_TILE_NETLIST) $(2)) tests/scan_shift_tb.sv > $(SCAN_OUT)/$(1)_files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(SCAN_OUT)/$(1)_files.f --top scan_shift_tb -GTOP=$(3) -nospecify --seed $(SCAN_SEED) --threads 1 \
	  +lengths=$(4) +seed=$(SCAN_SEED) > $(SCAN_OUT)/$(1).log 2>&1; \
	status=$$?; \
	echo "poppy exit $$status after $$(( $$(date +%s) - start )) s, $(SCAN_OUT)/$(1).log"; \
	grep -E "^(CHAIN|SCAN) " $(SCAN_OUT)/$(1).log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SCAN_OUT)/$(1).log)" = "SCAN SHIFT PASS" && tail -n 1 $(SCAN_OUT)/$(1).log > $@
endef

$(SCAN_OUT)/tile.pass: $(SCAN_TILE_NETLIST) $(SCAN_OUT)/tile_lengths.txt $(SCAN_MODELS)/cells.f tests/scan_shift_tb.sv sim/fakeram7_256x32.sv
	$(call scan_shift_run,tile,$(SCAN_TILE_NETLIST),0,$(SCAN_OUT)/tile_lengths.txt,[0-2])

$(SCAN_OUT)/top.pass: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_OUT)/top_lengths.txt $(SCAN_MODELS)/cells.f tests/scan_shift_tb.sv sim/fakeram7_256x32.sv
	$(call scan_shift_run,top,$(SCAN_TOP_NETLIST),1,$(SCAN_OUT)/top_lengths.txt,2[4-8])

# Standard cells per threshold flavor at both levels
# VT_STAGE names the database, 3_place until the levels are routed.
VT_OUT ?= build/vt_share
VT_LIMIT ?= 35
VT_STAGE ?= 3_place
VT_SHARE_RESULTS = $(VT_OUT)/tile.pass $(VT_OUT)/top.pass

$(VT_OUT)/tile.pass: $(TILE_RESULTS)/$(VT_STAGE).odb
$(VT_OUT)/top.pass: $(TOP_RESULTS)/$(VT_STAGE).odb
$(VT_OUT)/%.pass: flow/common/vt_share.tcl
	rm -f $@
	mkdir -p $(@D)
	@ODB_FILE=$(abspath $(filter %.odb,$^)) VT_LIMIT=$(VT_LIMIT) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/common/vt_share.tcl > $(VT_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -E "^(Design|RVT|LVT|SLVT|total|VT) |^not counted" $(VT_OUT)/$*.log; \
	test $$status -eq 0 && grep -q "^VT PASS" $(VT_OUT)/$*.log && grep "^VT PASS" $(VT_OUT)/$*.log > $@

# Latency from the SRAM read to ser_data, on the top's RTL
# LATENCY_REPLACE names a patched copy of one RTL file, which takes the
# place of the file of the same name, for a trial of the check itself.
LATENCY_OUT ?= build/latency
LATENCY_REPLACE ?=
LATENCY_LIMIT ?= 32
LATENCY_RTL = $(foreach file,$(TOP_RTL),$(if $(filter $(notdir $(file)),$(notdir $(LATENCY_REPLACE))),$(LATENCY_REPLACE),$(file)))
LATENCY_RESULT = $(LATENCY_OUT)/pass

$(LATENCY_RESULT): $(LATENCY_RTL) sim/fakeram7_256x32.sv tests/latency_tb.sv tests/latency_check.py model/dstx_model.py tools/checks.mk
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(LATENCY_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) tests/latency_tb.sv > $(LATENCY_OUT)/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(LATENCY_OUT)/files.f --top latency_tb --seed $(POPPY_SEED) --threads 1 > $(LATENCY_OUT)/latency.log 2>&1; \
	status=$$?; \
	echo "poppy exit $$status after $$(( $$(date +%s) - start )) s, $(LATENCY_OUT)/latency.log"; \
	grep -E "^(LANE|FAULT) " $(LATENCY_OUT)/latency.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(LATENCY_OUT)/latency.log)" = "LATENCY BENCH DONE"
	python3 tests/latency_check.py $(LATENCY_OUT)/latency.log --limit $(LATENCY_LIMIT) > $(LATENCY_OUT)/verdict.txt; \
	status=$$?; cat $(LATENCY_OUT)/verdict.txt; \
	test $$status -eq 0 && tail -n 1 $(LATENCY_OUT)/verdict.txt > $@

# The same shift through the routed levels, clock trees and hold buffers in
$(SCAN_NETLISTS)/dstx_tile_routed.v: $(TILE_RESULTS)/6_final.odb flow/common/write_netlist.tcl
$(SCAN_NETLISTS)/dstx_top_routed.v: $(TOP_RESULTS)/6_final.odb flow/common/write_netlist.tcl
$(SCAN_NETLISTS)/%_routed.v:
	mkdir -p $(@D)
	ODB_FILE=$(abspath $(firstword $^)) NETLIST_FILE=$(abspath $@) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_netlist.tcl > $(@D)/$*_routed.log 2>&1 || { tail -5 $(@D)/$*_routed.log; exit 1; }

.PHONY: scan-shift-routed
scan-shift-routed: $(SCAN_NETLISTS)/dstx_tile_routed.v $(SCAN_NETLISTS)/dstx_top_routed.v
	$(MAKE) --no-print-directory scan-shift SCAN_OUT=build/scan_shift_routed \
	  SCAN_TILE_NETLIST=$(SCAN_NETLISTS)/dstx_tile_routed.v SCAN_TOP_NETLIST=$(SCAN_NETLISTS)/dstx_top_routed.v
