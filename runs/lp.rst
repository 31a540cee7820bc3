==========================================
Power recovery (release 1.5)
==========================================

Release 1.5 is release 1.4's RTL and bench laid out afresh at both
levels with power as a goal: at most 3.30 mW for the tile and 69.0 mW
for the top at the workload (TT), against release 1.4's 3.612 mW and
71.68 mW. It is a drop-in part for release 1.4. The tile keeps release
1.1's outline, pins and LEF, the top keeps release 1.4's outline, pins,
pin order, macro placement and bump map, and release 1.3's spare
insertion runs as it stands (40 groups in the tile, 131 at the top).
Both levels take ECO 2's synthesis of the patched RTL
(``build/eco2/synth``), so the netlists, the bench and the workload's
activity are release 1.4's.

Neither goal is met. The tile ends at 3.509 mW (-0.103 mW) and the top
at @TOP_POWER@. Both goals stay in ``signoff/pending`` with these figures,
and the cause is below: at this workload the registers' own clock pins
are 60% of the tile, and the tree's full-rate part, which no tree option
moved, is most of the rest.

Where the power goes
====================

The breakdown comes from sign-off's own power run of each release
(``make lp-power``, ``flow/lp/power_breakdown.py``), which reads the
per-instance table, the activity of every pin and the final netlist. It
traces the clock network from the clock ports, splits the clock network
and the registers by the rate that their clock pins see in the
workload's activity, and gives cells with flat names (repair buffers,
hold buffers) the unit of the cells that they drive. Release 1.4's tile:

=====================  =====  ======
group                  cells  mW
=====================  =====  ======
clock network            179   1.062
  full rate               36   0.557
  half rate               40   0.220
  quarter rate            80   0.278
registers               3629   2.100
  full rate (core_clk)   820   1.135
  half rate              650   0.397
  quarter rate          1838   0.561
hold buffers             497   0.005
logic                  16356   0.395
spare cells              484   0.049
total                          3.612
=====================  =====  ======

Two facts decide the job. A scan flop's clock pin costs the same energy
per edge whatever its slew (the kit's SDFHx1 table is flat from 5 to
80 ps), and every flop is already the smallest scan flop, so the
registers' 2.10 mW do not move without fewer clocked edges, which the
RTL decides. The spare flops alone, with D tied, take 1.2 uW each on the
ungated tree. Of the clock network, the registers' clock pins are about
0.38 mW of switching, the wires about 0.22 mW and the tree's own
buffers about 0.42 mW, so the tree can give at most the last two.

At the top, the top's own 8.56 mW is 2.89 mW of clock network (2.77 at
full rate), 3.50 mW of registers, 1.78 mW of logic (0.99 mW of it in
setup repeaters on the chain buffers' data across the SRAM band) and
0.22 mW of hold buffers. The tiles count 28.90 mW and the SRAMs 34.22 mW.

Judging an option
=================

Every option was judged at clock tree or routing by the level's whole
power on release 1.4's activity (``make lp-estimate``,
``flow/lp/estimate_power.tcl``): sign-off's activity file is applied to
the pins that keep their names (registers, clock gates, ports), and each
new tree buffer takes the activity of the gate or port above it. On
release 1.3's routed tile it gives 3.633 mW against sign-off's 3.610,
and on its top 8.73 mW of the top's own against 8.53, so only the
differences between options count.

The tile
========

========  ==========================================================  =========  ========  ==============  =============
attempt   change                                                       tile mW    clock mW  loop at SS      result
========  ==========================================================  =========  ========  ==============  =============
base      release 1.3's tree: LVT BUFx12f, 37.5 ps aim, 155 buffers    3.682 CTS  1.120     +50.3 ps        release 1.4
A1        RVT BUFx4, x6f, x8 in clusters of 24 within 12 um            3.754 CTS  1.167                     dropped
A2        RVT BUFx4 to x12f, 50 ps aim                                 3.523      0.945     +42.7 ps        kept
A3        A2 and registers lined up by their clock in placement        3.485      0.922     +35.6 ps        kept
A4        A3 and the slice registers' drivers set to BUFx12f LVT       3.556      0.985     +36.6 ps        dropped
A5        A3 and the slice registers on leaves of their own, BUFx12f   3.588      1.021     +55.5 ps        dropped
A6        as A5 with BUFx6f                                            3.540      0.966     +50.5 ps        dropped
A7        as A5 with the cell sized to the leaf's pin count            3.543      0.977     +48.1 ps        final
========  ==========================================================  =========  ========  ==============  =============

Estimates at the routed stage unless marked CTS. A1 tripled the tree
(396 cells) and doubled the hold buffers (497), so smaller cells in
smaller clusters cost more than they saved. A2 let the tree aim at a
50 ps slew with cells picked from BUFx4 to BUFx12f in RVT: 159 cells,
0.11 mW less, skew 23 ps against the 80 ps budget. A3 priced the
registers' clock pins by their clocks in global placement, which lines
registers up for their clock: the tree's wire fell from 5,345 to 4,553
um.

A2 and A3 slowed the loop. Its slice registers saw 46.3 ps of clock slew
against release 1.4's 33.0, which costs clock-to-output time, and the
worst loop path lost 15 ps. Sizing their leaf drivers after the tree
(A4) unbalanced it (60 ps of skew at SS) without helping. Moving the
slice registers' clock pins onto new leaves beside their old ones, from
the same parent, restores their slew; with one BUFx12f a leaf (A5) the
14 new full-rate leaves cost 0.1 mW, with BUFx6f (A6) the 32-pin leaves
reach 51 ps. A7 picks the cell by the leaf's pin count (up to 6 pins
BUFx4, 12 BUFx6f, 20 BUFx8, else BUFx12f, ``flow/lp/tile/clock_finish.tcl``):
worst slew at a slice register 30.7 ps, loop +48.1 ps in the flow's
slice report.

Recovery after routing found nothing to take. With the loop's cells and
the reset and clear trees held, the router's ``repair_timing
-recover_power`` with a 60 ps setup margin took the margin as a target,
tried to lift the 181 endpoints that stood under 60 ps at global route,
and changed nothing. Its routed repair with ``-recover`` and the same
margin upsized 4 cells. A script that swapped LVT and SLVT cells to RVT
where the slack through them stayed 15 ps above the reserve swapped
1,035 cells for an estimated 0.004 mW, and the routed report then showed
70 endpoints failing setup by up to 76 ps, because the session's timing
had not followed the swaps; it was dropped. Outside the loop the tile's
logic is already 93% RVT (6% LVT, 1% SLVT), and its leakage at TT is 6.0 uW, so the
threshold swap had little to give in any case.

The final tile's sign-off (recording run, ``dstx_tile-lp``): 3.509 mW,
setup +63.1 ps, hold +7.5 ps, SIGNOFF OPEN on the power goal alone. The
clock network fell from 1.062 to 0.963 mW, all of it in the gated half-
and quarter-rate branches; the full-rate branch stayed at 0.557 mW with
69 cells in place of 36.

The top
=======

========  ==========================================================  ===========  ==========  ============  =========
attempt   change                                                       top's own    setup SS    skew across   result
========  ==========================================================  ===========  ==========  ============  =========
B0        release 1.3's tree and settings, release 1.5's tiles         8.82 mW      +20.7 ps    55.6 ps       kept
B1        leaf trees of RVT BUFx4 to x12f at 50 ps, RVT trunk          8.77 mW      +23.0 ps    81.0 ps       dropped
B2        B1 and BUFx2 delay chains                                    8.75 mW      +4.1 ps     77.3 ps       dropped
B3        RVT BUFx12f throughout at 37.5 ps                            9.05 mW      +13.0 ps    66.1 ps       dropped
B4        B0 and registers lined up by their clock                     8.79 mW      +10.3 ps    53.2 ps       dropped
B5        B0, repair behind the tree aimed 80 ps past the clock        8.90 mW      +106.9 ps   60.9 ps       kept
final     B5 aimed 120 ps, routed repair aimed 70 ps                   8.86 mW      +61.1 ps    57.1 ps       final
========  ==========================================================  ===========  ==========  ============  =========

The top's tree is a trunk, a balanced tree to one tap under each tile
and delay chains that hold the top's own leaf trees back to the tiles'
insertion, and its switching is mostly the registers' pins and the leaf
wires. Smaller leaf cells (B1, B2) saved under 0.1 mW and made the leaf
trees slower, so the chains before the tiles grew and skew across the
hierarchy rose from 56 to 81 ps of the 100 ps budget, which the spare
flops' hold room pays for. RVT throughout (B3) was slower still and
took more chain. The placement price (B4) saved 0.03 mW and lost 10 ps.

B0 missed the reserve: the chain buffers' underflow and starved flags
ended at 21 to 52 ps in the flow's extraction, against none under 60 ps
in release 1.4. The routed repair could not lift them (it kept 20 ps in
three rounds). Aiming the repair behind the tree 80 ps past the clock
(B5) met it with the flow's tile views and missed it again, at 25.6 ps,
once the tiles' views came from sign-off's extraction; 65 ps gave more
logic power, not less. 120 ps leaves no endpoint under 60 ps (worst
+61.1 ps in the flow's report) for 0.04 mW over B0.

@TOP_SIGNOFF@

Release 1.4 against release 1.5
===============================

@COMPARE@

Checks on release 1.5
=====================

@CHECKS@

Open
====

@OPEN@
