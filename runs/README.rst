====
Runs
====

One row per run that decided something. Synthesis slack is the
synthesis estimate at SS (wires, clock tree and port buffers estimated),
so hold, overflow and DRC have no figure until layout. Area is standard
cell area in um2, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile, HB1_TAPS 23, ring reset at its budget
     - dstx_tile
     - synthesis
     - -50
     - not reported
     - not timed
     - n/a
     - n/a
     - 2212
     - `synth_first.rst`_
   * - tile, HB1_TAPS 23
     - dstx_tile
     - synthesis
     - 0 (+7 spare)
     - 0
     - not timed
     - n/a
     - n/a
     - 2190
     - `synth_first.rst`_
   * - tile, HB1_TAPS 19
     - dstx_tile
     - synthesis
     - 0 (+3 spare)
     - 0
     - not timed
     - n/a
     - n/a
     - 2070
     - `synth_first.rst`_
   * - tile, HB1_TAPS 27
     - dstx_tile
     - synthesis
     - 0 (+11 spare)
     - 0
     - not timed
     - n/a
     - n/a
     - 2316
     - `synth_first.rst`_
   * - tile, HB1_TAPS 31
     - dstx_tile
     - synthesis
     - 0 (+0 spare)
     - 0
     - not timed
     - n/a
     - n/a
     - 2480
     - `synth_first.rst`_
   * - top
     - dstx_top
     - synthesis
     - 0 (+12 spare)
     - 0
     - not timed
     - n/a
     - n/a
     - 6386
     - `synth_first.rst`_
   * - tile, first placement
     - dstx_tile
     - detailed placement
     - +85.8
     - 0
     - -1.4 (ideal clocks)
     - not routed
     - not routed
     - 2495
     - `place_first.rst`_
   * - top, first placement
     - dstx_top
     - detailed placement
     - -297.9
     - -1366.7
     - +1.2 (ideal clocks)
     - not routed
     - not routed
     - 4772
     - `place_first.rst`_
   * - tile, regions, mixer registers and repair
     - dstx_tile
     - detailed placement
     - +53.6
     - 0
     - -1.5 (ideal clocks)
     - not routed
     - not routed
     - 2494
     - `place_regions.rst`_
   * - top, regions and repair
     - dstx_top
     - detailed placement
     - -10.3
     - -10.3
     - +1.0 (ideal clocks)
     - not routed
     - not routed
     - 4780
     - `place_regions.rst`_
   * - tile, HB1_TAPS 31
     - dstx_tile
     - detailed placement
     - +67.6
     - 0
     - -1.5 (ideal clocks)
     - not routed
     - not routed
     - 2813
     - `place_taps31.rst`_
   * - top, four core chains
     - dstx_top
     - detailed placement
     - +58.9
     - 0
     - +3.3 (ideal clocks)
     - not routed
     - not routed
     - 4742
     - `place_taps31.rst`_
   * - tile, HB1_TAPS 31, placed netlist against the RTL
     - dstx_tile
     - detailed placement, proved equal to the RTL
     - +67.6
     - 0
     - -1.5 (ideal clocks)
     - not routed
     - not routed
     - 2813
     - `equiv_placed.rst`_
   * - tile, clock tree with scan_en timed at 1 GHz
     - dstx_tile
     - clock tree and repair
     - +25.7 (estimate)
     - 0
     - +10.0 (estimate)
     - not routed
     - not routed
     - 2879
     - `route_first.rst`_
   * - tile, routed
     - dstx_tile
     - GDS, sign-off (mutants open)
     - +46.9
     - 0
     - +8.5
     - 0
     - 0
     - 2890
     - `route_first.rst`_
   * - top with all eight tiles, flat
     - dstx_top and 8 x dstx_tile
     - flat timing of both routed levels from their sign-off netlists and parasitics
     - +46.9
     - 0
     - +8.7
     - n/a
     - n/a
     - n/a
     - `flat_timing.rst`_
   * - top with all eight tiles, flat, tile SPEF times 3
     - dstx_top and 8 x dstx_tile
     - flat timing on a bad input, failing as it must
     - -254.3
     - -320408.8
     - +24.8 (SS)
     - n/a
     - n/a
     - n/a
     - `flat_timing.rst`_
   * - tile, full sign-off
     - dstx_tile
     - GDS, SIGNOFF PASS
     - +46.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2864
     - `signoff_tile.rst`_
   * - top, full sign-off
     - dstx_top and 8 x dstx_tile
     - GDS, SIGNOFF FAIL on two port buffers only
     - +60.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 5012
     - `signoff_top.rst`_
   * - top, own clock tree, repair on global routes
     - dstx_top
     - GDS
     - +85.6
     - 0
     - met (flow report)
     - 59, then 1,500 with the repair's buffers
     - 0
     - not recorded
     - `route_top.rst`_
   * - top, repair behind the tree alone
     - dstx_top
     - GDS
     - -23.4
     - -35.4
     - -12.2 (FF)
     - 59
     - 0
     - not recorded
     - `route_top.rst`_
   * - top, full sign-off with the reset ports buffered
     - dstx_top
     - GDS, SIGNOFF PASS
     - +37.5
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 5003
     - `route_top.rst`_
   * - both levels, scan_en timed in shift, cross launches cut
     - dstx_tile, dstx_top
     - GDS, routed reports; the tile's sign-off failed ``constrained``
     - tile +45.9, top +36.6
     - 0
     - tile +8.5, top +10.0 (FF)
     - 0
     - not run
     - not recorded
     - `closure.rst`_
   * - both levels, cross launches bounded through the port
     - dstx_tile, dstx_top
     - first clean rebuild; tile SIGNOFF FAIL on ``record`` only, top
       ``crossings`` and ``exceptions`` failed
     - tile +21.7, top +41.9
     - 0
     - tile +7.4, top +10.1 (FF)
     - 0
     - 0
     - 2868 (tile)
     - `closure.rst`_
   * - release build, commit 2b7c73f
     - dstx_tile, dstx_top
     - clean rebuild, SIGNOFF PASS at both levels (recorded, then
       release), every own check
     - tile +60.1, top +49.0
     - 0
     - tile +8.2, top +9.3 (FF)
     - 0
     - 0
     - tile 2863, top 5053
     - `release.rst`_
   * - release, commit 8341f65
     - dstx_tile, dstx_top
     - one clean ``make -k signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS
       at both levels, every own check
     - tile +60.1, top +49.0
     - 0
     - tile +8.2, top +9.3 (FF)
     - 0
     - 0
     - tile 2863, top 5053
     - `release.rst`_
   * - ECO 1 on the release layouts rebuilt from commit 50d4c5d
     - dstx_tile-eco1, dstx_top-eco1
     - tile ECO on the routed release tile, top unchanged; SIGNOFF PASS
       at the tile (recorded, then release), top: see the record
     - tile +59.5, top +49.0
     - 0
     - tile +7.4, top +9.3 (FF)
     - 0
     - 0
     - tile 2871, top 5053
     - `eco1.rst`_
   * - release 1.1, commit a9fe873
     - dstx_tile, dstx_top, dstx_tile-eco1, dstx_top-eco1
     - one clean ``make -k signoff SIGNOFF_FLAGS=--release`` of release
       1.0 and ECO 1, SIGNOFF PASS at all four, every own check and the
       views' check of both releases
     - tile +60.1 and +59.5, top +49.0
     - 0
     - tile +8.2 and +7.4, top +9.3 (FF)
     - 0
     - 0
     - tile 2863 and 2871, top 5053
     - `eco1.rst`_
   * - release 1.1, commit 563d5b8
     - dstx_tile, dstx_top, dstx_tile-eco1, dstx_top-eco1
     - the same clean make with the ECO bench's added checks; SIGNOFF
       PASS at all four, every own check (16 of 16 ECO mutants) and the
       views' check of both releases
     - tile +60.1 and +59.5, top +49.0
     - 0
     - tile +8.2 and +7.4, top +9.3 (FF)
     - 0
     - 0
     - tile 2863 and 2871, top 5053
     - `eco1.rst`_
   * - grade starting table: release 1.1's layouts at 904.22 ps, commit d8a00d8
     - dstx_tile-eco1, dstx_top-eco1 (flat)
     - timing only, with the release's sign-off parasitics
     - -64.2 (SS, flat; tile alone -53.8)
     - -32667 (flat)
     - +9.0 (FF, flat)
     - n/a
     - n/a
     - release 1.1's
     - `f1106_start.rst`_
   * - grade, first layout of both levels, commit 65f2a59
     - dstx_tile-f1106, dstx_top-f1106
     - GDS; tile Liberty from the flow's extraction
     - tile +19.4, top +1.1
     - 0
     - tile +7.2, top +10.2 (FF)
     - tile 2, top 1 tracks at global route
     - 0
     - tile 2914 (design area)
     - `f1106.rst`_
   * - grade top, 15 ps setup margin on the release's repair
     - dstx_top-f1106
     - GDS; no gain, taken back
     - +1.1
     - 0
     - +10.2 (FF)
     - 1 track at global route
     - 0
     - n/a
     - `f1106.rst`_
   * - grade top, tile Liberty from sign-off's extraction
     - dstx_top-f1106
     - GDS; ``scan_out[27]`` misses
     - -18.6
     - -18.6
     - +10.1 (FF)
     - 1 track at global route
     - 0
     - n/a
     - `f1106.rst`_
   * - grade top, setup repaired with ``scan_en`` at 0 first, commit 5b39a59
     - dstx_top-f1106
     - GDS
     - +14.6
     - 0
     - +10.1 (FF)
     - 1 track at global route
     - 0
     - n/a
     - `f1106.rst`_
   * - grade tile sign-off, layout of commit 65f2a59
     - dstx_tile-f1106
     - SIGNOFF PASS (27 checks), figures recorded
     - +27.1
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 2887
     - `f1106.rst`_
   * - grade top sign-off, layout of commit 5b39a59
     - dstx_top-f1106
     - SIGNOFF PASS (29 checks), figures recorded; flat timing and the
       views' check pass
     - +29.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 5080
     - `f1106.rst`_
   * - release 1.2, commit 6b7b3df
     - all six: dstx_tile, dstx_top, dstx_tile-eco1, dstx_top-eco1,
       dstx_tile-f1106, dstx_top-f1106
     - one clean ``make -k signoff SIGNOFF_FLAGS=--release`` (7,024 s);
       SIGNOFF PASS at all six, every own check and the views' check of
       all three releases
     - grade tile +27.1, top +29.7 (releases as before)
     - 0
     - grade tile +7.3, top +8.1 (FF)
     - 0
     - 0
     - grade tile 2887, top 5080
     - `f1106.rst`_
   * - release 1.3, first layout of both levels, one-row spare groups
     - dstx_tile-spare, dstx_top-spare
     - routed tile, placed top; the spare check fails at the top (178
       cells over 15 um, worst 35.5 um)
     - tile +35.5 (flow), top +45.7 (placed)
     - 0
     - tile +10.2 (FF, flow)
     - 0
     - 0
     - top 4890 (placed)
     - `spare.rst`_
   * - release 1.3 top, spare groups by stretch between SRAM halos (three
       placements)
     - dstx_top-spare
     - placement; 48, then 11, then no cells over 15 um (131 groups,
       worst 14.42 um)
     - +48.7 (placed)
     - 0
     - +0.1 (placed, FF)
     - n/a
     - n/a
     - 4946
     - `spare.rst`_
   * - release 1.3 tile sign-off, two-row groups, layout of commit bcc8bfe
     - dstx_tile-spare
     - SIGNOFF PASS (27 checks), figures recorded; spare check passes
       (worst 14.36 um)
     - +51.1
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2932
     - `spare.rst`_
   * - release 1.3 top sign-off, tree on the tile's measured insertion,
       layout of commit bcc8bfe
     - dstx_top-spare
     - SIGNOFF PASS (29 checks), figures recorded; flat timing (+50.7
       setup, +8.6 hold), the spare check and the views' check pass
     - +106.4
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 5262
     - `spare.rst`_
   * - release 1.3, commit b404e6d
     - all eight: the six of release 1.2 and dstx_tile-spare,
       dstx_top-spare
     - one clean ``make -k signoff SIGNOFF_FLAGS=--release`` (12,011 s,
       beside CI runs); SIGNOFF PASS at all eight, every own check and
       the views' check of all four releases
     - spare tile +51.1, top +106.4 (others as before)
     - 0
     - spare tile +8.7, top +9.2 (FF)
     - 0
     - 0
     - spare tile 2932, top 5262
     - `spare.rst`_
   * - release 1.3 flat timing against the top alone, in three timers,
       sign-off runs of commit b404e6d
     - dstx_top-spare with eight dstx_tile-spare
     - flat sessions only; OpenSTA drops the wires of the 412 nets across
       a tile's edge, so the tiles are 6.8 ps early at SS, not 18.5 ps
     - +106.3 (flat)
     - 0
     - +9.2 (flat, FF); DFE +10.4 flat, +12.0 alone
     - n/a
     - n/a
     - n/a
     - `trace_flat.rst`_
   * - ECO 2 first edit, D pins moved as planned, scratch route at the
       flow's layers with M2 to M4 asked of the changed nets
     - dstx_tile-eco2
     - ECO layout; both D nets lose the south end of their M5 run and a
       V4, so the frozen layers would fail
     - not timed
     - n/a
     - not timed
     - 0
     - 0 (router)
     - 2932
     - `eco2.rst`_
   * - ECO 2 tile, new logic ahead of the D nets' drivers
     - dstx_tile-eco2
     - ECO layout, 8 nets changed, all below M5; sign-off (first form,
       no bench) passes frozen, equiv, routing, DRC and timing
     - +51.1
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 2932
     - `eco2.rst`_
   * - ECO 2 top, D pins moved, then global routes held at M4 with clear
       nets below M5 taken wherever they lay
     - dstx_top-eco2
     - scratch routes only; 172 and 135 shapes added on M5 to M7, and
       GRT-0029 on a clear net that feeds a tile pin on M5
     - not timed
     - n/a
     - not timed
     - 0
     - 16 M1 shorts and 16 M1 areas in the scratch session
     - n/a
     - `eco2.rst`_
   * - ECO 2 top, D nets given a new driver, clear nets held whole with
       tap nets
     - dstx_top-eco2
     - ECO layout, 64 nets changed, no shape on M5 and above differs;
       the router's check of the spliced DEF finds nothing
     - +106.4
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 5262
     - `eco2.rst`_
   * - ECO 2 database read from the spliced DEF
     - dstx_tile-eco2
     - ECO layout; VDD and VSS come first among the ports, so the tile LEF
       differs from release 1.1's; the wiring is encoded into the patched
       database instead
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2932
     - `eco2.rst`_
   * - ECO 2 recording runs (``SIGNOFF_FLAGS=--record``), build of commit
       7e47564
     - dstx_tile-eco2, dstx_top-eco2
     - SIGNOFF PASS (28 and 30 checks), every own check on the ECO
       layouts, flat timing; the views' check after the fix of its
       script (commit 77d546c)
     - tile +51.1, top +106.4
     - 0
     - tile +8.7, top +9.2 (FF)
     - 0
     - 0
     - tile 2932, top 5262
     - `eco2.rst`_
   * - release 1.4, commit 77d546c
     - all ten: the eight of release 1.3 and dstx_tile-eco2,
       dstx_top-eco2
     - one clean ``make -k signoff SIGNOFF_FLAGS=--release`` (13,066 s,
       beside a CI run); SIGNOFF PASS at all ten, every own check and the
       views' check of all five releases
     - eco2 tile +51.1, top +106.4 (others as before)
     - 0
     - eco2 tile +8.7, top +9.2 (FF)
     - 0
     - 0
     - eco2 tile 2932, top 5262
     - `eco2.rst`_
   * - release 1.5 tile A1: RVT BUFx4 to BUFx8 in clusters of 24 within 12 um
     - dstx_tile-lp
     - clock tree; 396 tree cells, 497 hold buffers, 3.754 mW estimated (3.682 for release 1.3's tree)
     - +46.9
     - 0
     - +10.0
     - n/a
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile A2: RVT BUFx4 to BUFx12f at a 50 ps slew
     - dstx_tile-lp
     - routed; 3.523 mW estimated, loop +42.7 ps, slice registers' clock slew 46 ps
     - +37.0
     - 0
     - +6.8 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile A3: A2 with registers lined up by their clock
     - dstx_tile-lp
     - routed; 3.485 mW estimated, tree wire 4,553 um, loop +35.6 ps
     - +35.6
     - 0
     - +10.4 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile A4 to A6: slice registers' leaves resized, or moved to leaves of BUFx12f or BUFx6f
     - dstx_tile-lp
     - routed; 3.556, 3.588 and 3.540 mW estimated; skew 60 ps, 0.1 mW more, or 51 ps of slew at the slice
     - +36.6, +55.5, +37.6
     - 0
     - +9.2 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile A7: slice leaves sized by pin count (final)
     - dstx_tile-lp
     - routed; 3.543 mW estimated, loop +48.1 ps, slice slew 30.7 ps
     - +47.9
     - 0
     - +8.0 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile A8 and A9: clock gates at their registers' centre, or where the tree branches (final)
     - dstx_tile-lp
     - routed; 3.552 and 3.532 mW estimated, loop +50.5 and +50.3 ps
     - +50.5, +50.3
     - 0
     - +9.4 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile, recovery after routing (margin taken as target, routed recovery, own threshold swap)
     - dstx_tile-lp
     - routed; no gain, or 70 endpoints failing after 1,035 swaps; all dropped
     - -76.1 (swap script)
     - -1435.3
     - +8.0 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile recording run (``--record``), A7's tile
     - dstx_tile-lp
     - SIGNOFF OPEN on the power goal alone (3.509 mW against 3.30); 26 checks pass
     - +63.1
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 2926
     - `lp.rst`_
   * - release 1.5 tile with a BUFx12f root for the tree, for the views' check
     - dstx_tile-lp
     - routed; the whole tree built anew, 3.505 mW estimated, loop +31.1 ps; dropped
     - +30.3
     - 0
     - +8.8 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 tile recording run with the gates at the branch point (final)
     - dstx_tile-lp
     - SIGNOFF OPEN on the power goal alone (3.508 mW); 26 checks pass
     - +63.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 2929
     - `lp.rst`_
   * - release 1.5 top B0 to B4: release 1.3's tree, sized RVT leaves, BUFx2 delay chains, RVT throughout, registers lined up by their clock
     - dstx_top-lp
     - routed; 8.82, 8.77, 8.75, 9.05 and 8.79 mW of the top's own estimated; skew across 56 to 81 ps
     - +20.7, +23.0, +4.1, +13.0, +10.3
     - 0
     - +10.0 to +10.3 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 top B5: repair behind the tree aimed 80 ps past the clock
     - dstx_top-lp
     - routed; 8.90 mW estimated; +106.9 ps with the flow's tile views, +25.6 ps with sign-off's
     - +106.9
     - 0
     - +10.1 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 top, final: repair aimed 120 ps, routed repair 70 ps
     - dstx_top-lp
     - routed; 8.86 mW estimated, no endpoint under 60 ps
     - +61.1
     - 0
     - +10.2 (FF)
     - 0
     - n/a
     - not recorded
     - `lp.rst`_
   * - release 1.5 top recording run (``--record``) on A7's tile
     - dstx_top-lp
     - SIGNOFF OPEN on the power goal (71.05 mW against 69.0) and on the tile's open run; 27 checks pass
     - +80.7
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 5273
     - `lp.rst`_
   * - release 1.5 top on the final tile, recording run (final)
     - dstx_top-lp
     - SIGNOFF OPEN on the power goal (71.01 mW) and the tile's open run; 27 checks pass; views' check fails on one bus
     - +73.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 5261
     - `lp.rst`_

Checks of the placed levels and of the RTL have records of their own:
every chain of both levels shifts (`scan_shift.rst`_), SLVT is 2.3% of
the tile's cells and 0.7% of the top's when placed (`vt_share.rst`_),
and L is 24 cycles on all eight chains (`latency.rst`_). Every clock gate
opens at its stage's rate in the workload (`bench_gates.rst`_), and the
open HB1 gate that survives the main bench alone changes no port with
``scan_en`` at 0 (`mutant10.rst`_). Why flat timing of release 1.2 read
setup 22 ps below the top alone is traced in `trace_flat.rst`_, with
release 1.3's comparison in three timers. The
release build passed every own check on its routed levels, flat timing
and the hand-off views' check included (`release.rst`_). Earlier runs of
flat timing and of the views are in `flat_timing.rst`_ and
`views.rst`_, and the timing of ``scan_en`` and the band's track usage
in `closure.rst`_.

.. _route_first.rst: route_first.rst
.. _synth_first.rst: synth_first.rst
.. _place_first.rst: place_first.rst
.. _place_regions.rst: place_regions.rst
.. _place_taps31.rst: place_taps31.rst
.. _equiv_placed.rst: equiv_placed.rst
.. _scan_shift.rst: scan_shift.rst
.. _vt_share.rst: vt_share.rst
.. _latency.rst: latency.rst
.. _bench_gates.rst: bench_gates.rst
.. _mutant10.rst: mutant10.rst
.. _spare.rst: spare.rst
.. _trace_flat.rst: trace_flat.rst
.. _flat_timing.rst: flat_timing.rst
.. _signoff_tile.rst: signoff_tile.rst
.. _route_top.rst: route_top.rst
.. _signoff_top.rst: signoff_top.rst
.. _views.rst: views.rst
.. _closure.rst: closure.rst
.. _release.rst: release.rst
.. _eco1.rst: eco1.rst
.. _f1106_start.rst: f1106_start.rst
.. _f1106.rst: f1106.rst
.. _eco2.rst: eco2.rst
.. _lp.rst: lp.rst
