# Tool command lines of the flow, included by the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
export FLOW_HOME ?= /opt/orfs/flow

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach flavor,RVT LVT SLVT,\
	$(foreach group,SIMPLE AO OA,$(NLDM)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)

empty :=
space := $(empty) $(empty)
comma := ,
SS_LIST := $(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))

rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call rtl_of,designs/dstx_tile.json)
TOP_RTL := $(call rtl_of,design.json)

# Threshold flavors that new logic may take
LOOP_FLAVORS ?= LVT SLVT
TILE_FLAVORS ?= RVT
TOP_FLAVORS ?= RVT

# Modulator loop, synthesized alone in LVT and SLVT
LOOP_MODULE := rtl/tile/dstx_dsm.sv
LOOP_RTL := $(filter %_pkg.sv,$(TILE_RTL)) $(LOOP_MODULE)
LOOP_OUT := build/dstx_tile/synth/loop

$(LOOP_OUT)/synth.v: tools/synth.tcl constraints/dstx_dsm_synth.sdc $(LOOP_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_dsm $(@D) "$(LOOP_FLAVORS)" - constraints/dstx_dsm_synth.sdc $(LOOP_RTL) > $(@D)/synth.log 2>&1

# Tile, with the loop's netlist in place of its RTL
TILE_OUT := build/dstx_tile/synth
TILE_SOURCES := $(filter-out $(LOOP_MODULE),$(TILE_RTL)) $(LOOP_OUT)/synth.v

$(TILE_OUT)/synth.v: tools/synth.tcl constraints/dstx_tile_func.sdc $(TILE_SOURCES)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_tile $(@D) "$(TILE_FLAVORS)" - constraints/dstx_tile_func.sdc $(TILE_SOURCES) > $(@D)/synth.log 2>&1

# Size trials with HB1_TAPS overridden at synthesis
$(TILE_OUT)/taps%/synth.v: tools/synth.tcl constraints/dstx_tile_func.sdc $(TILE_SOURCES)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_tile $(@D) "$(TILE_FLAVORS)" $* constraints/dstx_tile_func.sdc $(TILE_SOURCES) > $(@D)/synth.log 2>&1

# Top, with the tile as a hardened block
TOP_OUT := build/dstx_top/synth

$(TOP_OUT)/synth.v: tools/synth.tcl constraints/dstx_top_func.sdc $(TOP_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl dstx_top $(@D) "$(TOP_FLAVORS)" - constraints/dstx_top_func.sdc $(TOP_RTL) > $(@D)/synth.log 2>&1

# Equivalence of the tile's netlist with its RTL
# eqcheck takes no path through a link and no input in its own folder,
# so it runs in the real build folder with its inputs in in/.
TILE_EQ = $(realpath $(TILE_OUT))/eq
TILE_EQUIV := $(TILE_OUT)/eq/pass

$(TILE_EQUIV): $(TILE_OUT)/synth.v tools/eqcheck_tile.yaml
	test -d "$(realpath $(TILE_OUT))"
	rm -rf $(TILE_EQ)
	mkdir -p $(TILE_EQ)/in
	$(GATESYN) ref --top dstx_tile $(addprefix --lib ,$(SS_LIBS)) --findings $(TILE_EQ)/in/findings.txt -o $(TILE_EQ)/in/ref.v $(TILE_RTL) > $(TILE_EQ)/ref.log 2>&1
	cp $(TILE_OUT)/synth.v $(TILE_EQ)/in/net.v
	cp -r $(TILE_OUT)/stages $(TILE_EQ)/in/stages
	cp -r $(LOOP_OUT)/stages $(TILE_EQ)/in/loop_stages
	sed 's|@LIBS@|$(SS_LIST)|' tools/eqcheck_tile.yaml > $(TILE_EQ)/job.yaml
	cd $(TILE_EQ) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	tail -1 $(TILE_EQ)/eqcheck.log
	touch $@
