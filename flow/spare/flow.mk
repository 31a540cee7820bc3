# Checks and pictures of release 1.3's levels, in OpenROAD from their DEFs

SPARE_PLACED_TILE := build/spare/tile/results/asap7/dstx_tile/base
SPARE_PLACED_TOP := build/spare/top/results/asap7/dstx_top/base
SPARE_TOP_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(SPARE_PLACED_TILE)/dstx_tile.lef

.PHONY: spare-check-floorplan-tile spare-check-floorplan-top spare-image-tile-routed spare-image-top-routed

# The placed levels against the floorplan and scan targets, with
# release 1.3's settings and its spares in
spare-check-floorplan-tile:
	CHECK_LEVEL=tile CHECK_CONFIG=flow/spare/tile/config.mk CHECK_DEF=$(SPARE_PLACED_TILE)/3_place.def CHECK_LEFS="$(CELL_LEFS)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > build/spare/tile/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/spare/tile/check_floorplan.log; exit $$status

spare-check-floorplan-top:
	CHECK_LEVEL=top CHECK_CONFIG=flow/spare/top/config.mk CHECK_DEF=$(SPARE_PLACED_TOP)/3_place.def CHECK_LEFS="$(SPARE_TOP_LEFS)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > build/spare/top/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/spare/top/check_floorplan.log; exit $$status

# Pictures of the routed levels
spare-image-tile-routed:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(SPARE_PLACED_TILE)/6_final.def) \
	PICTURE_WIDTH=240 PICTURE_FILE=$(abspath build/spare/tile/routed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/spare/tile/picture_routed.log 2>&1
	convert build/spare/tile/routed.png -colors 16 PNG8:doc/images/tile_routed_spare.png

spare-image-top-routed:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SPARE_TOP_LEFS)" PICTURE_DEF=$(abspath $(SPARE_PLACED_TOP)/6_final.def) \
	PICTURE_WIDTH=1000 PICTURE_FILE=$(abspath build/spare/top/routed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/spare/top/picture_routed.log 2>&1
	convert build/spare/top/routed.png -colors 16 PNG8:doc/images/top_routed_spare.png
