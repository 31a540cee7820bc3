# Hand-off views of both levels on laypnr, from the routed databases and
# the two levels' sign-off runs, and their check against each other

VIEWS_OUT ?= build/views
VIEWS_TILE_SIGNOFF ?= build/signoff/dstx_tile
VIEWS_TOP_SIGNOFF ?= build/signoff/dstx_top
VIEWS_TILE_RESULTS ?= $(TILE_RESULTS)
VIEWS_TILE_REPORTS ?= $(TILE_REPORTS)
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_FLAT ?= $(FLAT_OUT)
VIEWS_THREADS ?= 8
VIEWS_SHARE ?= 0.2
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_MANIFEST_SCRIPT ?= flow/common/views_manifest.py
VIEWS_CHECK_SCRIPT ?= flow/common/views_check.py

VIEWS_LEVELS := dstx_tile dstx_top
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_LOG := $(VIEWS_OUT)/log
VIEWS_RUN = $(PNR) -exit -no_init -threads $(VIEWS_THREADS)

# Routed database and sign-off run of a level
views_results = $(if $(filter dstx_tile,$(1)),$(VIEWS_TILE_RESULTS),$(VIEWS_TOP_RESULTS))
views_signoff = $(if $(filter dstx_tile,$(1)),$(VIEWS_TILE_SIGNOFF),$(VIEWS_TOP_SIGNOFF))

# Liberty of one corner: the kit's cells, the SRAM's typical view, and
# at the top the tile's view of that corner
views_libs = $(call flat_libs,$(call flat_tag,$(2))) $(if $(filter dstx_top,$(1)),$(VIEWS_OUT)/dstx_tile_$(2).lib)

VIEWS_FILES := \
  $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/$(level).gds $(VIEWS_OUT)/$(level).v $(VIEWS_OUT)/$(level)_lvs.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(level)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(level)_$(mode).sdc) \
    $(VIEWS_OUT)/$(level)_pins.tsv $(VIEWS_OUT)/$(level).pins) \
  $(VIEWS_OUT)/dstx_tile.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/dstx_tile_$(corner).lib) \
  $(VIEWS_OUT)/slice_6_final.rpt $(VIEWS_OUT)/slice_sites.tsv $(VIEWS_OUT)/slices.tcl $(VIEWS_OUT)/slice_report.tcl \
  $(VIEWS_OUT)/netlist.tcl

.PHONY: views views-check
.NOTPARALLEL: views views-check views-check-renamed-pin $(VIEWS_OUT)/MANIFEST

views: $(VIEWS_OUT)/MANIFEST

# Copies of the routed layouts, the tile's abstract views, the sign-off
# runs' parasitics, the committed pin order and the slice script
define views_copy
$(VIEWS_OUT)/$(1): $(2)
	mkdir -p $$(@D)
	test -s $$<
	cp $$< $$@
endef
$(eval $(call views_copy,dstx_tile.gds,$(VIEWS_TILE_RESULTS)/6_final.gds))
$(eval $(call views_copy,dstx_top.gds,$(VIEWS_TOP_RESULTS)/6_final.gds))
$(eval $(call views_copy,dstx_tile.lef,$(VIEWS_TILE_RESULTS)/dstx_tile.lef))
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_copy,dstx_tile_$(corner).lib,$(VIEWS_TILE_RESULTS)/dstx_tile_$(corner).lib)) \
  $(foreach level,$(VIEWS_LEVELS),\
    $(eval $(call views_copy,$(level)_$(corner).spef,$(call views_signoff,$(level))/parasitics/$(call flat_tag,$(corner)).spef))))
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_copy,$(level).pins,flow/pins/$(level).pins)))
$(eval $(call views_copy,slice_sites.tsv,$(VIEWS_TILE_RESULTS)/slice_sites.tsv))
$(eval $(call views_copy,slices.tcl,flow/tile/slices.tcl))
$(eval $(call views_copy,slice_report.tcl,flow/tile/slice_report.tcl))
$(eval $(call views_copy,netlist.tcl,flow/common/netlist.tcl))

# The slice report must be the final routed tile's, and a passing one
$(VIEWS_OUT)/slice_6_final.rpt: $(VIEWS_TILE_REPORTS)/slice_6_final.rpt $(VIEWS_TILE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	test $< -nt $(VIEWS_TILE_RESULTS)/6_final.odb || { echo "views: $< is older than the routed tile"; exit 1; }
	grep -q "^Slice report on 6_final: [0-9]* registers" $<
	grep -q "^Placement PASS, loop setup PASS$$" $< || { head -3 $<; exit 1; }
	cp $< $@

# Netlists: without physical cells, and for LVS with them and the supplies
$(VIEWS_OUT)/dstx_tile.v $(VIEWS_OUT)/dstx_tile_lvs.v: $(VIEWS_TILE_RESULTS)/6_final.odb flow/common/write_netlist.tcl
$(VIEWS_OUT)/dstx_top.v $(VIEWS_OUT)/dstx_top_lvs.v: $(VIEWS_TOP_RESULTS)/6_final.odb flow/common/write_netlist.tcl
$(VIEWS_OUT)/%.v:
	mkdir -p $(@D) $(VIEWS_LOG)
	ODB_FILE=$(abspath $(firstword $^)) NETLIST_FILE=$(abspath $@) NETLIST_PHYSICAL=$(if $(filter %_lvs,$*),1,0) \
	  $(VIEWS_RUN) flow/common/write_netlist.tcl > $(VIEWS_LOG)/$*.log 2>&1 || { tail -5 $(VIEWS_LOG)/$*.log; rm -f $@; exit 1; }
	grep -q "^module $(subst _lvs,,$*) " $@ || { echo "views: no module $(subst _lvs,,$*) in $@"; rm -f $@; exit 1; }

# Self-contained SDC of each level and mode, the mean clock arrival
# found on the routed layout at the slow corner
define views_sdc
$(VIEWS_OUT)/$(1)_$(2).sdc: $(call views_results,$(1))/6_final.odb $(VIEWS_OUT)/$(1)_slow.spef $(SDC_DIR)/$(1)_$(2).sdc \
  flow/common/views_sdc.tcl $(if $(filter dstx_top,$(1)),$(VIEWS_OUT)/dstx_tile_slow.lib)
	mkdir -p $$(@D) $(VIEWS_LOG)
	VIEWS_LIBS="$(call views_libs,$(1),slow)" VIEWS_DB=$(call views_results,$(1))/6_final.odb \
	  VIEWS_SPEF=$(VIEWS_OUT)/$(1)_slow.spef VIEWS_SDC=$(SDC_DIR)/$(1)_$(2).sdc VIEWS_SDC_OUT=$$@ \
	  $(VIEWS_RUN) flow/common/views_sdc.tcl > $(VIEWS_LOG)/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -5 $(VIEWS_LOG)/$(1)_$(2)_sdc.log; rm -f $$@; exit 1; }
	@grep -q "^create_clock .*core_clk" $$@ && grep -q "^create_clock .*ring_clk" $$@ && grep -q -- "-reference_pin" $$@ \
	  && ! grep -q "^source" $$@ || { echo "views: $$@ lacks a clock or a budget from the mean arrival"; rm -f $$@; exit 1; }
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(level),$(mode)))))

# Pin order of each routed level
$(VIEWS_OUT)/dstx_tile_pins.tsv: $(VIEWS_TILE_RESULTS)/6_final.odb flow/common/views_pins.tcl
$(VIEWS_OUT)/dstx_top_pins.tsv: $(VIEWS_TOP_RESULTS)/6_final.odb flow/common/views_pins.tcl
$(VIEWS_OUT)/%_pins.tsv:
	mkdir -p $(@D) $(VIEWS_LOG)
	VIEWS_DB=$(abspath $(firstword $^)) VIEWS_PINS_OUT=$@ $(VIEWS_RUN) flow/common/views_pins.tcl > $(VIEWS_LOG)/$*_pins.log 2>&1 \
	  || { tail -5 $(VIEWS_LOG)/$*_pins.log; rm -f $@; exit 1; }
	grep -q "^# $*: [0-9]* signal pins" $@

$(VIEWS_OUT)/MANIFEST: $(VIEWS_FILES) $(firstword $(VIEWS_MANIFEST_SCRIPT))
	$(VIEWS_PYTHON) $(VIEWS_MANIFEST_SCRIPT) --views $(VIEWS_OUT) \
	  --tile-results $(VIEWS_TILE_RESULTS) --tile-reports $(VIEWS_TILE_REPORTS) --top-results $(VIEWS_TOP_RESULTS) \
	  --tile-signoff $(VIEWS_TILE_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) > $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Check of the views against each other
# One session a level and corner times the views alone: each netlist
# with its SPEF, and at the top the func SDC and the tile's Liberty, for
# the worst slack through every tile port. The judge compares that with
# flat timing's reports in VIEWS_FLAT, which must come from the same two
# sign-off runs.
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_TIMING := $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(level)_$(corner).txt))

define views_timing
$(VIEWS_CHECK)/$(1)_$(2).txt: $(VIEWS_OUT)/MANIFEST flow/common/views_timing.tcl
	mkdir -p $$(@D)
	VIEWS_LIBS="$(call views_libs,$(1),$(2))" VIEWS_NETLIST=$(VIEWS_OUT)/$(1).v VIEWS_DESIGN=$(1) VIEWS_CORNER=$(2) \
	  VIEWS_SPEF=$(VIEWS_OUT)/$(1)_$(2).spef VIEWS_SDC=$(if $(filter dstx_top,$(1)),$(VIEWS_OUT)/dstx_top_func.sdc) \
	  VIEWS_BOUNDARY_CELL=$(if $(filter dstx_top,$(1)),dstx_tile) VIEWS_TIMING_OUT=$$@ \
	  $(VIEWS_RUN) flow/common/views_timing.tcl > $(VIEWS_CHECK)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_CHECK)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(level),$(corner)))))

views-check: $(VIEWS_TIMING)
	$(VIEWS_PYTHON) $(VIEWS_CHECK_SCRIPT) --views $(VIEWS_OUT) --flat $(VIEWS_FLAT) \
	  --tile-signoff $(VIEWS_TILE_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) \
	  --tile-results $(VIEWS_TILE_RESULTS) --top-results $(VIEWS_TOP_RESULTS) \
	  --share $(VIEWS_SHARE) > $(VIEWS_OUT)/check.rpt; \
	status=$$?; grep -E "^(PASS|FAIL)" $(VIEWS_OUT)/check.rpt; \
	test $$status -eq 0 && test "$$(tail -n 1 $(VIEWS_OUT)/check.rpt)" = "PASS"

# The check on a bad input: the views with a copy of the tile's LEF in
# which ring_sdi is renamed. The target passes when the check fails on
# the LEF's pins against the GDS's labels.
VIEWS_RENAMED := $(VIEWS_OUT)/renamed_pin
.PHONY: views-check-renamed-pin
views-check-renamed-pin: $(VIEWS_TIMING)
	rm -rf $(VIEWS_RENAMED)
	mkdir -p $(VIEWS_RENAMED)
	for file in $(filter-out %/check.rpt %/dstx_tile.lef,$(wildcard $(VIEWS_OUT)/*)); do \
	  test -f $$file && ln -s $$(realpath $$file) $(VIEWS_RENAMED)/; \
	done; ln -s $$(realpath $(VIEWS_CHECK)) $(VIEWS_RENAMED)/check
	sed -E 's/^( *)(PIN|END) ring_sdi$$/\1\2 ring_sdx/' $(VIEWS_OUT)/dstx_tile.lef > $(VIEWS_RENAMED)/dstx_tile.lef
	test $$(grep -c "ring_sdx$$" $(VIEWS_RENAMED)/dstx_tile.lef) -eq 2
	! $(VIEWS_PYTHON) flow/common/views_check.py --views $(VIEWS_RENAMED) --flat $(VIEWS_FLAT) \
	  --tile-signoff $(VIEWS_TILE_SIGNOFF) --top-signoff $(VIEWS_TOP_SIGNOFF) \
	  --tile-results $(VIEWS_TILE_RESULTS) --top-results $(VIEWS_TOP_RESULTS) \
	  --share $(VIEWS_SHARE) > $(VIEWS_RENAMED)/check.rpt
	grep "^FAIL pins/lef_gds" $(VIEWS_RENAMED)/check.rpt
	grep -q "^FAIL pins/lef_gds: .*only in the LEF: \['ring_sdx'\], only in the GDS: \['ring_sdi'\]" $(VIEWS_RENAMED)/check.rpt
	tail -n 1 $(VIEWS_RENAMED)/check.rpt
