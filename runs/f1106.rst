============================================
Speed grade 1105.92 MHz: both levels afresh
============================================

The grade runs release 1.1's function with ``core_clk`` at 904.22 ps.
Both levels were built again from release 1.1's RTL (the locked RTL with
ECO 1's patch, in ``build/eco1/src``) with the grade's constraints
(``constraints/f1106/``), flow settings (``flow/f1106/``) and sign-off
configurations (``dstx_tile-f1106``, ``dstx_top-f1106``). Release 1.1's
layouts timed at the new period are the starting table
(`f1106_start.rst`_): setup failed at SS by up to 64.2 ps, in the chain
buffers, the half-bands, the loop and the modulator's input. The figures
below come from the first build of the grade's files, with ``build/``
holding no grade result before it: the tile's layout of commit
``65f2a59``, whose tile files have not changed since, and the top's of
commit ``5b39a59``.

What changed against the release
================================

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade
   * - ``core_clk`` in ``func``
     - 1017.25 ps
     - 904.22 ps, and the crossing and reset bounds with it
   * - modulator loop, synthesized alone
     - LVT and SLVT
     - SLVT, the whole cone
   * - tile and top, synthesized
     - RVT
     - LVT
   * - base flavor of the flow (taps, fill, ties, hold buffers)
     - RVT
     - LVT, with SLVT and RVT loaded
   * - tile outline
     - sized from the netlist at 58%
     - release 1.1's, fixed: die 50.922 x 99.900 um, core 903 sites by
       362 rows
   * - flow's ``scan_en`` budget
     - 4,672.5 ps against ten 1017 ps cycles
     - 3,542.2 ps against ten 904 ps cycles, so the tree keeps the same
       5,500 ps

Pins, pin order, the slice script, the scan stitch, the power grids, the
top's floorplan, macro placement, clock tree script and bump map are the
release's scripts, unchanged. No RTL was restructured and no stage was
added, so L stays 24.

Threshold flavors by slack
==========================

Synthesis maps the tile and the top in LVT and the loop in SLVT. The
flow's first timing repair, at the floorplan, then swaps threshold
flavors by slack, which keeps every footprint: cells with slack go to
RVT and cells on failing paths to SLVT. At the top it swapped 18,935 of
20,593 cells and took the estimated setup from -32.6 ps to +47.7 ps:

.. code-block:: text

   [INFO RSZ-0051] Resized 19223 instances: 288 up, 0 up match, 0 down, 18935 VT

The routed levels end with this mix (``make grade-vt-share``; release
1.1's from its clean sign-off run):

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - Cells
   * - tile, release 1.1
     - 87.6%
     - 10.1%
     - 2.3%
     - 20,847
   * - tile, grade
     - 21.1%
     - 69.3%
     - 9.7%
     - 20,648
   * - top, release 1.1
     - 90.7%
     - 7.5%
     - 1.8%
     - 26,570
   * - top, grade
     - 84.2%
     - 12.2%
     - 3.6%
     - 26,528

Placement and routing
=====================

Both levels were placed and routed with the release's flow targets and
the grade's settings (``make grade-place-tile grade-route-tile
grade-route-top``), on 8 threads. Each level took about two minutes from
the netlist to its GDS.

.. list-table:: Flow's timing, own extraction
   :header-rows: 1

   * - Stage
     - Tile setup at SS
     - Tile hold at FF
     - Top setup at SS
     - Top hold at FF
   * - placed
     - +33.3 ps
     - -3.7 ps (before the tree)
     - -8.0 ps
     - +0.1 ps
   * - routed
     - +19.4 ps
     - +7.2 ps
     - +1.1 ps
     - +10.2 ps

The loop meets setup with 30.5 ps on the routed tile, and every scripted
register sits on its site (slice report). The tile's placed utilization
is 57.3% of the core (cells and taps, the release 59.0%), and the routed
design area is 2,914 um2 against the release's 2,890 um2.

The top's worst path at SS is the functional-mode setup check of a scan
input, ``scan_in[27]`` from the west pins to the first flop of chain 27
in the chain buffer of chain 5. Its capture clock arrives 88 ps before
the mean of the top's registers that the port budget counts from:

.. code-block:: text

   Startpoint: scan_in[27] (input port clocked by core_clk)
   Endpoint: gen_chain[5].u_buffer.u_fifo.gen_entry[7].entry[5]$_DFF_P_
                         515.7  515.7   clock network delay (propagated)
                         460.0  975.7 ^ input external delay
                               1270.4   data arrival time
                         427.1 1331.4   clock network delay (propagated)
                                  1.1   slack (MET)

A second route of the top repaired setup on the extracted routes against
a 15 ps margin instead of the release's 0. It gained nothing: the repair
times the flow's SDC, in which ``scan_en`` is free and the scan paths
into ``u_tile[7]/scan_in[0]`` fail by 106 ps against the functional
clock, and it stopped on those. The setting was taken back.

The route of the top that signs off repairs setup first with ``scan_en``
held at 0 (``tools/route_repair_f1106.tcl``), and only then setup and
hold with it free as the release does. Before that change, with the
tile's Liberty from sign-off's extraction, the top's functional
``scan_out[27]`` path from ``ser_data[29]`` at the band's east end to the
west pins missed by 18.6 ps; the first round now took setup from
-17.3 ps to +17.1 ps, and the second added 302 hold buffers:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -17.336, total -17.336, hold slack -24.670, pins at or over limits 4313.
   [INFO RCX-0911] Round 1 kept: setup slack 17.075, total 0.000, hold slack -24.556, pins at or over limits 4306.
   [INFO RSZ-0032] Inserted 302 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack -80.636, total -288.857, hold slack 9.926, pins at or over limits 5796.

The second pass's setup figure is that of the flow's SDC, with the
tiles' scan inputs timed at 904 ps; the functional reports below show
the top at +14.6 ps.

.. list-table:: Routed top, flow's reports (``route_func_{slow,fast}.rpt``)
   :header-rows: 1

   * - Top route
     - Tile Liberty from
     - Setup at SS
     - Hold at FF
     - Skew across the hierarchy
   * - first
     - the flow's extraction
     - +1.1 ps
     - +10.2 ps
     - 49.1 ps
   * - second, 15 ps margin on the release's repair
     - the flow's extraction
     - +1.1 ps
     - +10.2 ps
     - 49.1 ps
   * - third
     - sign-off's extraction
     - -18.6 ps
     - +10.1 ps
     - 70.0 ps
   * - fourth, setup repaired with ``scan_en`` at 0
     - sign-off's extraction
     - +14.6 ps
     - +10.1 ps
     - 70.0 ps

With the tile's Liberty from sign-off's extraction, the top's tree put
its taps about 22 ps later (399.5 ps against 377.3 ps at tap 0, SS), and
the top's own registers spread wider against the tiles'. The tile's
registers sit 150.9 to 163.8 ps behind its clock pin in the skew check,
against 149.9 to 162.8 ps in the first route. We did not trace which
arcs of the two Liberty files moved the tree, since the flow's files were
written over.

The clock insertion of the layouts that sign off (the tile of
``65f2a59`` and the top of ``5b39a59``), from their routed reports:

.. list-table:: The grade's clock insertion in ps (least, mean, most)
   :header-rows: 1

   * - Clock
     - Tile registers after the tile's pin
     - Top, at each tile's clock pin (taps 0 to 7)
   * - ``core_clk``, SS
     - 163.0, 170.5, 175.9
     - 399.5 396.1 398.0 395.4 384.3 382.2 383.0 380.9 (18.6 apart)
   * - ``core_clk``, TT
     - 118.9, 123.7, 127.7
     - 304.8 301.6 303.3 300.5 292.1 290.1 291.3 289.2 (15.6 apart)
   * - ``core_clk``, FF
     - 93.3, 98.2, 103.6
     - 251.2 248.3 250.0 247.1 240.2 238.4 239.8 237.7 (13.6 apart)
   * - ``ring_clk``, SS
     - 109.7, 118.6, 120.2
     - 456.7 451.4 449.2 453.3 437.9 441.1 434.5 437.5 (22.2 apart)

Sign-off
========

Each level's first passing run is below (``signoff run
signoff/dstx_{tile,top}-f1106.toml -j 8 --record``, which wrote the
grade's rows of ``runs/signoff.csv``). A first run of the tile without
``--record`` passed every check but ``record``, since the grade had no
rows yet.

.. code-block:: text

   SIGNOFF PASS dstx_tile-f1106: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dstx_top-f1106: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.1
     - Tile, grade
     - Top, release 1.1
     - Top, grade
   * - setup at SS (func)
     - +59.5 ps
     - +27.1 ps
     - +49.0 ps
     - +29.7 ps
   * - hold at FF
     - +7.4 ps
     - +7.3 ps
     - +9.3 ps
     - +8.1 ps
   * - clock skew, port skew
     - 12.2 ps, 6.6 ps
     - 10.3 ps, 6.6 ps
     - 48.0 ps, 26.0 ps
     - 50.7 ps, 28.0 ps
   * - worst clock pin slew at TT
     - 30.3 ps
     - 29.5 ps
     - 49.9 ps
     - 48.2 ps
   * - power at TT, of it leakage
     - 3.55 mW, 0.007 mW
     - 4.11 mW, 0.034 mW
     - 70.57 mW, 1.05 mW
     - 79.03 mW, 1.06 mW
   * - static drop
     - 0.26%
     - 0.30% (limit 0.5%)
     - 1.25%
     - 1.35% (limit 1.5%)
   * - cells placed, cell area
     - 20,847, 2871 um2
     - 20,648, 2887 um2
     - 26,570, 5053 um2
     - 26,867, 5080 um2
   * - mutants killed (all, control)
     - 96.7%, 80.0%
     - 96.7%, 80.0%
     - 96.7%, 100%
     - 100%, 100%
   * - bench cycles of the workload
     - 56,673
     - 63,643
     - 56,673
     - 63,643

Every bench run of both configurations ran at ``+period_ns=0.90422``
(sign-off adds the first clock's period to each run), the reset, ring
update, coefficient update and clip runs included, so the bench saw 22.12
core cycles per ring cycle (SG-4). The workload needs more core cycles
than in the release for the same ring traffic. The tile's five surviving
mutants are release 1.1's (31, 101, 103, 104 and 111), each of which
differs only under a core reset or a disable shorter than the
specification allows. Equivalence of both grade netlists with release
1.1's RTL (``equiv`` and ``rtl``) passed at both levels, and the placed
tile proves equal in CI (SG-3). The top's static drop of 1.35% (VSS;
1.23% on VDD) stays under the 1.4% at which the plan strengthens the
M8 and M9 straps, so the top keeps the release's grid (SG-5). The drop
was taken from the first routed top rather than its placement, because
sign-off's power check needs routed nets: on ``3_place.def`` it stopped
with "extraction found no routed net".

Own checks on the grade's layouts
=================================

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - floorplan, placed tile
     - ``make grade-check-floorplan-tile``
     - PASS, 57.3% of the core (cells and taps), outline 50.922 x
       99.900 um, pins in order, 3 chains
   * - floorplan, placed top
     - ``make grade-check-floorplan-top``
     - PASS, macros upright, channels 11.958 um, 5 own chains
   * - scan shift, every chain of both routed levels
     - ``make grade-scan-shift``
     - SCAN SHIFT PASS, 29 chains, 4,620 edges at 10 ns
   * - four-state reset, release 1.1's RTL
     - ``make eco-reset-x ECO_CHECKS=build/f1106/checks``
     - RESET X PASS, 594 core cycles after release
   * - latency, release 1.1's RTL
     - ``make eco-latency ECO_CHECKS=build/f1106/checks``
     - LATENCY PASS, L = 24 on all 8 lanes
   * - skew
     - ``make grade-skew``
     - PASS, 12.9 ps in the tile (limit 80), 70.0 ps across the hierarchy
       on ``core_clk`` and 41.1 ps on ``ring_clk`` (limit 100)
   * - SLVT share, routed
     - ``make grade-vt-share``
     - PASS, tile 9.7%, top 4.6% (limit 35%, plan 15%)
   * - track usage in the band
     - ``make grade-track-usage``
     - PASS, M2 the most used at 27.5%
   * - clock slew by mode and corner
     - ``make grade-route-reports``
     - PASS, worst 50.7 ps at SS in the tile (limit 60)
   * - slice report, routed tile
     - ``make grade-route-reports``
     - Placement PASS, loop setup PASS, 216 registers on their sites, loop
       +30.5 ps at SS
   * - flat timing with eight grade tiles
     - ``make grade-flat-timing``
     - PASS in both modes at every corner, setup +7.8 ps at SS
       (``dfe_data[118]``), hold +7.2 ps at FF (inside a tile)
   * - hand-off views
     - ``make grade-views grade-views-check``
     - PASS, the tile's LEF equal byte for byte to release 1.1's and 1.0's

In flat timing the worst setup path at SS is a DFE input of the top,
+7.8 ps, which the top's own sign-off puts higher, since the mean clock
arrival that the budget counts from then includes the tiles' registers.
Across the tiles' ports the feed has 393.2 ps of setup left at SS (the
tile's reset input) and 506.4 ps on ``dfe_valid``, and the lane 635.0 ps,
so the tile's 300 ps budgets on each side hold with room at 904 ps
(SG-2 and the tile's port budgets).

No restructuring of the loop was needed. With SLVT on its whole cone the
loop meets setup by 30.5 ps on the routed tile (flow's extraction), so no
adder or saturation patch was written, and the RTL is release 1.1's.

.. _f1106_start.rst: f1106_start.rst

Release 1.2: one clean make signoff
===================================

Release 1.2 is signed off at commit ``6b7b3df``. One ``make -k signoff
SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit with an
empty ``build/``, from 05:11 to 07:08 UTC (7,024 s, make exit 0), with
releases 1.0 and 1.1 in one stream and the grade in the other, each on
8 threads. It rebuilt release 1.0's levels, made ECO 1 on its routed
tile, built the grade's levels from release 1.1's RTL, and gave SIGNOFF
PASS with the release bars on all six configurations:

.. code-block:: text

   SIGNOFF PASS dstx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_tile-f1106: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dstx_top-f1106: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dstx_tile-eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The runs finished at 05:30 (``dstx_tile``), 05:36 (``dstx_tile-f1106``),
06:05 (``dstx_top``), 06:16 (``dstx_top-f1106``), 06:27
(``dstx_tile-eco1``) and 07:02 (``dstx_top-eco1``). ``lock`` is not
applicable in a clone outside the project's folder, and the lock was
compared in the checkout (LOCK PASS). The ``record`` check passed at all
six, so every main figure lies within 2% of ``runs/signoff.csv``. The
grade's figures equal those of its first passing runs above, apart from
the bench's time and one figure of the top's mutants: at a release the
extra benches do not count for mutants, so mutant 10 of the top (a clock
gate enable of tile 6's HB1 stuck at 1, which only the gate rate run
catches) survives there, at 29 of 30, as it does at ``dstx_top`` and
``dstx_top-eco1`` in the same run.

Every own check passed on each release's layouts in the same run: the
floorplan checks, the four-state reset check, latency (L = 24), scan
shift through every chain of the routed levels, skew, SLVT share, track
usage, clock slew and the slice report, ECO 1's mutants (16 of 16), flat
timing of each release with its eight tiles, and the views' check of
each release. The grade's lines:

.. code-block:: text

   PASS func slow: setup +7.8 ps, hold +20.0 ps, 0 nets without parasitics
   PASS func fast: setup +164.7 ps, hold +7.2 ps, 0 nets without parasitics
   PASS shift slow: setup +362.2 ps, hold +20.0 ps, 0 nets without parasitics
   PASS core_clk: 9117 top registers 476.6 to 537.7 ps, 8 x 3410 tile registers 150.9 to 163.8 ps after the pin; skew 70.0 ps across the hierarchy (limit 100), 12.9 ps inside the tile (limit 80)
   VT PASS SLVT share 9.7%, limit 35%
   VT PASS SLVT share 4.6%, limit 35%
   SCAN SHIFT PASS
   LATENCY PASS L = 24 on all 8 lanes, limit 32
   RESET X PASS
   PASS lef/release: build/views/f1106/dstx_tile.lef (10292 bytes) byte for byte: same as .../build/eco1/tile/results/asap7/dstx_tile/base/dstx_tile.lef; same as .../build/tile/results/asap7/dstx_tile/base/dstx_tile.lef

Given a tile LEF with ``ring_sdi`` renamed, the grade's views' check
fails on its ``lef/release`` item, as it should. Releases 1.0 and 1.1
gave their own figures again, and their ``record`` checks passed.

CI with the grade
=================

CI runs the grade's tile through placement, its floorplan check, early
sign-off and equivalence in a second stream beside the releases' steps.
``.ci/run`` took 19 minutes (1,131 s) in a clean clone of commit
``c4cfd4f`` with an empty ``HOME`` on an otherwise idle machine, against
18 minutes (1,084 s) before the grade, at commit ``86cdb81``.

Open
====

- The top's mutant 10 survives at a release at all three top levels,
  since only the gate rate run, an extra bench, catches it; outside a
  release it is caught (the grade top's first run, 30 of 30). At a
  release it stands at 29 of 30. It changes ``ser_data`` only when
  ``scan_en`` rises while data flows, so no port test of the specified
  function catches it (`mutant10.rst`_).
- The tile's survivors 31, 101, 103, 104 and 111 are release 1.1's and
  stay as they were (`eco1.rst`_).
- Flat timing's worst setup at SS is +7.8 ps on a DFE input of the top,
  and hold at FF +7.2 ps inside a tile; the top alone reads +29.7 ps and
  +8.1 ps.
- The drop was computed on the first routed top, not on its placement,
  because sign-off's power check needs routed nets.
- We did not trace why the tile's Liberty from sign-off's extraction put
  the top's taps 22 ps later than the flow's.

.. _eco1.rst: eco1.rst
.. _mutant10.rst: mutant10.rst
