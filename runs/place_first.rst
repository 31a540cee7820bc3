=====================================
First placement of tile and top
=====================================

The tile's netlist of the first synthesis (RTL at commit b13a01e,
``HB1_TAPS`` 23, 17,384 cells) and the top's (20,615 cells, the tile as a
block) were placed with ``make place-tile`` and then ``make place-top``.
Both run the stock flow through detailed placement with the slow and
fast corners loaded, timing-driven and routability-driven global
placement, and our own floorplan, pin, grid, slice and scan scripts. The
top reads the tile as a macro from views of the placed tile (LEF, and
Liberty at slow, typical and fast, written without the driving cells of
the SDC). Clocks are ideal and wires are estimated, so every slack here
is an estimate before the clock tree. Each level took under a minute on
8 threads (16 s of flow for the tile and 25 s for the top, the rest for
DEFs, reports and views).

Tile outline
============

The floorplan script sizes the core from the netlist, counting every
flop at the area of its SDFH twin, since the scan swap follows right
after the floorplan. It then adds one tap per 25 um of row.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell area with scan flops
     - 2427.5 um2
   * - core
     - 45.900 x 91.800 um (340 rows)
   * - die (1.08 um margin)
     - 48.060 x 93.960 um, 1.96:1 tall
   * - utilization at the floorplan
     - 57.6%
   * - utilization placed (cells and taps)
     - 59.2%

All 53 pins stand on the south edge in the order of the committed file.
The slice script fixed 212 registers before global placement: for each
rail, HB3's two output registers (``centre_q``, ``odd_q``, found as the
registers of ``*u_hb3*`` that feed the modulator), then ``s1_q``,
``s2_q`` and ``s3_q``, one bit per row on every other row, in a slice
13.5 um wide at the north end, west of the centre line for ``u_mod_i``
and east of it for ``u_mod_q``. The scan swap turned 3,254 flops into
SDFH and put 24 clock gates' test enables on ``scan_en``.

Scan chains
===========

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - tile
     - 0, 1
     - ``core_clk``
     - 1,520 each
   * - tile
     - 2
     - ``ring_clk``
     - 213
   * - top
     - 24, 25
     - ``core_clk``
     - 4,554 and 4,555
   * - top
     - 26
     - ``ring_clk``
     - 185

208 flops of the tile and 84 of the top take data from a flop of the
other clock, and none of them ends a chain. The top's two core chains
are 1,555 flops over the limit of 3,000. The top has 9,294 flops of its
own, 5,120 of them in the eight staging FIFOs, so it needs four core
chains, which the interface's 27 scan ports do not give.

Top outline
===========

The tiles stand in one row flush with the north and east core edges, at
a pitch rounded down to the vertical pins' track, so every channel is
11.988 um. The SRAMs stand upright (R0, 8.36 x 42 um) on the south edge,
each with its pin edge 2 um east of its tile's ``ser_data`` pins, so the
chain buffer's logic lies in the gap to its west. Rows end 6 um from
every macro's side, so the channels hold no row. An aspect ratio of 4:1
over a height of 142.29 um leaves a west region of 98.5 um, under which
the 144 DFE pins spread at 0.58 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 569.160 x 142.290 um, 4.00:1
   * - SRAM band
     - 46 um
   * - channels
     - 11.988 um
   * - standard cells placed
     - 4772 um2, 55.0% of the core with the macros

At the floorplan, ``flow/top/sram_access.tcl`` ran the router's pin
access and a check of the supply nets. Every SRAM pin has an access
point once the SRAMs are placed on the tracks of their M4 pins (a first
try placed them off track, and all 600 SRAM pins had none). Each SRAM
gets 165 vias of the grid's M5 straps on its VDD rails and 165 on its
VSS rails, and ``check_power_grid`` finds both nets connected. The
tiles' M6 pins run east to west like M8, so they join the M9 straps
through stacked vias.

Timing
======

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, worst (ps)
     - TNS (ps)
     - Hold at FF, worst (ps)
     - SLVT
   * - tile
     - +85.8
     - 0
     - -1.4 (2 ends)
     - 3.2%
   * - top
     - -297.9
     - -1366.7
     - +1.2
     - 1.2%

The tile meets setup with 8.4% of the period to spare. Its worst paths
are HB1 and HB3 products (``pair_q`` to ``product_q``, 18 to 20 cells),
and the modulator loop has 91 ps (``u_mod_q.s1_q[1]`` to itself, 22
cells). No path of the tile's RTL is too long.

All 11 failing ends of the top are on test and reset ports, not on the
top's logic:

.. code-block:: text

   u_tile[7]/scan_in[0] (dstx_tile)      909.70 1207.57 -297.87 (VIOLATED)
   u_tile[6]/scan_in[1] (dstx_tile)      903.38 1192.29 -288.91 (VIOLATED)
   scan_out[16] (output)                 637.25  728.73  -91.48 (VIOLATED)
   u_tile[5]/ring_rst_n (dstx_tile)      466.38  550.89  -84.51 (VIOLATED)

The scan ports stand on the west edge and reach tiles up to 520 um
away, against budgets of 460 ps in and 355 ps out at the core clock.
The ring reset enters each tile without a register, and the tile's view
asks for 540 ps of it, which leaves 477 ps of the 1017 ps bound to cross
the top.

Floorplan check
===============

``make check-floorplan-tile`` passes every check, and
``make check-floorplan-top`` fails on the chain length only:

.. code-block:: text

   PASS channels       tiles in one row, one SRAM under each: yes, channels 11.988 um (at most 12)
   PASS keepouts       0 cells in a channel or a macro's halo
   FAIL chains         3 own chains, 9294 flops on them, 0 scan flops off every chain, 0 flops without scan
                       chain 24: 4554 flops on core_clk, ends at scan_out[24]

The check was also run on a copy of the tile's DEF with the places of
``dfe_data[3]`` and ``dfe_data[4]`` swapped, and on a copy of its
settings with ``MAX_ROUTING_LAYER`` at M7. It failed both, with
``pin_order`` naming ``dfe_data[4]`` and ``layers`` giving M7 against
M6.

Open
====

- The top needs two more core scan chains, or fewer flops.
- Scan ports and the ring reset miss their budgets across the top.
- Not run: clock tree, routing, extraction, sign-off. The tile's hold
  misses of 1.4 ps are left to the repair after the tree.
