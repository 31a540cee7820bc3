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

Neither goal is met. The tile ends at 3.508 mW (-0.104 mW) and the top
at 71.01 mW (-0.67 mW), in the recording runs of the build of commit
dad8545. Both goals stay in ``signoff/pending`` with these figures,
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

.. csv-table::
   :header-rows: 1

   group, cells, mW
   clock network, 179, 1.062
   "clock network, full rate", 36, 0.557
   "clock network, half rate", 40, 0.220
   "clock network, quarter rate", 80, 0.278
   registers, 3629, 2.100
   "registers, full rate (core_clk)", 820, 1.135
   "registers, half rate", 650, 0.397
   "registers, quarter rate", 1838, 0.561
   hold buffers, 497, 0.005
   logic, 16356, 0.395
   spare cells, 484, 0.049
   total, , 3.612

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

.. csv-table::
   :header-rows: 1

   attempt, change, tile mW, clock mW, loop at SS, result
   base, "release 1.3's tree: LVT BUFx12f, 37.5 ps aim, 155 buffers", 3.682 CTS, 1.120, +50.3 ps, release 1.4
   A1, "RVT BUFx4, x6f, x8 in clusters of 24 within 12 um", 3.754 CTS, 1.167, , dropped
   A2, "RVT BUFx4 to x12f, 50 ps aim", 3.523, 0.945, +42.7 ps, kept
   A3, A2 and registers lined up by their clock in placement, 3.485, 0.922, +35.6 ps, kept
   A4, A3 and the slice registers' drivers set to BUFx12f LVT, 3.556, 0.985, +36.6 ps, dropped
   A5, "A3 and the slice registers on leaves of their own, BUFx12f", 3.588, 1.021, +55.5 ps, dropped
   A6, as A5 with BUFx6f, 3.540, 0.966, +50.5 ps, dropped
   A7, as A5 with the cell sized to the leaf's pin count, 3.543, 0.977, +48.1 ps, kept
   A8, A7 with each clock gate at the centre of its registers, 3.552, 0.983, +50.5 ps, dropped
   A9, A7 with the clock gates where the tree's upper levels branch, 3.532, 0.971, +50.3 ps, final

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

The clock gates were then placed before the tree in two ways
(``flow/lp/tile/gate_placement.tcl``). At the centre of its registers
(A8) a gate's gated branch is shortest and its full-rate input longest;
at the centre of the tile's clock sinks (A9), where the tree's upper
levels branch, the input is short and the branch runs at the stage's
rate. The 24 gates moved 14 and 26 um on average. A9 cost least, 0.010
mW under the placer's spots and 0.019 mW under A8, and the loop came
back to +50.3 ps, so the gates stand at the branch point.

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
logic is already 93% RVT (6% LVT, 1% SLVT), and its leakage at TT is 6 uW, so the
threshold swap had little to give in any case.

The final tile's sign-off (recording run, ``dstx_tile-lp``): 3.508 mW,
setup +63.7 ps, hold +8.9 ps, SIGNOFF OPEN on the power goal alone. The
clock network fell from 1.062 to 0.959 mW, nearly all of it in the gated
half- and quarter-rate branches; the full-rate branch went from 0.557 to
0.551 mW with 62 cells in place of 36. A7's tile had reached 3.509 mW in
its own recording run (setup +63.1 ps, hold +7.5 ps), so the gates' 0.010
mW of the estimate came to 0.001 mW in sign-off, with 1.4 ps more hold.

The top
=======

.. csv-table::
   :header-rows: 1

   attempt, change, top's own, setup SS, skew across, result
   B0, "release 1.3's tree and settings, release 1.5's tiles", 8.82 mW, +20.7 ps, 55.6 ps, kept
   B1, "leaf trees of RVT BUFx4 to x12f at 50 ps, RVT trunk", 8.77 mW, +23.0 ps, 81.0 ps, dropped
   B2, B1 and BUFx2 delay chains, 8.75 mW, +4.1 ps, 77.3 ps, dropped
   B3, RVT BUFx12f throughout at 37.5 ps, 9.05 mW, +13.0 ps, 66.1 ps, dropped
   B4, B0 and registers lined up by their clock, 8.79 mW, +10.3 ps, 53.2 ps, dropped
   B5, "B0, repair behind the tree aimed 80 ps past the clock", 8.90 mW, +106.9 ps, 60.9 ps, kept
   final, "B5 aimed 120 ps, routed repair aimed 70 ps", 8.86 mW, +61.1 ps, 57.1 ps, final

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

The final top was laid out again on the final tile with these settings
(+55.2 ps at SS in the flow's report, three endpoints at 55 to 58 ps in
the flow's extraction, none under 60 ps in sign-off's). Its sign-off
(recording run, ``dstx_top-lp``): 71.01 mW, setup +73.3 ps, hold +8.3
ps, SIGNOFF OPEN on the power goal and on ``levels``, which reads the
tile's run as open because of its own power goal. Of the 0.67 mW, the
eight tiles give 0.83 mW; the top's own cells take 0.16 mW more than in
release 1.4 (clock network +0.09, logic +0.10, hold buffers +0.02 mW),
because the tiles' insertion behind their clock pins rose from 156 to
196 ps at SS and the top's delay chains grew to match (293 full-rate
tree cells against 259), and the repair that keeps the reserve sized up
logic. The first top, on A7's tile, had 71.05 mW, +80.7 ps and +6.3 ps.

Release 1.4 against release 1.5
===============================

From the recording runs' reports, the project's checks on them and,
for release 1.4, its release run's build. Slacks in ps, power in mW.

.. csv-table::
   :header-rows: 1

   figure, release 1.4, release 1.5
   "tile setup, func SS / TT / FF", +51.1 / +205.4 / +228.1, +63.7 / +190.5 / +220.8
   "tile hold, func SS / TT / FF", +30.0 / +17.9 / +8.7, +30.8 / +17.7 / +9.2
   "tile setup, shift SS / TT / FF", +804.2 / +879.6 / +919.0, +802.2 / +877.6 / +918.2
   "tile hold, shift SS / TT / FF", +30.0 / +17.9 / +8.7, +30.8 / +17.7 / +8.9
   "top setup, func SS / TT / FF", +106.4 / +252.7 / +292.5, +73.3 / +214.5 / +269.7
   "top hold, func SS / TT / FF", +37.8 / +22.1 / +9.2, +36.7 / +20.6 / +8.3
   "top setup, shift SS / TT / FF", +282.3 / +493.5 / +595.6, +469.0 / +590.2 / +659.8
   "top hold, shift (as func)", +37.8 / +22.1 / +9.2, +36.7 / +20.6 / +8.3
   "flat, setup SS / hold FF", +50.7 / +8.6, +62.5 / +4.9
   "loop, slice report / sign-off's SS", +50.3 / +64.0, +50.3 / +63.7
   "endpoints under 60 ps, tile / top", 5 / 0, 0 / 0
   skew in the tile / across, 10.0 / 47.9, 38.5 / 59.7
   "clock slew at registers, TT (sign-off)", "tile 26.0, top 51.8", "tile 34.6, top 49.1"
   "clock slew, tile route reports SS", 51.5 (ideal port), 50.2 (tap slew at the port)
   "clock slew inside the tiles, flat SS", 42.8, 48.1
   "tile insertion behind the pin, SS", 156.2, 195.7
   "hold buffers, tile / top", "497 / 1,919", "613 / 1,894"
   "cell area, tile / top (um2)", "2,932 / 5,262", "2,929 / 5,261"
   tile power, 3.612, 3.508
   "tile, clock network", 1.062, 0.959
   "tile, registers", 2.100, 2.099
   "tile, logic and hold buffers", 0.400, 0.403
   "tile, spare cells", 0.049, 0.048
   top power, 71.68, 71.01
   "top, own cells", 8.56, 8.72
   "top, eight tiles", 28.90, 28.06
   "top, SRAMs (Liberty and 1.5 mW each)", 34.22, 34.22
   "leakage at TT, tile / top (uW)", "6.5 / 1,059.1", "6.3 / 1,058.0"
   "static drop, tile / top", 0.209% / 1.251%, 0.189% / 1.249%
   "power in shift, tile / top (no bar)", 3.03 / 30.68, 3.00 / 30.45
   "SLVT share, tile / top", 1.8% / 3.1%, 2.2% / 3.0%

Power by unit of the tile (mW, release 1.4 then 1.5): correction 0.191
and 0.194, I rail's half-bands 0.272, 0.222, 0.322 and 0.274, 0.223,
0.323, Q rail's 0.273, 0.214, 0.315 and 0.274, 0.219, 0.316, modulators
0.310 and 0.232 against 0.301 and 0.226, ring 0.018 and 0.017, clock
tree 1.062 and 0.959. The tables in full are
``build/lp/figures/power_{tile,top}.rst`` (``make lp-power``). Power in
shift is an estimate at 100 MHz with every gate open and the scan flops
toggling at 0.5 a cycle, and its logic an upper bound
(``make lp-shift-power``).

Checks on release 1.5
=====================

Run on release 1.5's layouts and sign-off runs (``make lp-own-checks
lp-signoff-views``), all passing but the views' check:

* floorplan checks of both placed levels, scan shift through every chain
  of both routed levels (tile 1,725, 1,725 and 223 flops, top 4 x 2,310
  and 189), the four-state reset check and L = 24 on all eight lanes
  (release 1.4's RTL), SLVT share, skew, the band's track usage (M2 at
  27.5%), the routed reports by mode and corner with the clock slew
  (tile: the tap slew at its clock ports, 49.6 ps worst at SS) and the
  slice report;
* the spare check on both routed levels: every functional cell within
  14.34 um (tile) and 14.98 um (top) of a complete group (LP-5);
* endpoints under 60 ps at SS with sign-off's extraction: tile 0 (release
  1.4: 5), top 0 (0), shift 0 at both (LP-2);
* the top's 247 pins and die area equal release 1.4's, in the flow's and
  in sign-off's DEF; the tile LEF equals release 1.1's byte for byte
  (LP-4);
* the spare flops' worst clock-arrival difference at FF to the registers
  within 15 um: tile 15.8 ps (release 1.4: 8.6), top 15.4 ps (26.3),
  within one BUFx4 (17.3 ps) of release 1.4's (LP-6);
* flat timing with eight release 1.5 tiles in both modes at every
  corner, with the clock slew at every clock pin inside the tiles: worst
  48.1 ps at SS, none over 60 ps (LP-7);
* each check's bad input fails it: the reserve count on the tile's
  parasitics scaled by 1.5 (243 endpoints), the pin comparison with
  ``ser_data[0]`` moved one track, the arrival check against a base of
  5.3 ps, the power breakdown on its three bad inputs, and flat timing
  with the tile's clock nets at three times their capacitance (7,128
  pins over 60 ps).

The views' check fails on one bus. The tile's Liberty puts the hold
slack of ``ring_rst_n`` at 178.1 ps at TT and 250.4 ps at FF where flat
timing finds 180.8 and 253.3 ps, 2.7 and 2.9 ps apart against the
check's 2.0 ps (release 1.4: 1.6 ps). The model is the pessimistic side.
Writing the model with the tap slew on the clock ports changed nothing,
since its clock arcs are tables over the pin's slew already. The hold
path ends at ``u_ring.u_overload_i_sync.stage_q[0]``, and the tile's
``ring_clk`` root is now a BUFx4 where release 1.4 had an LVT BUFx12f, so
the ring registers' latency follows the pin's slew more steeply and the
model's tables miss it by more. A stronger root (``-root_buf`` BUFx12f)
was tried once: the tree builder then built the whole tree anew, the
loop fell to +31.1 ps in the slice report (3.505 mW estimated), and the
layout was dropped before sign-off, so the miss stands. Every other item
passes, the tile LEF and both spare maps among them.

Open
====

* Neither power goal is met: tile 3.508 mW against 3.30, top 71.01 mW
  against 69.0. The rows stand in ``signoff/pending``.
* The views' check fails on ``ring_rst_n`` hold by 0.7 and 0.9 ps over
  its tolerance, above; listed in ``signoff/pending``.
* No recovery after routing ran: the three ways tried gave nothing or
  broke timing, so the tile's logic keeps the flow's sizes and
  thresholds, 93% RVT outside the loop.
* The clock gates were placed all at their registers or all at the
  branch point, not each at its own best spot.
* The top's own clock trunk and branch buffers see up to 103 ps of slew
  at SS in release 1.4 and do in release 1.5 too; flat timing reports
  them beside the tiles' pins without a bar, because only the tile was
  built to the 60 ps limit.
* Top hold at FF falls from +9.2 to +8.3 ps, and flat hold at FF from
  +8.6 to +4.9 ps; the tile's rises from +8.7 to +8.9 ps.
* The power figures rest on the workload's activity without cell delays
  and on the SRAM's abstract view, as in every release.
