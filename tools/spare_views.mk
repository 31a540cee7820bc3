# Hand-off views of release 1.3 beside the other releases', with the
# release's view rules on release 1.3's layouts and sign-off runs, and
# each level's spare map

SPARE_VIEWS_OUT := build/views/spare
SPARE_VIEWS_FLAT = $(SPARE_DIR)/flat

# Release 1.3 is a drop-in part, so its tile LEF must be release 1.1's
SPARE_RELEASE_LEFS ?= $(ECO_TILE_RESULTS)/dstx_tile.lef

SPARE_VIEWS_VARIABLES = VIEWS_OUT=$(SPARE_VIEWS_OUT) \
  VIEWS_TILE_SIGNOFF=$(SPARE_SIGNOFF_TILE) VIEWS_TOP_SIGNOFF=$(SPARE_SIGNOFF_TOP) \
  VIEWS_TILE_RESULTS=$(SPARE_TILE_RESULTS) VIEWS_TILE_REPORTS=$(SPARE_TILE_REPORTS) VIEWS_TOP_RESULTS=$(SPARE_TOP_RESULTS) \
  VIEWS_FLAT=$(SPARE_VIEWS_FLAT) VIEWS_MANIFEST_SCRIPT="flow/spare/views.py manifest" \
  VIEWS_CHECK_SCRIPT="flow/spare/views.py check $(foreach lef,$(SPARE_RELEASE_LEFS),--release-lef $(lef))"

# The maps stand in a folder of their own, beside the files that the
# release's manifest knows
SPARE_MAP_VIEWS := $(SPARE_VIEWS_OUT)/spare/dstx_tile_spare_map.csv $(SPARE_VIEWS_OUT)/spare/dstx_top_spare_map.csv

.PHONY: spare-views spare-views-check spare-views-check-other-lef

spare-views: $(SPARE_MAP_VIEWS)
	$(MAKE) --no-print-directory views $(SPARE_VIEWS_VARIABLES)

$(SPARE_VIEWS_OUT)/spare/dstx_tile_spare_map.csv: $(SPARE_TILE_RESULTS)/spare_map.csv
$(SPARE_VIEWS_OUT)/spare/dstx_top_spare_map.csv: $(SPARE_TOP_RESULTS)/spare_map.csv
$(SPARE_MAP_VIEWS):
	mkdir -p $(@D)
	test -s $<
	cp $< $@

spare-views-check:
	$(MAKE) --no-print-directory views-check $(SPARE_VIEWS_VARIABLES)

# make views, run by hand, builds release 1.3's views too
ifeq ($(MAKELEVEL),0)
views: spare-views
endif

# The check on a bad input: a copy of release 1.3's LEF with ring_sdi
# renamed in place of release 1.1's LEF. The target passes when the
# check fails on the LEF item.
SPARE_VIEWS_OTHER_LEF := $(SPARE_VIEWS_OUT)/check/other_lef
SPARE_VIEWS_TIMING := $(foreach level,dstx_tile dstx_top,$(foreach corner,slow typical fast,$(SPARE_VIEWS_OUT)/check/$(level)_$(corner).txt))

spare-views-check-other-lef:
	$(MAKE) --no-print-directory $(SPARE_VIEWS_TIMING) $(SPARE_VIEWS_VARIABLES)
	rm -rf $(SPARE_VIEWS_OTHER_LEF)
	mkdir -p $(SPARE_VIEWS_OTHER_LEF)
	sed -E 's/^( *)(PIN|END) ring_sdi$$/\1\2 ring_sdx/' $(SPARE_VIEWS_OUT)/dstx_tile.lef > $(SPARE_VIEWS_OTHER_LEF)/dstx_tile.lef
	test $$(grep -c "ring_sdx$$" $(SPARE_VIEWS_OTHER_LEF)/dstx_tile.lef) -eq 2
	! $(VIEWS_PYTHON) flow/spare/views.py check --release-lef $(SPARE_VIEWS_OTHER_LEF)/dstx_tile.lef \
	  --views $(SPARE_VIEWS_OUT) --flat $(SPARE_VIEWS_FLAT) \
	  --tile-signoff $(SPARE_SIGNOFF_TILE) --top-signoff $(SPARE_SIGNOFF_TOP) \
	  --tile-results $(SPARE_TILE_RESULTS) --top-results $(SPARE_TOP_RESULTS) \
	  --share $(VIEWS_SHARE) > $(SPARE_VIEWS_OTHER_LEF)/check.rpt
	grep "^FAIL lef/release: " $(SPARE_VIEWS_OTHER_LEF)/check.rpt
	grep -q "^FAIL lef/release: .* differs from $(SPARE_VIEWS_OTHER_LEF)/dstx_tile.lef at line [0-9]*$$" $(SPARE_VIEWS_OTHER_LEF)/check.rpt
	test "$$(tail -n 1 $(SPARE_VIEWS_OTHER_LEF)/check.rpt)" = FAIL
