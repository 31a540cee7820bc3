# Checks and pictures of the grade's levels, in OpenROAD from their DEFs

GRADE_PLACED_TILE := build/f1106/tile/results/asap7/dstx_tile/base
GRADE_PLACED_TOP := build/f1106/top/results/asap7/dstx_top/base
GRADE_TOP_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(GRADE_PLACED_TILE)/dstx_tile.lef

.PHONY: grade-check-floorplan-tile grade-check-floorplan-top grade-image-tile-routed grade-image-top-routed

# The placed levels against the floorplan and scan targets, with the
# grade's settings
grade-check-floorplan-tile:
	CHECK_LEVEL=tile CHECK_CONFIG=flow/f1106/tile/config.mk CHECK_DEF=$(GRADE_PLACED_TILE)/3_place.def CHECK_LEFS="$(CELL_LEFS)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > build/f1106/tile/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/f1106/tile/check_floorplan.log; exit $$status

grade-check-floorplan-top:
	CHECK_LEVEL=top CHECK_CONFIG=flow/f1106/top/config.mk CHECK_DEF=$(GRADE_PLACED_TOP)/3_place.def CHECK_LEFS="$(GRADE_TOP_LEFS)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > build/f1106/top/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/f1106/top/check_floorplan.log; exit $$status

# Pictures of the routed levels
grade-image-tile-routed:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(GRADE_PLACED_TILE)/6_final.def) \
	PICTURE_WIDTH=240 PICTURE_FILE=$(abspath build/f1106/tile/routed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/f1106/tile/picture_routed.log 2>&1
	convert build/f1106/tile/routed.png -colors 16 PNG8:doc/images/tile_routed_f1106.png

grade-image-top-routed:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(GRADE_TOP_LEFS)" PICTURE_DEF=$(abspath $(GRADE_PLACED_TOP)/6_final.def) \
	PICTURE_WIDTH=1000 PICTURE_FILE=$(abspath build/f1106/top/routed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/f1106/top/picture_routed.log 2>&1
	convert build/f1106/top/routed.png -colors 16 PNG8:doc/images/top_routed_f1106.png
