============================================
Release 1.3: spare cells for metal-only ECOs
============================================

Release 1.3 is the 983.04 MHz part with release 1.1's function, laid out
afresh at both levels with groups of spare cells, so that a fix found
after tape-out can be made in metal and via layers alone. The tile takes
release 1.1's synthesized netlist (``build/eco1/synth``, 19,640 cells)
and the top the release's (20,549 cells), because ECO 1 does not change
the top's RTL. Constraints, synthesis, floorplan, pins, power grid,
slices, repair and the flow settings are the release's, and the tile
keeps release 1.1's fixed outline. The spares come in one added step,
``flow/spare/spares.tcl``, which runs after the first rough placement
and before the chains are stitched, ahead of global placement.

Spare groups
============

A group is twelve RVT cells in two rows, about 3 um wide: two INVx2,
two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x1, BUFx4, one SDFHx1 and
a TIELOx1. Every gate input is on the group's tie net
``spare_gN_low``, every gate output is open, and gates, ties and tie
nets are marked do-not-touch, so no repair step removes, sizes or
buffers them. The flop's D is on the tie, SE on ``scan_en`` and CLK on
the clock port's net, so the tree builder takes it as a sink of the
ungated tree. The stitch then puts it on a chain of its clock by
location, and hold repair buffers its chain hops like any other. The
four groups nearest the centre of the ring registers (after the rough
placement) hold a second flop, on ``ring_clk``. Each group's cells are
fixed, and the script writes ``spare_map.csv`` beside the database, one
row a cell.

In the tile the groups stand on a grid of 5 by 8 points over the core.
A point that falls in a slice, under the south pins (8 rows deep) or on
a fixed cell moves to the nearest free place; 12 of 40 moved, all of
them out of the slices at the north end. At the top the groups stand on
staggered rows 19 um apart (4, 23 and 42 um above the core's south edge
in the band, then up through the west region to 137 um). Along each row
every stretch of rows between two SRAM halos gets groups at most 20 um
apart from one end to the other, and every second row also takes the
midpoints. Points over the tiles and the channels fall off the rows and
are dropped.

The top took four runs to meet the 15 um rule, each judged by the spare
check on the placed top:

.. list-table:: Spare groups of the placed top
   :header-rows: 1

   * - Run
     - Groups
     - Cells over 15 um
     - Worst distance
     - Cause
   * - one row a group, points every 21 um over the whole width
     - 104
     - 178
     - 35.5 um
     - the last SRAM's halo pushed the east end's group 30 um west, and
       points in a halo moved to one side and left the other bare
   * - points by stretch between halos, 21 um apart
     - 120
     - 48
     - 16.4 um
     - the rows' last points stand half a spacing from the end, so a
       corner beside a halo between two rows is 16 um from each
   * - both ends on every second row, two rows a group
     - 109
     - 11
     - 15.8 um
     - at a stretch's end the rows with ends are 38 um apart
   * - both ends on every row, midpoints on every second
     - 131
     - 0
     - 14.4 um
     - passed

The count is above the plan's 70 for two reasons. The SRAM halos cut
the band into stretches of about 42 um, and each needs groups at both
ends on every row, and the west region's rows reach the top edge, where
the port buffers of the west pins line the region's east edge. The two-
row group came in with the third run, because one row of 5.3 um did not
fit the 4.6 um of rows east of the last SRAM.

We also tried a rough placement that sees the pins, to bring the top's
ring groups nearer the ring registers: the centre moved too little to
change the four groups, and the change was taken back.

The spare check
===============

``flow/common/spare_check.tcl`` reads a level's DEF and its map and
checks every spare against both: kind and count by group, site and
orientation, the tie net, open outputs, and for each flop its D, SE,
clock (up the tree to the port without a clock gate) and chain (through
any buffers). It gives the worst and mean distance from a functional
cell to a complete group and from each register to a spare flop of its
own clock. ``make spare-check-bad-input`` makes two bad inputs from the
placed tile (one spare moved three sites, one input taken off its tie),
and passes only when the check fails on each with the error it was made
for. Figures on the routed levels:

.. list-table:: Spare check on the routed levels
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - groups (with a ``ring_clk`` flop)
     - 40 (4)
     - 131 (4)
   * - spare cells
     - 484
     - 1,576
   * - functional cells, worst and mean distance to a group
     - 20,661, 14.36 um, 5.55 um
     - 26,444, 14.42 um, 9.22 um
   * - ``core_clk`` registers, worst and mean distance to a spare flop
     - 3,410, 12.53 um, 5.64 um
     - 9,109, 14.42 um, 8.06 um
   * - ``ring_clk`` registers, worst and mean distance to a spare flop
     - 219, 89.37 um, 8.60 um
     - 185, 92.07 um, 51.04 um
   * - chain hops of spare flops with hold buffers
     - 32 of 88 (32 buffers)
     - 89 of 270 (134 buffers)

The placed levels read 14.07 um (tile) and 14.42 um (top). The worst
``ring_clk`` register in the tile is an overload synchronizer beside the
modulators, far from the ring segment by design. At the top the rough
placement puts the ring registers' centre at about 100 um up the west
region, and the final placement pulls them down to the band's height,
so the four ``ring_clk`` spare flops stand about 50 um from them on
average.

Layout and own checks
=====================

The chains grow by the spare flops: tile 1,725, 1,725 and 223 flops,
top 4 x 2,310 and 189. Scan shift passes through every chain of both
routed levels, the floorplan checks pass (tile 60.4% of the core placed
with the spares in, within 58% -2/+4), and the SLVT share of the
function's cells, the spares counted apart, is 1.8% in the tile and
3.1% at the top. The top's band uses at most 27.1% of M2.

Equivalence of the placed tile with release 1.1's RTL, which CI runs,
passed with the spares in once in 24 s and once in 36 s with eight
threads, but ended INCONCLUSIVE ("no relation between the registers was
found", the 44 spare flops without a partner) in both CI runs, in a
third try and in two tries with one thread. The check now compares a
copy without the spare cells, in which each spare flop is a wire from
its SI to its QN net (``flow/spare/equiv_netlist.py``). That copy passed
three tries out of three, one with one thread, in 40 to 46 s. Sign-off's
``equiv`` and ``rtl`` checks compare the routed tile with its spares in
and pass.

Tile insertion for the top's tree
=================================

Release 1.2's top counted each tile at the mean of its view's two clock
tree paths at no input slew, 21 ps short of the tile's registers
(``runs/trace_flat.rst``). Release 1.3's tile writes, beside each view
from sign-off's extraction, the mean late (SS, TT) or early (FF) arrival
of its registers behind the clock pin at the slew the top's taps give
it (``flow/spare/tile/insertion.tcl``), and the top's tree reads that
figure (``flow/spare/top/tile_insertion.tcl``, sourced by release 1.3's
copies of the tree, finish and report scripts):

.. list-table:: Tile insertion behind its clock pins (ps)
   :header-rows: 1

   * - Clock
     - SS, late, 27 ps slew
     - TT, late, 20 ps slew
     - FF, early, 14 ps slew
   * - ``core_clk``
     - 156.2
     - 115.0
     - 77.3
   * - ``ring_clk``
     - 95.3
     - 69.8
     - 46.4

The routed top's core taps match within 6.6 ps at SS (release 1.0
16.4 ps, the grade 18.6 ps), the tiles' registers arrive 151.3 to
161.4 ps after their pins, and the skew across the hierarchy is 47.9 ps
on ``core_clk`` (10.0 ps inside the tile) and 23.5 ps on ``ring_clk``.

Flat timing against the top alone
=================================

Flat timing of the top with eight release 1.3 tiles from both sign-off
runs (``make spare-flat-timing``) passes in both modes at every corner:
setup +50.7 ps at SS and hold +8.6 ps at FF, both inside a tile, where
the tile's own sign-off reads +51.1 ps and +8.7 ps. The comparison path
by path is in ``runs/trace_flat.rst``, section Release 1.3, on the
sign-off runs of the clean release run of commit ``b404e6d``:

.. list-table:: Top alone (sign-off) and flat timing, func (ps)
   :header-rows: 1

   * - Path
     - Top alone
     - Flat
   * - worst of the top alone, setup at SS
     - +106.4
     - +106.3
   * - worst of the top alone, hold at FF
     - +9.2
     - +9.2
   * - worst DFE input, setup at SS
     - +165.8
     - +172.1
   * - worst DFE input, hold at FF
     - +12.0
     - +10.4
   * - worst ``ser_data``, setup at SS
     - +376.3
     - +333.0
   * - worst ``scan_out``, setup at SS
     - +142.9
     - +91.6
   * - mean ``core_clk`` arrival at SS, the top's own registers and the
       tiles'
     - 477.7, not seen
     - 477.7, 470.9

The measured insertion removed release 1.2's error, in which the tiles'
registers came 27.7 ps after the top's. They now come 6.8 ps before the
top's at SS and 1.2 ps before at FF, about one step of the tree's trim.
The top alone is optimistic by 1.6 ps on DFE input hold at FF, a path
that flat timing passes at +10.4 ps. Flat timing reads the outputs
stricter than the top alone, mostly because its timer takes the
reference register's early clock for output setup and its late clock
for output hold, where sign-off's timer takes the other.

Release run
===========

One ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` on a
clean clone of commit ``b404e6d`` with an empty ``build/`` built
releases 1.0, 1.1, 1.2 and 1.3 in three streams and gave SIGNOFF PASS
with the release bars on all eight configurations. Every own check of
each release passed on its routed layouts, with flat timing and the
views' check of each, and the make ended without an error. It took
3 hours 20 minutes (12,011 s), from 12:12 to 15:32, beside two CI runs
and the flat timing sessions of ``runs/trace_flat.rst`` on the same
machine. Release 1.3's lines, with the clone's folder left off the
paths:

.. code-block:: text

   SIGNOFF PASS dstx_tile-spare: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top-spare: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   cover: 20661 functional cells, worst 14.36 um (u_mod_i._1903_), mean 5.55 um to the nearest of 40 complete groups, limit 15 um
   SPARE CHECK PASS
   cover: 26444 functional cells, worst 14.42 um (_21376_), mean 9.22 um to the nearest of 131 complete groups, limit 15 um
   SPARE CHECK PASS
   SPARE BAD INPUT PASS: the check failed on both bad inputs as expected
   SCAN SHIFT 3 chains, 3474 edges at 10.0 ns, seed 1, 0 failing
   SCAN SHIFT 29 chains, 4620 edges at 10.0 ns, seed 1, 0 failing
   PASS func slow: setup +50.7 ps, hold +30.1 ps, 0 nets without parasitics
   PASS func fast: setup +292.8 ps, hold +8.6 ps, 0 nets without parasitics
   PASS lef/release: build/views/spare/dstx_tile.lef (10292 bytes) byte for byte: same as build/eco1/tile/results/asap7/dstx_tile/base/dstx_tile.lef
   PASS spare_map/dstx_top: build/views/spare/spare/dstx_top_spare_map.csv: 1576 cells in 131 groups, same as build/spare/top/results/asap7/dstx_top/base/spare_map.csv

The sign-off figures equal those recorded in ``runs/signoff.csv`` on the
layouts of commit ``48110d0``: tile setup +51.1 ps and hold +8.7 ps,
3.61 mW and 0.209% drop; top setup +106.4 ps and hold +9.2 ps, 71.65 mW
and 1.250% drop. The mutant draws caught 29 of 30 and 16 of 20 in the
tile, with release 1.1's survivors 31, 101, 103, 104 and 111, and 29 of
30 and 20 of 20 at the top, with mutant 10 surviving as at the other
tops (``runs/mutant10.rst``).

Open
====

* The tiles' registers arrive 6.8 ps before the top's own at SS, and
  the top alone is 1.6 ps optimistic on DFE input hold at FF against
  flat timing, which passes that path at +10.4 ps. An earlier comparison
  in OpenSTA, which drops the wires of the nets that cross a tile's
  edge, had put the error at 18.5 ps.
* Sign-off's timer and flat timing's take different clock arrivals at
  the reference register for output delays, so the top alone reads the
  outputs 24 ps to 51 ps better than flat timing. Flat timing, the
  stricter, passes them with at least +43.6 ps.
* The four ``ring_clk`` spare flops stand where the rough placement put
  the ring registers' centre, about 50 um from the final ring registers
  at the top, so those registers are 51 um from a ``ring_clk`` spare
  flop on average (the ``core_clk`` ones 8 um).
* The top holds 131 groups where the plan estimated 70, because of the
  SRAM halos and the west region's height. The halos cut the band into
  42 um stretches whose ends each need a group.
* Mutant 10 of the top, an HB1 clock gate's enable stuck at 1, survives
  the main bench at ``dstx_top-spare`` as at the other tops. It changes
  an output only when ``scan_en`` rises while data flows, so no test of
  the specified port behaviour catches it, and no test was added
  (``runs/mutant10.rst``).
