# Scorodite-DSTX build

include tools/tools.mk
include tools/flow.mk
include flow/flow.mk
include tools/verify.mk

.PHONY: synth-tile synth-tile-taps synth-top equiv-tile equiv-tile-placed reset-x

synth-tile: build/dstx_tile/synth/synth.v

synth-tile-taps: $(foreach taps,19 23 27 31,build/dstx_tile/synth/taps$(taps)/synth.v)

synth-top: build/dstx_top/synth/synth.v

equiv-tile: $(TILE_EQUIV)

equiv-tile-placed: $(TILE_PLACED_EQUIV)

reset-x: $(RESET_X_RESULT)
