# Scorodite-DSTX build

include tools/tools.mk
include tools/flow.mk
include flow/flow.mk

.PHONY: synth-tile synth-tile-taps synth-top equiv-tile

synth-tile: build/dstx_tile/synth/synth.v

synth-tile-taps: $(foreach taps,19 23 27 31,build/dstx_tile/synth/taps$(taps)/synth.v)

synth-top: build/dstx_top/synth/synth.v

equiv-tile: $(TILE_EQUIV)
