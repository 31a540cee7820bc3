# Equivalence of the placed tile and the four-state simulations

# Equivalence of the placed tile with its RTL
# The netlist is written from the placed database without taps and other
# physical cells. scan_out is taken off the reference and off the copy
# that is compared, and scan_en is held at 0, so the stitched chains are
# left out of the comparison.
PLACED_NETLIST_DIR := build/equiv_placed
EQUIV_PLACED ?= $(PLACED_NETLIST_DIR)
PLACED_NETLIST ?= $(PLACED_NETLIST_DIR)/dstx_tile_placed.v
TILE_PLACED_EQUIV = $(EQUIV_PLACED)/pass

$(PLACED_NETLIST_DIR)/dstx_tile_placed.v: $(TILE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@) \
	$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }
	grep "^Left out" $(@D)/write_netlist.log

# EQUIV_NETLIST_FILTER (SOURCE TARGET) makes the compared copy; release
# 1.3 takes its spare cells out there.
EQUIV_NETLIST_FILTER ?= cp

$(TILE_PLACED_EQUIV): $(PLACED_NETLIST) tools/eqcheck_tile_placed.yaml $(TILE_RTL) $(TILE_OUT)/stages $(LOOP_OUT)/stages \
  $(filter %.py,$(EQUIV_NETLIST_FILTER))
	rm -rf $(EQUIV_PLACED)/in $(EQUIV_PLACED)/pass
	mkdir -p $(EQUIV_PLACED)/in
	$(GATESYN) ref --top dstx_tile $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_PLACED)/in/findings.txt -o $(EQUIV_PLACED)/in/ref.v $(TILE_RTL) > $(EQUIV_PLACED)/ref.log 2>&1 || { tail -5 $(EQUIV_PLACED)/ref.log; exit 1; }
	sed -e '/^module dstx_tile (/,/);/{/^ *scan_out,$$/d}' \
	  -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' $(PLACED_NETLIST) > $(EQUIV_PLACED)/net_compared.v
	$(EQUIV_NETLIST_FILTER) $(EQUIV_PLACED)/net_compared.v $(EQUIV_PLACED)/in/net.v
	! grep -q "output.* scan_out;" $(EQUIV_PLACED)/in/net.v
	cp -r $(TILE_OUT)/stages $(EQUIV_PLACED)/in/stages
	cp -r $(LOOP_OUT)/stages $(EQUIV_PLACED)/in/loop_stages
	sed 's|@LIBS@|$(SS_LIST)|' tools/eqcheck_tile_placed.yaml > $(EQUIV_PLACED)/job.yaml
	cd $$(realpath $(EQUIV_PLACED)) || exit 1; start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep "Verdict" eqcheck.log | tail -1; \
	test $$status -eq 0 && grep "Verdict" eqcheck.log | tail -1 > pass

# Top-level bench in poppy
# Every plusargs entry of design.json's bench is one run, with the first
# clock's period added last, as the sign-off command runs the bench. A run
# passes when poppy exits 0 and the bench's last line is BENCH PASS.
POPPY ?= poppy
POPPY_SEED ?= 1
POPPY_JOBS ?= 6
SIM_OUT := build/poppy
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(KIT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_DESIGN ?= design.json

bench_of = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(BENCH_DESIGN) $(1))
BENCH_TOP := $(call bench_of,top)
BENCH_FILES := $(call bench_of,files)
BENCH_INC := $(call bench_of,inc)
BENCH_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN))
BENCH_RUN_COUNT := $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
BENCH_RESULTS := $(foreach run,$(shell seq 1 $(BENCH_RUN_COUNT)),$(SIM_OUT)/run$(run).result)

$(SIM_OUT)/files.f: $(BENCH_DESIGN) tools/verify.mk
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(addprefix +incdir+,$(BENCH_INC)) $(BENCH_FILES) > $@

# The clock gate rate run: the workload with a pulse counter bound into
# every gate cell, as the sign-off configurations' extra bench runs it
GATE_FILES := $(filter-out tb/dstx_tb.sv,$(BENCH_FILES)) tb/dstx_gate_monitor.sv tb/dstx_gate_bind.sv tb/dstx_tb.sv
GATE_ARGS := +test=workload +gate_rates
BENCH_RESULTS += $(SIM_OUT)/gates.result

$(SIM_OUT)/gates.f: $(BENCH_DESIGN) tools/verify.mk
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) $(addprefix +incdir+,$(BENCH_INC)) $(GATE_FILES) > $@

$(SIM_OUT)/gates.result: $(SIM_OUT)/gates.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(SIM_OUT)/gates.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads 1 $(GATE_ARGS) +period_ns=$(BENCH_PERIOD) > $(SIM_OUT)/gates.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/gates.log)" = "BENCH PASS" ]; then verdict=PASS; fi; \
	echo "$$verdict $(GATE_ARGS): exit $$status, $$seconds s, $(SIM_OUT)/gates.log" | tee $@; \
	test $$verdict = PASS

$(SIM_OUT)/run%.result: $(SIM_OUT)/files.f
	@args="$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][int(sys.argv[2]) - 1])' $(BENCH_DESIGN) $*)"; \
	start=$$(date +%s); \
	$(POPPY) sim -f $(SIM_OUT)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads 1 $$args +period_ns=$(BENCH_PERIOD) > $(SIM_OUT)/run$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/run$*.log)" = "BENCH PASS" ]; then verdict=PASS; fi; \
	echo "$$verdict $$args: exit $$status, $$seconds s, $(SIM_OUT)/run$*.log" | tee $@; \
	test $$verdict = PASS

.PHONY: bench-four-state
bench-four-state: $(SIM_OUT)/files.f $(SIM_OUT)/gates.f
	@test -n "$(BENCH_RUN_COUNT)" || { echo "no run list in $(BENCH_DESIGN)"; exit 1; }
	rm -f $(SIM_OUT)/run*.result $(SIM_OUT)/run*.log $(SIM_OUT)/gates.result $(SIM_OUT)/gates.log
	-$(MAKE) --no-print-directory -k -j $(POPPY_JOBS) $(BENCH_RESULTS)
	@echo "poppy bench, seed $(POPPY_SEED):"; cat $(BENCH_RESULTS) 2>/dev/null; \
	passed=$$(cat $(BENCH_RESULTS) 2>/dev/null | grep -c "^PASS"); \
	echo "$$passed passed, $$(( $(words $(BENCH_RESULTS)) - passed )) failed"; \
	test $(BENCH_RUN_COUNT) -gt 0 && test $$passed -eq $(words $(BENCH_RESULTS))

# Four-state reset check of the top
# tests/reset_x_tb.sv starts dstx_top from X, applies both resets at their
# shortest and checks that no control output or state is X afterwards.
# RESET_X_REPLACE names a patched copy of one RTL file, which takes the
# place of the file of the same name, for a trial of the check itself.
RESET_X_OUT ?= build/reset_x
RESET_X_REPLACE ?=
RESET_X_RTL = $(foreach file,$(TOP_RTL),$(if $(filter $(notdir $(file)),$(notdir $(RESET_X_REPLACE))),$(RESET_X_REPLACE),$(file)))
RESET_X_RESULT = $(RESET_X_OUT)/pass

$(RESET_X_RESULT): $(RESET_X_RTL) sim/fakeram7_256x32.sv tests/reset_x_tb.sv tools/verify.mk
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(RESET_X_RTL) sim/fakeram7_256x32.sv $(addprefix "-v ,$(addsuffix ",$(KIT_CELL_MODELS))) tests/reset_x_tb.sv > $(RESET_X_OUT)/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(RESET_X_OUT)/files.f --top reset_x_tb --seed $(POPPY_SEED) --threads 1 > $(RESET_X_OUT)/reset_x.log 2>&1; \
	status=$$?; \
	echo "poppy exit $$status after $$(( $$(date +%s) - start )) s, $(RESET_X_OUT)/reset_x.log"; \
	grep -E "^(RESET|PORT|X|FAULT) " $(RESET_X_OUT)/reset_x.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(RESET_X_OUT)/reset_x.log)" = "RESET X PASS" && tail -n 1 $(RESET_X_OUT)/reset_x.log > $@
