# Starting table of the 1105.92 MHz grade: release 1.1's routed layouts
# and sign-off parasitics timed with the grade's constraints

GRADE_START_SDC ?= constraints/f1106
GRADE_START_OUT ?= build/f1106/start
GRADE_START_TOP ?= build/signoff/dstx_top-eco1
GRADE_START_TILE ?= build/signoff/dstx_tile-eco1
GRADE_START_THREADS ?= 4

GRADE_START_FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(GRADE_START_OUT)/flat/$(mode)_$(corner).rpt))
GRADE_START_CLASSES := $(foreach level,tile top,$(foreach corner,slow fast,$(GRADE_START_OUT)/classes/$(level)_$(corner).rpt))

# Flat timing of both modes at every corner, one session at a time
# The reports are asked for by name, because flat-timing fails on any
# FAIL, and the release fails at the grade's period.
.PHONY: grade-start-flat
grade-start-flat:
	$(MAKE) --no-print-directory SDC_DIR=$(GRADE_START_SDC) FLAT_OUT=$(GRADE_START_OUT)/flat FLAT_THREADS=$(GRADE_START_THREADS) \
	  FLAT_TOP_SIGNOFF=$(GRADE_START_TOP) FLAT_TILE_SIGNOFF=$(GRADE_START_TILE) flat-inputs $(GRADE_START_FLAT)

# Path classes of the tile alone and of the flat top, functional mode
# (1: level, 2: corner)
grade_start_classes = mkdir -p $(@D) && \
	PATHS_LEVEL=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$(call flat_libs,$(call flat_tag,$(2)))" \
	PATHS_TOP_NETLIST=$(GRADE_START_TOP)/layout/final.v PATHS_TILE_NETLIST=$(GRADE_START_TILE)/layout/final.v \
	PATHS_TOP_SPEF=$(GRADE_START_TOP)/parasitics/$(call flat_tag,$(2)).spef \
	PATHS_TILE_SPEF=$(GRADE_START_TILE)/parasitics/$(call flat_tag,$(2)).spef \
	PATHS_SDC=$(GRADE_START_SDC)/dstx_$(1)_func.sdc PATHS_REPORT=$@ \
	$(PNR) -exit -no_init -threads $(GRADE_START_THREADS) flow/f1106/start_paths.tcl > $(@:.rpt=.log) 2>&1 \
	|| { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }

$(GRADE_START_OUT)/classes/tile_%.rpt: $(GRADE_START_TILE)/layout/final.v flow/f1106/start_paths.tcl $(GRADE_START_SDC)/dstx_tile_func.sdc
	$(call grade_start_classes,tile,$*)

$(GRADE_START_OUT)/classes/top_%.rpt: $(GRADE_START_TOP)/layout/final.v $(GRADE_START_TILE)/layout/final.v \
  flow/f1106/start_paths.tcl $(GRADE_START_SDC)/dstx_top_func.sdc
	$(call grade_start_classes,top,$*)

# Setup counts at SS and hold at FF. The target reports, it does not
# judge: failing classes are the table's content.
.PHONY: grade-start
.NOTPARALLEL: grade-start $(GRADE_START_CLASSES)
grade-start: grade-start-flat $(GRADE_START_CLASSES)
	@grep -h "^PASS \|^FAIL " $(GRADE_START_FLAT)
	@for level in tile top; do \
	  sed -n '1p; /^setup$$/,/^$$/p' $(GRADE_START_OUT)/classes/$${level}_slow.rpt; \
	  sed -n '/^hold$$/,/^$$/p' $(GRADE_START_OUT)/classes/$${level}_fast.rpt | sed 's/^hold$$/hold at FF/'; \
	done
