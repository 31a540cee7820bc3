# Scorodite-DSTX build

include tools/tools.mk
include tools/flow.mk
include tools/route_top.mk
include flow/flow.mk
include flow/f1106/flow.mk
include flow/spare/flow.mk
include tools/verify.mk
include tools/checks.mk
include tools/flat.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/grade_start.mk
include tools/grade_views.mk
include tools/spare.mk
include tools/spare_views.mk
include tools/spare_checks.mk
include tools/eco2.mk
include tools/lp.mk
include flow/lp/power.mk
include flow/lp/checks.mk
include flow/lp/images.mk

.PHONY: synth-tile synth-tile-taps synth-top equiv-tile equiv-tile-placed reset-x

synth-tile: build/dstx_tile/synth/synth.v

synth-tile-taps: $(foreach taps,19 23 27 31,build/dstx_tile/synth/taps$(taps)/synth.v)

synth-top: build/dstx_top/synth/synth.v

equiv-tile: $(TILE_EQUIV)

equiv-tile-placed: $(TILE_PLACED_EQUIV)

reset-x: $(RESET_X_RESULT)

.PHONY: scan-shift vt-share latency

scan-shift: $(SCAN_SHIFT_RESULTS)

vt-share: $(VT_SHARE_RESULTS)

latency: $(LATENCY_RESULT)

# Continuous integration
# Every step fails the target on its own failure; the sign-off runs each
# get their own output folder, since a run empties its folder first.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_OUT := build/ci
PLACED_TILE_DEF := build/tile/results/asap7/dstx_tile/base/3_place.def
PLACED_TOP_DEF := build/top/results/asap7/dstx_top/base/3_place.def

.PHONY: ci lock model-test bench-tile bench-top mutants-tile mutants-top early-tile early-top

# The releases' steps, the grade's and release 1.3's run side by side,
# each in order; the patched sources that all read are made first.
ci: eco-sources eco2-sources
	$(MAKE) --no-print-directory -j 3 ci-release ci-grade ci-spare

.PHONY: ci-release ci-grade ci-spare ci-release-steps ci-grade-steps ci-spare-steps
ci-release ci-grade ci-spare:
	$(MAKE) --no-print-directory -j 1 $@-steps

ci-release-steps: lock model-test bench-top bench-tile bench-eco1 bench-four-state reset-x latency place-tile check-floorplan-tile \
	equiv-tile-placed early-tile place-top check-floorplan-top early-top scan-shift vt-share \
	mutants

# The grade's tile through placement, its floorplan check, early
# sign-off and equivalence with release 1.1's RTL, then release 1.5's
# tile the same way against release 1.4's RTL
ci-grade-steps: grade-place-tile grade-check-floorplan-tile early-tile-f1106 grade-equiv-tile-placed \
  lp-place-tile lp-check-floorplan-tile early-tile-lp lp-equiv-tile-placed

.PHONY: early-tile-f1106
early-tile-f1106: grade-place-tile
	$(SIGNOFF) run signoff/dstx_tile-f1106.toml --early $(GRADE_TILE_RESULTS)/3_place.def --out $(CI_OUT)/tile_f1106_early -j $(SIGNOFF_JOBS)

.PHONY: early-tile-lp
early-tile-lp: lp-place-tile
	$(SIGNOFF) run signoff/dstx_tile-lp.toml --early $(LP_TILE_RESULTS)/3_place.def --out $(CI_OUT)/tile_lp_early -j $(SIGNOFF_JOBS)

# Release 1.3's tile through placement, its floorplan check, the spare
# check on the placed tile and on its bad inputs, early sign-off and
# equivalence with release 1.1's RTL, then ECO 2's bench at both levels
ci-spare-steps: spare-place-tile spare-check-floorplan-tile spare-check-tile-placed spare-check-bad-input early-tile-spare \
  spare-equiv-tile-placed eco2-model-test bench-eco2

.PHONY: early-tile-spare
early-tile-spare: spare-place-tile
	$(SIGNOFF) run signoff/dstx_tile-spare.toml --early $(SPARE_TILE_RESULTS)/3_place.def --out $(CI_OUT)/tile_spare_early -j $(SIGNOFF_JOBS)

lock:
	$(SIGNOFF) lock

model-test:
	mkdir -p $(CI_OUT)
	python3 model/gen_coefs.py $(CI_OUT)/dstx_coef_pkg.sv
	cmp $(CI_OUT)/dstx_coef_pkg.sv rtl/dstx_coef_pkg.sv
	python3 model/gen_vectors.py --check
	python3 -m pytest -q tests

# Phony targets take no pattern rule, so each level is spelled out
bench-tile bench-top:
	$(SIGNOFF) run signoff/dstx_$(@:bench-%=%).toml --only lock,design,bench,coverage --out $(CI_OUT)/$(@:bench-%=%)_bench -j $(SIGNOFF_JOBS)

# ECO 1's bench on the patched RTL, at the tile, as sign-off runs it
.PHONY: bench-eco1
bench-eco1: eco-sources
	$(SIGNOFF) run signoff/dstx_tile-eco1.toml --only lock,design,bench,coverage --out $(CI_OUT)/tile_eco1_bench -j $(SIGNOFF_JOBS)

# ECO 2's bench on the patched RTL at both levels, as sign-off runs it
.PHONY: bench-eco2
bench-eco2: eco2-sources
	$(SIGNOFF) run signoff/dstx_top-eco2.toml --only lock,design,bench,coverage --out $(CI_OUT)/top_eco2_bench -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dstx_tile-eco2.toml --only lock,design,bench,coverage --out $(CI_OUT)/tile_eco2_bench -j $(SIGNOFF_JOBS)

mutants-tile mutants-top:
	$(SIGNOFF) run signoff/dstx_$(@:mutants-%=%).toml --only mutants --out $(CI_OUT)/$(@:mutants-%=%)_mutants -j $(SIGNOFF_JOBS)

# Both levels' mutants side by side, 7 threads each
.PHONY: mutants
mutants:
	$(MAKE) --no-print-directory -j 2 mutants-top mutants-tile SIGNOFF_JOBS=7

early-tile: place-tile
	$(SIGNOFF) run signoff/dstx_tile.toml --early $(PLACED_TILE_DEF) --out $(CI_OUT)/tile_early -j $(SIGNOFF_JOBS)

early-top: place-top
	$(SIGNOFF) run signoff/dstx_top.toml --early $(PLACED_TOP_DEF) --out $(CI_OUT)/top_early -j $(SIGNOFF_JOBS)

# Sign-off of both levels from a clean checkout
# The tile signs off first, since the top's run reads the tile's. Run it
# as 'make -k signoff' to reach every check past a failing one.
.PHONY: signoff signoff-tile signoff-top signoff-checks

# Releases 1.0 and 1.1 form one stream, the grade and then release 1.5
# a second, and release 1.3 with ECO 2 on it (release 1.4) a third,
# which run side by side, each in its own order; the grade's stream is
# the shortest by about an hour and a half, so release 1.5 follows it.
# The patched sources, ECO 2's netlists and the scan check's cell
# models, which several streams read,
# are made first. The grade's and later releases' flat timing and views
# come last, whatever the streams gave, because their views' checks
# compare the tile LEF with the releases'.
signoff: eco-sources eco2-sources eco2-synth $(SCAN_MODELS)/cells.f
	$(MAKE) --no-print-directory -j 3 signoff-releases signoff-grade signoff-spare-stream; status=$$?; \
	$(MAKE) --no-print-directory grade-signoff-views || status=1; \
	$(MAKE) --no-print-directory spare-signoff-views || status=1; \
	$(MAKE) --no-print-directory eco2-signoff-views || status=1; \
	$(MAKE) --no-print-directory lp-signoff-views || status=1; \
	exit $$status

.PHONY: signoff-releases signoff-grade signoff-spare-stream signoff-releases-steps signoff-grade-steps signoff-spare-stream-steps
signoff-releases signoff-grade signoff-spare-stream:
	$(MAKE) --no-print-directory -j 1 $@-steps

signoff-releases-steps: signoff-tile signoff-top signoff-checks signoff-views signoff-eco1

signoff-grade-steps: signoff-f1106 signoff-lp

signoff-spare-stream-steps: signoff-spare signoff-eco2

# SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=

signoff-tile: route-tile
	$(SIGNOFF) run signoff/dstx_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: route-top signoff-tile
	$(SIGNOFF) run signoff/dstx_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Each own check is a target of its own, so that 'make -k' reaches
# every one past a failing one.
signoff-checks: check-floorplan-tile check-floorplan-top reset-x latency scan-shift-routed skew-top \
	track-usage-top vt-share-routed

# Flat timing and the views read the sign-off runs' folders, which make
# looks up when it reads the rules, so they run in a make of their own
# once both sign-off runs are there.
.PHONY: signoff-views
signoff-views: signoff-tile signoff-top
	$(MAKE) --no-print-directory -k flat-timing views views-check

check-floorplan-tile: $(PLACED_TILE_DEF)
check-floorplan-top: $(PLACED_TOP_DEF)

.PHONY: vt-share-routed
vt-share-routed:
	$(MAKE) --no-print-directory vt-share VT_STAGE=6_final VT_OUT=build/vt_share_routed

# ECO 1 on release 1.0's routed levels: the tile's ECO and its sign-off,
# then the top's with the ECO tile's views, both with the release bars,
# the own checks on the ECO layouts and the ECO's flat timing and views
ECO_SIGNOFF_FLAGS ?= --release

.PHONY: signoff-eco1 signoff-tile-eco1 signoff-top-eco1 eco-checks eco-views

signoff-eco1: signoff-tile-eco1 signoff-top-eco1 eco-checks eco-views

# The ECO tile's Liberty is written from its sign-off run's extraction,
# so the top's views and GDS follow the tile's sign-off.
signoff-tile-eco1: eco-tile-layout eco-sources
	$(SIGNOFF) run signoff/dstx_tile-eco1.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS)

signoff-top-eco1: signoff-tile-eco1
	$(MAKE) --no-print-directory eco-tile-views eco-top
	$(SIGNOFF) run signoff/dstx_top-eco1.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS)

eco-checks: eco-reset-x eco-latency eco-layout-checks eco-mutants

# Release 1.1's views and their check, beside release 1.0's. The check
# compares each sign-off run's inputs with the configuration that the
# run names.
ECO_VIEWS_VARIABLES = FLAT_OUT=build/eco1/flat FLAT_TILE_SIGNOFF=build/signoff/dstx_tile-eco1 \
  FLAT_TOP_SIGNOFF=build/signoff/dstx_top-eco1 \
  VIEWS_OUT=build/views/eco1 VIEWS_TILE_SIGNOFF=build/signoff/dstx_tile-eco1 VIEWS_TOP_SIGNOFF=build/signoff/dstx_top-eco1 \
  VIEWS_TILE_RESULTS=$(ECO_TILE_RESULTS) VIEWS_TILE_REPORTS=$(ECO_TILE_REPORTS) VIEWS_TOP_RESULTS=$(ECO_TOP_RESULTS) \
  VIEWS_FLAT=build/eco1/flat VIEWS_MANIFEST_SCRIPT="eco/views.py manifest" VIEWS_CHECK_SCRIPT="eco/views.py check"

eco-views: signoff-tile-eco1 signoff-top-eco1
	$(MAKE) --no-print-directory -k flat-timing views views-check eco-views-check-other-run $(ECO_VIEWS_VARIABLES)

# make views, run by hand, builds both releases' views
.PHONY: views-eco1
ifeq ($(MAKELEVEL),0)
views: views-eco1
endif
views-eco1:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARIABLES)

# The ECO views' check on a bad input: release 1.0's tile run in place of
# release 1.1's. The target passes when the check finds the run's layout
# to differ from the ECO tile's.
.PHONY: eco-views-check-other-run
eco-views-check-other-run:
	! $(VIEWS_PYTHON) eco/views.py check --views $(VIEWS_OUT) --flat $(VIEWS_FLAT) \
	  --tile-signoff build/signoff/dstx_tile --top-signoff $(VIEWS_TOP_SIGNOFF) \
	  --tile-results $(VIEWS_TILE_RESULTS) --top-results $(VIEWS_TOP_RESULTS) \
	  --share $(VIEWS_SHARE) > $(VIEWS_CHECK)/other_run.rpt
	grep "^FAIL signoff/dstx_tile: build/signoff/dstx_tile (verdict PASS): 2 of 4" $(VIEWS_CHECK)/other_run.rpt

# Release 1.2, the 1105.92 MHz grade: both levels afresh from release
# 1.1's RTL and their sign-off, and the own checks on the grade's
# layouts. The four-state reset check and the latency check run on
# release 1.1's RTL, which the grade shares. Flat timing with eight grade
# tiles and the grade's views read both sign-off runs.
.PHONY: signoff-f1106 signoff-tile-f1106 signoff-top-f1106 grade-checks grade-signoff-views

signoff-f1106: signoff-tile-f1106 signoff-top-f1106 grade-checks

signoff-tile-f1106: grade-route-tile eco-sources
	$(SIGNOFF) run signoff/dstx_tile-f1106.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The tile's Liberty is written again from its sign-off run's extraction
# before the top is laid out, so the top's layout and sign-off read it.
signoff-top-f1106: signoff-tile-f1106 grade-tile-signoff-views grade-route-top
	$(SIGNOFF) run signoff/dstx_top-f1106.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

grade-checks: grade-layout-checks
	$(MAKE) --no-print-directory eco-reset-x eco-latency ECO_CHECKS=$(GRADE_DIR)/checks

grade-signoff-views:
	$(MAKE) --no-print-directory -k grade-flat-timing grade-views grade-views-check grade-views-check-other-lef

grade-check-floorplan-tile: $(GRADE_TILE_RESULTS)/3_place.def
grade-check-floorplan-top: $(GRADE_TOP_RESULTS)/3_place.def
