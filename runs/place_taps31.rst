==============================================
Placement at HB1_TAPS 31 with four top chains
==============================================

The RTL at commit d061620 sets ``HB1_TAPS`` to 31, gives the top four
core scan chains and 29 scan ports, and gates the tiles' chains with
``scan_en`` at the top. Its netlists were synthesized in the build
folder with ``tools/synth.tcl`` and the flags of ``make synth-tile`` and
``make synth-top`` (loop, tile and top, RVT outside the loop), and then
placed with ``make place-tile`` and ``make place-top`` as in
`place_regions.rst`_. The scan pins of the pin order grew from 54 to 58.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Area at synthesis (um2)
   * - dstx_tile
     - 19,761
     - 3,613
     - 2480
   * - dstx_top
     - 20,562
     - 9,294
     - 6385

Outlines
========

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Aspect
     - Utilization
   * - dstx_tile
     - 50.922 x 99.900
     - 1.96:1 tall
     - 57.6% at the floorplan (2743 um2 with scan flops), 59.0% placed
   * - dstx_top
     - 592.974 x 148.230
     - 4.00:1
     - west region 99.4 um wide, channels 11.958 um

The SRAMs reach their pins and supplies as before (pin access PASS, the
grid on every M4 rail, both supply nets connected).

Timing and chains
=================

.. list-table::
   :header-rows: 1

   * - Figure
     - dstx_tile
     - dstx_top
   * - setup at SS, worst
     - +67.6 ps (6.6% of the period)
     - +58.9 ps (5.8%)
   * - TNS at SS
     - 0
     - 0
   * - hold at FF, worst (ideal clocks)
     - -1.5 ps, 2 ends
     - +3.3 ps
   * - modulator loop setup
     - +93.6 ps
     - 
   * - SLVT share
     - 2.3%
     - 0.7%
   * - core chains
     - 2 of 1,700
     - 4 of 2,277 or 2,278
   * - ring chains
     - 1 of 213
     - 1 of 185

Both levels meet setup at the slow corner on the placed estimate, with
ideal clocks. The tile's worst paths are half-band products
(``g_rail[0].u_hb3.product_q[0][28]``, ``g_rail[1].u_hb2.product_q``),
the top's are chain buffer 5's feed and starved flags, and the ring
reset into tile 7 now has 58.9 ps. No path of either RTL is too long.

``make check-floorplan-tile`` and ``make check-floorplan-top`` pass every
check. The first try at the tile failed ``chains`` at flop 1,581: the
repair had put a clock inverter (CKINVDCx16) on the data path between
two links, and the check and the netlist queries followed only BUF, INV
and HB cells. They now follow CKINV cells too, and the chain is whole.

.. code-block:: text

   PASS chains         5 own chains, 9294 flops on them, 0 scan flops off every chain, 0 flops without scan
                       chain 24: 2277 flops on core_clk, ends at scan_out[24]
                       chain 28: 185 flops on ring_clk, ends at scan_out[28]
   PASS tile_chains    scan_in and scan_out 3k to 3k+2 reach tile k, west to east

The early sign-off run on each placed DEF passed lock, placement (taps),
constrained, exceptions and sdc at both levels (SIGNOFF PARTIAL). Each
``make place-*`` took 40 to 45 s, of it 17 s of flow for the tile and
31 s for the top. Clock tree, routing and extraction were not run.

.. _place_regions.rst: place_regions.rst
