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
each Liberty view. We compared flat timing with the top alone on the
sign-off runs ``dstx_tile-spare`` and ``dstx_top-spare`` of the clean
release run of commit ``b404e6d``, reading their netlists and SPEF. The
flat sessions were set up as ``make spare-flat-timing`` sets them up and
ran in three timers with two threads each: the one that the flat timing
check runs, OpenSTA 3.1.0 and OpenROAD. The top alone is sign-off's own
report. The probe scripts and their logs were not committed. Setup is
taken at SS and hold at FF, in ``func``. Arrivals are midway between
early and late, as the SDC counts them.

The three flat sessions disagree, and only one of them reads every
wire:

.. list-table:: Annotation of the flat top with eight tiles
   :header-rows: 1

   * - Timer
     - Drivers without parasitics
     - Drivers partly without
   * - the flat timing check's
     - 4,603 (tie cells and unloaded outputs)
     - 0
   * - OpenSTA 3.1.0
     - 4,603
     - 412
   * - OpenROAD, hierarchy kept
     - 163,842
     - 45

The 412 are the nets that cross a tile's edge. OpenSTA keeps the pins
on them but drops both the top's wire to the tile pin and the tile's
wire behind it, so the top's last clock buffer of each tile drives
2.2 fF instead of 6.5 fF. At FF that took 6.7 ps off every tile
register's clock (267.4 ps against 274.1 ps at the same register).
OpenROAD annotated almost nothing inside the tiles. The first
comparison of release 1.3, whose figures stood in this record before,
ran in OpenSTA, so its tiles came out too early. The figures below are
the flat check's timer, which reads all of them.

.. list-table:: Release 1.3, top alone (sign-off) against flat timing, func (ps)
   :header-rows: 1

   * - Figure
     - Top alone
     - Flat
     - Flat in OpenSTA 3.1.0 (first comparison)
   * - mean ``core_clk`` arrival at SS, the top's own registers
     - 477.7
     - 477.7
     - 477.7
   * - same, the tiles' registers
     - not seen
     - 470.9
     - 459.2
   * - mean ``core_clk`` arrival at FF, the top's own and the tiles'
     - 295.6, not seen
     - 295.6, 294.4
     - 295.6, 287.5
   * - worst DFE input, setup at SS
     - +165.8
     - +172.1
     - +183.5
   * - worst DFE input, hold at FF
     - +12.0
     - +10.4
     - +3.8
   * - worst ``ser_data``, setup at SS
     - +376.3
     - +333.0
     - +358.6
   * - worst ``ser_data``, hold at FF
     - +67.6
     - +43.6
     - +75.8
   * - worst ``scan_out``, setup at SS
     - +142.9
     - +91.6
     - +125.3
   * - worst of the top alone, setup at SS and hold at FF (same paths)
     - +106.4, +9.2
     - +106.3, +9.2
     - +106.4, +9.2
   * - worst inside a tile, setup at SS and hold at FF
     - +51.1, +8.7 (tile's sign-off)
     - +50.7, +8.6
     - +51.1, +8.7

With every wire read, the tiles' registers arrive 6.8 ps before the
top's own at SS and 1.2 ps before them at FF, where release 1.2 had
them 27.7 ps after. The clock tree stage already left the tiles 5.8 ps
early on placement estimates (530.4 ps against 536.2 ps in
``clock_tree_cts.rpt``), because the trim adds whole delay stages, so
the residual is about one trim step. The port budgets count from the
register nearest the mean, and flat timing's mean is mostly tile
registers, so the DFE inputs gain 6.3 ps of setup in flat timing and
lose 1.6 ps of hold. The top alone is optimistic by those 1.6 ps on DFE
hold at FF, and flat timing passes that path at +10.4 ps.

The output ports differ for another reason. Flat timing's timer takes
the reference pin as a capture clock path: its early arrival for setup
and its late arrival for hold, each with the reconvergence credit of the
clock path that it shares with the launching register. Sign-off's timer
takes the reference pin's late arrival for output setup and its early
arrival for output hold, with no credit. At SS the tiles' registers
arrive 70.5 ps earlier early than late on average, and the credit gives
31.8 ps of it back on ``ser_data[12]``. Flat timing therefore reads the
outputs 43 ps (``ser_data``) and 51 ps (``scan_out``) stricter at SS and
24 ps stricter on ``ser_data`` hold at FF, about 7 ps of it from the
tiles' earlier clock. Both pass with wide margins, and the DFE inputs,
whose launch is late for setup and early for hold in both timers,
compare directly.
This also explains the check's +91.6 ps of setup inside the top
(``scan_out[27]``, from a spare flop) against +142.9 ps in sign-off, which
the first comparison had left open.

The earlier conclusion that the measured insertion overshot by 18.5 ps
and should be measured again at the tile buffer's own slew rested on the
OpenSTA session and is withdrawn. Release 1.3 keeps the 27 ps figure.
The typical corner, the shift mode and the ``ring_clk`` budgets were not
compared.
