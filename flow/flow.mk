# Checks and pictures of the placed levels, in OpenROAD from their DEFs

OPENROAD ?= openroad
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
PLACED_TILE ?= build/tile/results/asap7/dstx_tile/base
PLACED_TOP ?= build/top/results/asap7/dstx_top/base
TOP_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram7_256x32.lef $(PLACED_TILE)/dstx_tile.lef

.PHONY: check-floorplan-tile check-floorplan-top image-tile image-tile-routed image-top image-top-routed bumps-top

check-floorplan-tile:
	CHECK_LEVEL=tile CHECK_CONFIG=flow/tile/config.mk CHECK_DEF=$(PLACED_TILE)/3_place.def CHECK_LEFS="$(CELL_LEFS)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > build/tile/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/tile/check_floorplan.log; exit $$status

check-floorplan-top:
	CHECK_LEVEL=top CHECK_CONFIG=flow/top/config.mk CHECK_DEF=$(PLACED_TOP)/3_place.def CHECK_LEFS="$(TOP_LEFS)" \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/check_floorplan.tcl > build/top/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/top/check_floorplan.log; exit $$status

# IMAGE_NAME names the run in the picture's file name; 16 colors keep it small
IMAGE_NAME ?= latest
image-tile:
	mkdir -p doc/images build/tile
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(PLACED_TILE)/3_place.def) \
	PICTURE_WIDTH=240 PICTURE_FILE=$(abspath build/tile/placed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/tile/picture.log 2>&1
	convert build/tile/placed.png -colors 16 PNG8:doc/images/tile_placed_$(IMAGE_NAME).png

image-tile-routed:
	mkdir -p doc/images build/tile
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(PLACED_TILE)/6_final.def) \
	PICTURE_WIDTH=240 PICTURE_FILE=$(abspath build/tile/routed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/tile/picture_routed.log 2>&1
	convert build/tile/routed.png -colors 16 PNG8:doc/images/tile_routed_$(IMAGE_NAME).png

image-top:
	mkdir -p doc/images build/top
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(abspath $(PLACED_TOP)/3_place.def) \
	PICTURE_WIDTH=1000 PICTURE_FILE=$(abspath build/top/placed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/top/picture.log 2>&1
	convert build/top/placed.png -colors 16 PNG8:doc/images/top_placed_$(IMAGE_NAME).png

image-top-routed:
	mkdir -p doc/images build/top
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(abspath $(PLACED_TOP)/6_final.def) \
	PICTURE_WIDTH=1000 PICTURE_FILE=$(abspath build/top/routed.png) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/common/picture.tcl > build/top/picture_routed.log 2>&1
	convert build/top/routed.png -colors 16 PNG8:doc/images/top_routed_$(IMAGE_NAME).png

# Bump feed points for the top's drop analysis, from its routed DEF
bumps-top:
	python3 flow/top/bumps.py $(PLACED_TOP)/6_final.def signoff/dstx_top_bumps.toml

# Routing tracks used in the SRAM band and over the SRAMs, per layer
TRACK_USAGE_REPORT ?= build/top/track_usage.rpt
.PHONY: track-usage-top
track-usage-top:
	mkdir -p $(dir $(TRACK_USAGE_REPORT))
	python3 flow/top/track_usage.py --def $(PLACED_TOP)/6_final.def --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --macro-lef $(KIT_LEF)/fakeram7_256x32.lef --macro-lef $(PLACED_TILE)/dstx_tile.lef --report $(TRACK_USAGE_REPORT)
