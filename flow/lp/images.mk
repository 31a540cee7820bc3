# Pictures of release 1.5's routed levels, in OpenROAD from their DEFs

LP_IMAGE_TILE := build/lp/tile/results/asap7/dstx_tile/base
LP_IMAGE_TOP := build/lp/top/results/asap7/dstx_top/base

.PHONY: lp-images
lp-images: doc/images/tile_routed_lp.png doc/images/top_routed_lp.png

doc/images/tile_routed_lp.png: $(LP_IMAGE_TILE)/6_final.def
	mkdir -p doc/images build/lp/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $<) \
	PICTURE_WIDTH=240 PICTURE_FILE=$(abspath build/lp/images/tile.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/lp/images/tile.log 2>&1
	convert build/lp/images/tile.png -colors 16 PNG8:$@

doc/images/top_routed_lp.png: $(LP_IMAGE_TOP)/6_final.def
	mkdir -p doc/images build/lp/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(LP_IMAGE_TILE)/dstx_tile.lef" \
	PICTURE_DEF=$(abspath $<) PICTURE_WIDTH=1000 PICTURE_FILE=$(abspath build/lp/images/top.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/lp/images/top.log 2>&1
	convert build/lp/images/top.png -colors 16 PNG8:$@
