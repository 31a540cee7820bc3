# Spare cells of release 1.3 at both levels, placed and routed

OPENROAD ?= openroad
SPARE_TILE_RESULTS ?= build/spare/tile/results/asap7/dstx_tile/base
SPARE_TOP_RESULTS ?= build/spare/top/results/asap7/dstx_top/base
SPARE_CHECKS ?= build/spare/checks
SPARE_CHECK_TOP_LEFS = $(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(SPARE_TILE_RESULTS)/dstx_tile.lef

.PHONY: spare-check-tile-placed spare-check-tile-routed spare-check-top-placed spare-check-top-routed spare-check-bad-input

# spare_check: report name, DEF, LEFs, map
define spare_check
	mkdir -p $(SPARE_CHECKS)
	SPARE_DEF=$(2) SPARE_LEFS="$(3)" SPARE_MAP=$(4) SPARE_REPORT=$(SPARE_CHECKS)/$(1).rpt \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/spare_check.tcl > $(SPARE_CHECKS)/$(1).log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(SPARE_CHECKS)/$(1).log; exit $$status
endef

spare-check-tile-placed:
	$(call spare_check,tile_placed,$(SPARE_TILE_RESULTS)/3_place.def,$(CELL_LEFS),$(SPARE_TILE_RESULTS)/spare_map.csv)

spare-check-tile-routed:
	$(call spare_check,tile_routed,$(SPARE_TILE_RESULTS)/6_final.def,$(CELL_LEFS),$(SPARE_TILE_RESULTS)/spare_map.csv)

spare-check-top-placed:
	$(call spare_check,top_placed,$(SPARE_TOP_RESULTS)/3_place.def,$(SPARE_CHECK_TOP_LEFS),$(SPARE_TOP_RESULTS)/spare_map.csv)

spare-check-top-routed:
	$(call spare_check,top_routed,$(SPARE_TOP_RESULTS)/6_final.def,$(SPARE_CHECK_TOP_LEFS),$(SPARE_TOP_RESULTS)/spare_map.csv)

# The check on two bad inputs made from the placed tile. The target
# passes only when the check fails on each with the error it was made for.
SPARE_BAD ?= $(SPARE_CHECKS)/bad_input
spare-check-bad-input:
	mkdir -p $(SPARE_BAD)
	python3 tests/cases/spare_bad_input.py --def $(SPARE_TILE_RESULTS)/3_place.def --map $(SPARE_TILE_RESULTS)/spare_map.csv --out $(SPARE_BAD)
	@for case in moved untied; do \
	  SPARE_DEF=$(SPARE_BAD)/$$case.def SPARE_LEFS="$(CELL_LEFS)" SPARE_MAP=$(SPARE_TILE_RESULTS)/spare_map.csv \
	  SPARE_REPORT=$(SPARE_BAD)/$$case.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/spare_check.tcl > $(SPARE_BAD)/$$case.log 2>&1; \
	  status=$$?; \
	  echo "$$case: check exit $$status"; grep "^ERROR" $(SPARE_BAD)/$$case.rpt; tail -n 1 $(SPARE_BAD)/$$case.rpt; \
	  if [ $$status -eq 0 ] || ! grep -qF -f $(SPARE_BAD)/$$case.expect $(SPARE_BAD)/$$case.rpt || \
	    ! tail -n 1 $(SPARE_BAD)/$$case.rpt | grep -q "^SPARE CHECK FAIL: "; then \
	    echo "$$case: the check did not fail with '$$(cat $(SPARE_BAD)/$$case.expect)'"; exit 1; \
	  fi; \
	done
	@echo "SPARE BAD INPUT PASS: the check failed on both bad inputs as expected"

# ECO 2 (release 1.4) at both levels, with the used spares that its map
# lists
ECO2_SPARE_TILE_DEF ?= build/eco2/tile/results/asap7/dstx_tile/base/6_final.def
ECO2_SPARE_TILE_MAP ?= build/eco2/tile/results/asap7/dstx_tile/base/spare_map.csv
ECO2_SPARE_TILE_LEF ?= build/eco2/tile/results/asap7/dstx_tile/base/dstx_tile.lef
ECO2_SPARE_TOP_DEF ?= build/eco2/top/results/asap7/dstx_top/base/6_final.def
ECO2_SPARE_TOP_MAP ?= build/eco2/top/results/asap7/dstx_top/base/spare_map.csv
ECO2_SPARE_CHECKS ?= build/eco2/checks/spare
ECO2_SPARE_TOP_LEFS = $(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(ECO2_SPARE_TILE_LEF)

.PHONY: spare-check-eco2-tile spare-check-eco2-top spare-check-eco2-bad-input

spare-check-eco2-tile spare-check-eco2-top: SPARE_CHECKS = $(ECO2_SPARE_CHECKS)

spare-check-eco2-tile: $(ECO2_SPARE_TILE_DEF) $(ECO2_SPARE_TILE_MAP)
	$(call spare_check,tile,$(ECO2_SPARE_TILE_DEF),$(CELL_LEFS),$(ECO2_SPARE_TILE_MAP))

spare-check-eco2-top: $(ECO2_SPARE_TOP_DEF) $(ECO2_SPARE_TOP_MAP) $(ECO2_SPARE_TILE_LEF)
	$(call spare_check,top,$(ECO2_SPARE_TOP_DEF),$(ECO2_SPARE_TOP_LEFS),$(ECO2_SPARE_TOP_MAP))

# The check on two bad inputs made from the ECO tile: a used spare with
# one listed pin taken off its net, and a rewired spare whose use the map
# no longer gives. The target passes only when the check fails on each
# with the error it was made for.
ECO2_SPARE_BAD ?= $(ECO2_SPARE_CHECKS)/bad_input
spare-check-eco2-bad-input: $(ECO2_SPARE_TILE_DEF) $(ECO2_SPARE_TILE_MAP)
	mkdir -p $(ECO2_SPARE_BAD)
	python3 tests/cases/spare_eco_bad_input.py --def $(ECO2_SPARE_TILE_DEF) --map $(ECO2_SPARE_TILE_MAP) --out $(ECO2_SPARE_BAD)
	@for case in disconnected unlisted; do \
	  SPARE_DEF=$(ECO2_SPARE_BAD)/$$case.def SPARE_LEFS="$(CELL_LEFS)" SPARE_MAP=$(ECO2_SPARE_BAD)/$$case.csv \
	  SPARE_REPORT=$(ECO2_SPARE_BAD)/$$case.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/spare_check.tcl > $(ECO2_SPARE_BAD)/$$case.log 2>&1; \
	  status=$$?; \
	  echo "$$case: check exit $$status"; grep "^ERROR" $(ECO2_SPARE_BAD)/$$case.rpt; tail -n 1 $(ECO2_SPARE_BAD)/$$case.rpt; \
	  if [ $$status -eq 0 ] || ! grep -qF -f $(ECO2_SPARE_BAD)/$$case.expect $(ECO2_SPARE_BAD)/$$case.rpt || \
	    ! tail -n 1 $(ECO2_SPARE_BAD)/$$case.rpt | grep -q "^SPARE CHECK FAIL: "; then \
	    echo "$$case: the check did not fail with '$$(cat $(ECO2_SPARE_BAD)/$$case.expect)'"; exit 1; \
	  fi; \
	done
	@echo "SPARE ECO2 BAD INPUT PASS: the check failed on both bad inputs as expected"
