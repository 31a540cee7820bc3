==========================================
Speed grade 1105.92 MHz: both levels afresh
==========================================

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
