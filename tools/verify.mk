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

$(TILE_PLACED_EQUIV): $(PLACED_NETLIST) tools/eqcheck_tile_placed.yaml $(TILE_RTL) $(TILE_OUT)/stages $(LOOP_OUT)/stages
	rm -rf $(EQUIV_PLACED)/in $(EQUIV_PLACED)/pass
	mkdir -p $(EQUIV_PLACED)/in
	$(GATESYN) ref --top dstx_tile $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_PLACED)/in/findings.txt -o $(EQUIV_PLACED)/in/ref.v $(TILE_RTL) > $(EQUIV_PLACED)/ref.log 2>&1 || { tail -5 $(EQUIV_PLACED)/ref.log; exit 1; }
	sed -e '/^module dstx_tile (/,/);/{/^ *scan_out,$$/d}' \
	  -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' $(PLACED_NETLIST) > $(EQUIV_PLACED)/in/net.v
	! grep -q "output.* scan_out;" $(EQUIV_PLACED)/in/net.v
	cp -r $(TILE_OUT)/stages $(EQUIV_PLACED)/in/stages
	cp -r $(LOOP_OUT)/stages $(EQUIV_PLACED)/in/loop_stages
	sed 's|@LIBS@|$(SS_LIST)|' tools/eqcheck_tile_placed.yaml > $(EQUIV_PLACED)/job.yaml
	cd $$(realpath $(EQUIV_PLACED)) || exit 1; start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep "Verdict" eqcheck.log | tail -1; \
	test $$status -eq 0 && grep "Verdict" eqcheck.log | tail -1 > pass
