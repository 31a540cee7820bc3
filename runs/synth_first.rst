==================================
First synthesis of tile and top
==================================

RTL at commit b13a01e, slow corner (SS, 0.63 V, 100 C) with 5% late
derate, run by ``make synth-tile``, ``make synth-tile-taps`` and
``make synth-top``. Slack is the synthesis estimate with wires, clock
tree and port buffers estimated; the figures from a plain timing of the
netlist with ideal clocks and no wire load are given beside it.

Threshold plan
==============

The modulator loop (``u_mod_i``, ``u_mod_q``) was synthesized alone in
LVT and SLVT with 100 ps of setup margin beyond the specification's
25 ps, and its netlist stands in the tile's run, which may only add RVT
cells. The loop came out at 978 cells and 73 registers per rail, 19.5%
of them SLVT, and met the clock with 1 ps to spare under that margin.
In the tile, a plain timing of the loop gives 201 ps of slack (ideal
clocks, no wire load), against 113 ps for the worst path of the rest.
The top is all RVT.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - dstx_tile (HB1_TAPS 23)
     - 17,384
     - 15,428
     - 1,574
     - 382
     - 2.2%
   * - dstx_top (own logic, tile as a block)
     - 20,615
     - 20,599
     - 0
     - 0
     - 0%

Size against HB1_TAPS
=====================

Each size was synthesized with ``HB1_TAPS`` overridden at synthesis
time only. The RTL default was 23.

.. list-table::
   :header-rows: 1

   * - HB1_TAPS
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 19
     - 16,520
     - 3,073
     - 2070
     - +3
   * - 23
     - 17,384
     - 3,253
     - 2190
     - +7
   * - 27
     - 18,425
     - 3,433
     - 2316
     - +11
   * - 31
     - 19,761
     - 3,613
     - 2480
     - +0

Four more taps add about 180 registers and 1,000 to 1,300 cells. No
allowed count reaches the planned 26,000 cells. The nearest is 31, at
19,761 cells, 24% below plan before scan, clock tree and repair buffers.

Ring reset and the estimate
===========================

The first tile run missed the clock by 50 ps. The latest path of the
estimate had two cells, from ``ring_rst_n`` to the first stage of the
synchronizers into ``ring_clk``:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Starts (ps)
     - Arrives (ps)
     - Needed (ps)
     - Slack (ps)
   * - ``ring_rst_n``
     - ``u_ring.u_overload_q_sync.stage_q[0]``
     - 7787
     - 7912
     - 7862
     - -50

The synthesis estimate keeps one required time per pin, and at these
pins the bounded crossing from ``core_clk`` sets it, so the ring reset's
budget of several nanoseconds was counted against a core-clock bound.
Since this short path could not improve, the whole clock was held back,
and the half-band adders met only the relaxed aim (HB2 at -46 ps, HB1 at
-36 ps). A plain timing of the same netlist showed the ring reset with
over 10 ns to spare. A looser crossing bound, a larger budget and a false path
to those stages changed nothing, and only a budget under one core_clk
period cleared it. The synthesis script now takes
``ring_rst_n`` at the clock edge in the tile's run only, and sign-off
still times it with its budget from the constraints.

.. list-table::
   :header-rows: 1

   * - Tile run
     - Cells
     - Area (um2)
     - Estimated slack (ps)
   * - ring reset at its budget
     - 17,531
     - 2212
     - -50
   * - ring reset at the clock edge
     - 17,384
     - 2190
     - +7

The same run set the tile's ring and scan budgets from the floorplan.
Shift, update, capture and ``ring_sdo`` pass the top's band without a
register, so the tile gets the top's 8 ns plus 1.5 ns of route (9.5 ns),
the scan outputs 355 ps plus 350 ps (700 ps), and every port in scan
shift 4.5 ns.

Worst paths
===========

By the estimate, with slack in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Slack
   * - tile
     - ``frame_q[2]``
     - ``u_correct.product_low_q[23]``
     - +7.5
   * - tile
     - ``frame_q[3]``
     - ``u_correct.product_high_q[20]``
     - +10.9
   * - tile
     - ``g_rail[1].u_hb2.pair_q[0][12]``
     - ``g_rail[1].u_hb2.product_q[0][32]``
     - +11.2
   * - tile
     - ``g_rail[1].u_hb1.pair_q[1][3]``
     - ``g_rail[1].u_hb1.product_q[1][30]``
     - +12.0
   * - top
     - ``gen_chain[6].u_buffer.u_fifo.read_pointer[2]``
     - ``gen_chain[6].u_buffer.starved``
     - +11.5
   * - top
     - ``gen_chain[6].u_buffer.u_fifo.read_pointer[2]``
     - ``gen_chain[6].u_buffer.underflow``
     - +18.2

A plain timing with ideal clocks and no wire load leaves the 336 nets of
high fanout that synthesis hands to layout unbuffered. It gives +113 ps
for the tile (HB2 products) and -20 ps for the top, where an inverter
drives 21 loads from ``gen_chain[5].u_buffer.write_count[0]`` to the
staging FIFO's count.

Checks
======

The equivalence check (``make equiv-tile``) proved the tile's netlist
equal to its RTL with ``scan_en`` held at 0 and registers free, in
29 seconds. The early sign-off run on each level's netlist passed lock,
sdc, constrained and exceptions in both modes. At the top it left the
tile's paths unjudged, because the tile has no Liberty yet, and scan
outputs are not driven until the chains are stitched.

Not checked here: hold, timing after placement, the crossing entries of
the sign-off configurations (they are judged on the final netlist), and
the top's size check, which needs the tile's Liberty.
