=====================================================
Flat timing against the top's sign-off at 1105.92 MHz
=====================================================

Release 1.2's clean build of the grade left two differences that nobody
had traced. Flat timing of the top with eight tiles (``make
grade-flat-timing``) reads +7.8 ps of setup at SS on ``dfe_data[118]``,
where the top's own sign-off (``dstx_top-f1106``) reads +29.7 ps on the
same path. And the tile's Liberty view written from sign-off's
extraction put the top's clock taps about 22 ps later than the view
written from the flow's own extraction had (Speed grade 1105.92 MHz:
both levels afresh, section Placement and routing). Both come from one
cause. The top's clock tree counts the tile's insertion as 137.0 ps,
while the tile's registers sit about 158 ps behind its clock pin.

Every session below ran with four threads on the clean build of release
1.2 (commit ``6b7b3df``), and its scripts and logs were not committed. The flat sessions were set up as ``tools/flat.mk``
sets them up, and the top alone as sign-off times it, in OpenROAD with
the tile's Liberty view.

Setup on the DFE inputs
=======================

Both analyses report the same path and differ only in where the input
delay starts. Data path, capture clock and setup time agree within
0.1 ps:

.. list-table:: ``dfe_data[118]`` to ``dfe_data_q[118]$_DFF_P_/D``, func, SS (ps)
   :header-rows: 1

   * - Item
     - Flat, eight tiles
     - Top alone, tile by its Liberty
   * - reference pin of the input delay
     - ``u_tile[6]/g_rail[0].u_hb3.pair_q[1][4]$_SDFF_PP0_/CLK``
     - ``gen_chain[4].u_buffer.u_fifo.gen_entry[13].entry[32]$_DFF_P_/CLK``
   * - clock arrival at that pin (launch)
     - 547.3
     - 525.4
   * - input external delay
     - 460.0
     - 460.0
   * - port to D (input buffer and seven hold buffers)
     - 314.4
     - 314.3
   * - data arrival
     - 1321.7
     - 1299.7
   * - capture clock at ``dfe_data_q[118]/CLK``
     - 467.5
     - 467.4
   * - uncertainty, reconvergence, setup
     - -25.0, 0.0, -17.2
     - -25.0, 0.0, -17.2
   * - slack
     - +7.8
     - +29.7

The SDC counts the DFE budget from ``at_mean_arrival core_clk``, the
register nearest the mean clock arrival. Sign-off of the top leaves the
tiles out of that mean, because a hardened block is a macro, so it
averages the top's 9,117 registers. Flat timing sees the 27,280
registers inside the tiles too, and they arrive later:

.. list-table:: Mean ``core_clk`` arrival at SS, midway between early and late (ps)
   :header-rows: 1

   * - Registers
     - Count
     - Mean
   * - the top's own
     - 9,117
     - 488.6
   * - inside the eight tiles
     - 27,280
     - 516.3
   * - all (flat timing's mean)
     - 36,397
     - 509.4

The top alone finds 488.6 ps (sign-off's own figure is 0.48857 ns) and
takes a FIFO register of the top as reference. Flat timing finds
509.4 ps and takes a tile register whose clock comes 21.9 ps later, and
every DFE input loses those 21.9 ps. Output ports gain about as much in
flat timing, since their budgets count from the same pin. Neither
analysis breaks its own rule. The tiles' registers are simply 27.7 ps
behind the top's, which a balanced tree would not allow. These are the
lines that differ:

.. code-block:: text

   flat:        1.7  547.3 ^ u_tile[6]/g_rail[0].u_hb3.pair_q[1][4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
              460.0 1007.3 v input external delay
   top alone:   3.1  525.4 ^ gen_chain[4].u_buffer.u_fifo.gen_entry[13].entry[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              460.0  985.4 v input external delay

Hold inside a tile
==================

The worst hold at FF is the same path in both, ``enabled_q[8]`` to
``g_rail[0].u_hb1.product_q[6][16]/SI``, at +7.23 ps in ``u_tile[2]``
flat and +7.3 ps in the tile's sign-off. The clock-to-output with wire
is 33.4 ps and the hold time 6.7 ps in both, and the skew after
reconvergence is 9.46 ps flat and 9.4 ps alone. The small difference is
the slew at the tile's clock pin (14.5 ps from the top's last delay
buffer, 15.6 ps from the tile SDC's driving cell). Nothing needs fixing
here.

Why the tiles' registers are late
=================================

``flow/top/clock_tree.tcl`` and the trim in ``flow/top/clock_finish.tcl``
count each tile as its clock pin's late arrival plus
``tile_insertion_delay`` (``flow/top/clock_common.tcl``), the mean of
``min_clock_tree_path`` and ``max_clock_tree_path`` at the table's first
entry, which is an input slew of 0 ps. The top's own groups count at
their late arrival with the SDC's 5% derate. The view's two values are
the earliest and latest clock sink with no derate (clock gates
included), so the number falls short of the registers' late mean in
three steps:

.. list-table:: Tile ``core_clk`` insertion at SS, sign-off's SPEF (ps)
   :header-rows: 1

   * - Figure
     - Value
   * - view, mean of min and max at 0 ps slew (what the tree reads)
     - 137.0
   * - view, same at 27 ps, the slew the top's tap gives
     - 143.6
   * - registers' mean, no derate, 27 ps
     - 150.2
   * - registers' mean late, 5% derate, 27 ps (tile alone)
     - 157.7
   * - flat timing, late behind each tile's pin
     - 159.1 to 160.0

The tree therefore places each tile's registers about 21 ps later than
it believes, and the trim then rounds on a number that is wrong by more
than a stage.

The tile's two Liberty views
============================

We wrote the flow's own view again from ``6_final.odb`` and
``6_final.spef`` with ``flow/tile/abstract.tcl``, one corner a session,
and sign-off's view again from the same database with sign-off's SPEF.
The second came out byte for byte equal to the view in the build. The
clock pins hardly differ:

.. list-table:: Clock pins of the two views (ps, fF)
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off's extraction
   * - ``core_clk`` capacitance, slow
     - 5.777
     - 5.583
   * - ``min_clock_tree_path`` rise at 0 ps, slow
     - 125.73
     - 125.56
   * - ``max_clock_tree_path`` rise at 0 ps, slow
     - 149.15
     - 148.46
   * - tile insertion the tree reads, ``core_clk``
     - 137.4
     - 137.0
   * - tile insertion the tree reads, ``ring_clk``
     - 78.3
     - 78.2
   * - ``core_clk`` capacitance, fast
     - 6.234
     - 6.040

Of the other arcs, setup constraints moved by up to -9.7 ps
(``ring_rst_n`` to ``ring_clk``), hold by up to +2.8 ps, clock to
output by up to -2.7 ps and the minimum period from 884.8 ps to
877.3 ps. Both extractions use the kit's one rule set (sign-off's SS, TT
and FF SPEF are the same file), but the flow's extractor grounds most
coupling:

.. list-table:: Tile parasitics, 176 clock nets
   :header-rows: 1

   * - Extraction
     - Clock nets' capacitance
     - Of it coupling
     - Clock nets' resistance
     - All nets' capacitance
   * - flow (``6_final.spef``)
     - 768.7 fF
     - 46.2 fF
     - 330.5 kohm
     - 9,378 fF
   * - sign-off (``parasitics/SS.spef``)
     - 701.6 fF
     - 167.0 fF
     - 338.4 kohm
     - 8,280 fF

To see what moved the taps, we ran the top's clock tree stage twice
from the build's placed top, once with each view. With sign-off's views
the result equals the build's database exactly. The trim's second round
finds the tiles 10.19 ps before the latest group with sign-off's views
and 9.48 ps with the flow's, against a step of 19 ps, so ``round()``
gives every tile one more ``BUFx4f`` ahead of its clock pin
(``core_clk_tile_K_pad1``) with sign-off's views only. Routed, that
stage is 25.7 ps at SS. The tap figures below are the stage's own
report, with wires estimated from placement, and the two lines come
from a scratch copy of ``clock_finish.tcl`` with one print added:

.. code-block:: text

   flow's view:     core_clk round 2, latest 537.58 ps, tile mean 528.10 ps, tile stages 0
   sign-off's view: core_clk round 2, latest 537.58 ps, tile mean 527.39 ps, tile stages 1

.. list-table:: Clock tree stage from the same placed top, ``core_clk``
   :header-rows: 1

   * - View
     - Tile insertion read
     - Delay buffers before the tile pins
     - Tap 0 at SS
     - Tap 0 at FF
   * - flow's extraction
     - 137.4 ps
     - 16
     - 394.6 ps
     - 219.9 ps
   * - sign-off's extraction
     - 137.0 ps
     - 24
     - 419.6 ps
     - 232.5 ps

So the view's clock pin did not move the taps by itself. A 0.7 ps
change in the tiles' estimated arrival tipped a rounding that sits on a
knife edge, because the tree's figure for the tile is 21 ps short and
the tiles' group lands wherever that error puts it.

Proposed fix
============

The top's tree must count each tile as sign-off and flat timing see it,
which is the mean late arrival of the tile's registers behind its clock
pin at the slew the top gives that pin. The release's scripts are
locked, so the next release needs its own copies of two of them:

#. ``flow/tile/abstract.tcl``: after ``read_spef`` and before
   ``write_timing_model``, set ``set_input_transition`` on each clock
   port to the top's tap slew (27 ps at SS, 14 ps at FF), take the mean
   ``arrival_max_rise`` (slow view) or ``arrival_min_rise`` (fast view)
   over ``all_registers -clock CLOCK -rise_clock CLOCK -clock_pins``
   without the clock gates, and write it beside the view as
   ``dstx_tile_CORNER_insertion.txt``. Made by
   ``$(GRADE_TILE_SIGNOFF_VIEWS)``, it comes from sign-off's SPEF like
   the views. For this build it reads ``core_clk`` 157.7 ps (SS) and
   78.7 ps (FF), ``ring_clk`` 95.3 ps and 46.4 ps.
#. ``flow/top/clock_common.tcl``: ``tile_insertion_delay`` returns that
   number in place of the mean of the two clock tree paths at the first
   table entry. ``clock_tree.tcl``, ``clock_finish.tcl`` and
   ``route_report.tcl`` all call it, so the chains, the trim and the
   flow's skew report follow.

The top keeps reading the views from sign-off's extraction, as release
1.2 does, and the SDC stays as it is. We also suggest that the next
release's flat timing print the top-alone reference beside its own and
fail when they are more than 5 ps apart, so that an optimistic top-alone
sign-off shows at once.

We tried the fix from the build's placed top, with the measured numbers
given to a scratch copy of the tree scripts, through clock tree,
routing, the grade's route repair and finish. Flat timing of both tops
used the flow's own top SPEF, since the fixed top has no sign-off run,
and sign-off's tile SPEF:

.. list-table:: Release build against the fixed tree, flat, ``core_clk`` (ps)
   :header-rows: 1

   * - Figure
     - Release build
     - Fixed tree
   * - tap 0 at SS, clock tree stage
     - 419.6
     - 393.8
   * - mean arrival, top's registers
     - 483.2
     - 482.9
   * - mean arrival, tiles' registers
     - 508.8
     - 485.5
   * - flat reference minus top-alone reference (late)
     - 19.9
     - 4.1
   * - worst DFE input setup at SS
     - +3.4
     - +28.5
   * - worst ``scan_out`` setup at SS
     - +39.6
     - -2.5
   * - worst hold at FF (inside a tile)
     - +7.23
     - +7.23

The tiles now arrive 2.6 ps after the top's registers instead of 25.6,
and the two references are 4.1 ps apart. The output ports lose the
credit that the late reference gave them, and ``scan_out[26]`` misses by
2.5 ps. Its required time came 22.8 ps earlier with the reference, and
its launch clock and route add 19.2 ps. The next release's top
therefore needs its normal closure on the output paths after this
change.

What was not run
================

The fixed top went through no sign-off, no sign-off extraction and no
closure, and its ``scan_out[26]`` failure stands. We compared it with
the release build on the flow's own top SPEF only, which reads the
build's DFE path at +3.4 ps against sign-off's +7.8 ps. The fixed tree
ran from the release's placed top, so placement was not redone with the
new numbers. ``ring_clk`` was balanced by the same numbers but not
checked in flat timing, and the shift mode and the typical corner were
not timed. The top-alone reference in the comparison table was picked
in the flat session as sign-off picks it. On the release build that
gave 525.6 ps and +29.5 ps, against sign-off's 525.4 ps and +29.7 ps.
The 5 ps guard in flat timing is a proposal and was not written.

Release 1.3
===========

Release 1.3 counts each tile in the top's tree at its registers' measured
late arrival, 156.2 ps at SS, which the tile's view script writes beside
each Liberty view. We repeated the comparison at 983.04 MHz on the sign-off
runs ``dstx_tile-spare`` and ``dstx_top-spare``, reading their netlists,
layout and SPEF. The flat session was set up as ``make spare-flat-timing``
sets it up and ran in OpenSTA, and the top alone ran in OpenROAD as its
sign-off times it, with the tile's Liberty view. Both used four threads,
on the layouts of commit ``bcc8bfe``, and their scripts and logs were not
committed. Setup is taken at SS and hold at FF. Arrivals are of
``core_clk``, late at SS and early at FF, and the means are midway between
early and late, as the SDC counts them. The two releases run at different
periods (904.22 ps and 1017.25 ps), so their slacks compare only as the gap
between the top alone and flat timing.

.. list-table:: Release 1.2 (``dstx_top-f1106``) against release 1.3 (``dstx_top-spare``), func (ps)
   :header-rows: 1

   * - Figure
     - 1.2, SS
     - 1.3, SS
     - 1.3, FF
   * - reference pin's arrival, top alone
     - 525.4
     - 513.6
     - 275.6
   * - reference pin's arrival, flat
     - 547.3
     - 496.0
     - 267.4
   * - mean arrival, the top's own registers
     - 488.6
     - 477.7
     - 295.6
   * - mean arrival, the tiles' registers, flat
     - 516.3
     - 459.2
     - 287.5
   * - tile insertion that the tree reads
     - 137.0
     - 156.2
     - not used
   * - tiles' registers behind the tile's clock input, flat
     - 159.1 to 160.0
     - 149.6
     - 73.5
   * - worst DFE input, top alone
     - +29.7
     - +165.8
     - +12.0
   * - same path, flat
     - +7.8
     - +183.5
     - +3.8
   * - worst ``ser_data`` output, top alone
     - not traced
     - +376.3
     - +67.6
   * - same path, flat
     - not traced
     - +358.6
     - +75.8
   * - worst ``scan_out`` output, top alone
     - not traced
     - +142.9
     - +82.1
   * - same path, flat
     - not traced
     - +125.3
     - +86.2
   * - worst path of the top alone
     - not traced
     - +106.4
     - +9.2
   * - same path, flat
     - not traced
     - +106.4
     - +9.2
   * - worst inside a tile, tile's sign-off
     - not traced
     - +51.1
     - +8.7
   * - worst inside a tile, flat (our session, the check)
     - not traced
     - +51.1, +50.7
     - +8.7, +8.6

The top alone takes ``gen_chain[6].u_buffer.u_fifo.gen_entry[9].entry[2]``
as its reference at SS and ``gen_chain[6].u_buffer.u_fifo.count[0]`` at FF,
as the top's sign-off does. Flat timing takes
``u_tile[4]/g_rail[1].u_hb1.product_q[4][8]`` and
``u_tile[3]/g_rail[1].u_hb1.line_q[14][17]``. The DFE paths are
``dfe_data[34]`` at SS and ``dfe_data[55]`` at FF, the outputs
``ser_data[6]`` and ``ser_data[2]``, ``scan_out[27]`` and ``scan_out[28]``
(a ``ring_clk`` chain). The top's worst paths are the FIFO's
``read_pointer[0]`` to ``feed_q`` in ``gen_chain[2]`` and a FIFO entry's
scan hop in ``gen_chain[4]``.

The fix turned the error around rather than removing it. The tiles'
registers now arrive 18.5 ps before the top's own at SS, where release 1.2
had them 27.7 ps after, so flat timing takes a tile register whose clock
comes 17.6 ps earlier than the top alone's reference. The DFE inputs gain
17.7 ps of setup in flat timing and the outputs lose as much. At FF the
flat reference is 8.2 ps earlier, and the worst DFE hold falls from
+12.0 ps to +3.8 ps. The top's sign-off is therefore now the optimistic one
for output setup and input hold, by less than release 1.2's error the other
way. Paths that touch no port read the same in both, and inside a tile
flat timing is within 0.4 ps of the tile's sign-off (release 1.2 read
+7.23 ps flat and +7.3 ps alone for hold). The 5 ps guard proposed above
would fail this build at both corners.

In late arrival at SS the tiles' registers come 19.2 ps before the top's
(493.8 ps and 513.0 ps), in three parts. The clock tree stage already left
the tiles 5.8 ps early on placement estimates (530.4 ps against 536.2 ps
in ``clock_tree_cts.rpt``), because the trim adds whole delay stages. In
flat timing the registers sit 149.6 ps behind the tile's first clock
buffer, 6.6 ps short of the 156.2 ps that the tree reads. The tile measured
that figure at 27 ps of slew on its clock pin, the tap slew of release
1.2, while release 1.3 drives each tile through one ``BUFx4f`` that gives about
12 ps at SS, which most likely accounts for the 6.6 ps. Routing then took
6.8 ps more off the tile taps (374.2 ps estimated, 344.2 ps routed) than
off the top's own registers (536.2 ps and 513.0 ps). The tile's figure
should be measured at the slew that release 1.3's tile buffer gives.
Release 1.3 was signed off with the 27 ps figure, because a new figure
changes the top's layout and its recorded sign-off figures, and a clean
release run takes about three hours. The residual and its three causes
are listed as open in the release 1.3 record.

The flat-timing check agrees with our flat session inside the tiles, but
inside the top it reads +91.6 ps of setup at SS and +9.2 ps of hold at FF,
where our session reads +106.4 ps and +3.8 ps (``dfe_data[55]``). The
check's report names neither path, and the difference was not traced.
Our flat session reads the netlists without the layout, so the SDC's mean
also counts the eight SRAM clock pins. The reference is one register among
many within a picosecond of the mean, and the next candidates arrive up to
3 ps apart, so figures that rest on the pick hold to about 3 ps. The top's
sign-off (SIGNOFF PASS, setup +106.4 ps, hold +9.2 ps) gives the same
worst paths and reference pins in its func timing reports at SS and FF
as our top-alone session. The typical corner, the shift mode and the
``ring_clk`` budgets were not compared.
