# Hand-off views of the 1105.92 MHz grade beside the releases', with the
# release's view rules on the grade's layouts and sign-off runs

GRADE_VIEWS_OUT := build/views/f1106
GRADE_VIEWS_FLAT = $(GRADE_DIR)/flat
GRADE_TILE_REPORTS = $(GRADE_TILE_WORK)/reports/asap7/dstx_tile/base

# The grade is a drop-in part, so its tile LEF must be release 1.1's,
# which is release 1.0's
GRADE_RELEASE_LEFS ?= $(ECO_TILE_RESULTS)/dstx_tile.lef $(RELEASE_TILE_RESULTS)/dstx_tile.lef

GRADE_VIEWS_VARIABLES = VIEWS_OUT=$(GRADE_VIEWS_OUT) \
  VIEWS_TILE_SIGNOFF=$(GRADE_SIGNOFF_TILE) VIEWS_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) \
  VIEWS_TILE_RESULTS=$(GRADE_TILE_RESULTS) VIEWS_TILE_REPORTS=$(GRADE_TILE_REPORTS) VIEWS_TOP_RESULTS=$(GRADE_TOP_RESULTS) \
  VIEWS_FLAT=$(GRADE_VIEWS_FLAT) SDC_DIR=$(GRADE_SDC_DIR) VIEWS_MANIFEST_SCRIPT="flow/f1106/views.py manifest" \
  VIEWS_CHECK_SCRIPT="flow/f1106/views.py check $(foreach lef,$(GRADE_RELEASE_LEFS),--release-lef $(lef))"

.PHONY: grade-views grade-views-check grade-views-check-other-lef

grade-views:
	$(MAKE) --no-print-directory views $(GRADE_VIEWS_VARIABLES)

grade-views-check:
	$(MAKE) --no-print-directory views-check $(GRADE_VIEWS_VARIABLES)

# make views, run by hand, builds the grade's views too
ifeq ($(MAKELEVEL),0)
views: grade-views
endif

# The check on a bad input: a copy of the grade's LEF with ring_sdi
# renamed in place of the releases' LEF. The target passes when the
# check fails on the LEF item.
GRADE_VIEWS_OTHER_LEF := $(GRADE_VIEWS_OUT)/check/other_lef
GRADE_VIEWS_TIMING := $(foreach level,dstx_tile dstx_top,$(foreach corner,slow typical fast,$(GRADE_VIEWS_OUT)/check/$(level)_$(corner).txt))

grade-views-check-other-lef:
	$(MAKE) --no-print-directory $(GRADE_VIEWS_TIMING) $(GRADE_VIEWS_VARIABLES)
	rm -rf $(GRADE_VIEWS_OTHER_LEF)
	mkdir -p $(GRADE_VIEWS_OTHER_LEF)
	sed -E 's/^( *)(PIN|END) ring_sdi$$/\1\2 ring_sdx/' $(GRADE_VIEWS_OUT)/dstx_tile.lef > $(GRADE_VIEWS_OTHER_LEF)/dstx_tile.lef
	test $$(grep -c "ring_sdx$$" $(GRADE_VIEWS_OTHER_LEF)/dstx_tile.lef) -eq 2
	! $(VIEWS_PYTHON) flow/f1106/views.py check --release-lef $(GRADE_VIEWS_OTHER_LEF)/dstx_tile.lef \
	  --views $(GRADE_VIEWS_OUT) --flat $(GRADE_VIEWS_FLAT) \
	  --tile-signoff $(GRADE_SIGNOFF_TILE) --top-signoff $(GRADE_SIGNOFF_TOP) \
	  --tile-results $(GRADE_TILE_RESULTS) --top-results $(GRADE_TOP_RESULTS) \
	  --share $(VIEWS_SHARE) > $(GRADE_VIEWS_OTHER_LEF)/check.rpt
	grep "^FAIL lef/release: " $(GRADE_VIEWS_OTHER_LEF)/check.rpt
	grep -q "^FAIL lef/release: .* differs from $(GRADE_VIEWS_OTHER_LEF)/dstx_tile.lef at line [0-9]*$$" $(GRADE_VIEWS_OTHER_LEF)/check.rpt
	test "$$(tail -n 1 $(GRADE_VIEWS_OTHER_LEF)/check.rpt)" = FAIL
