==================================
Clock tree and routing of the tile
==================================

The placed tile of `place_taps31.rst`_ (``HB1_TAPS`` 31, 20,177 cells)
was taken to GDS with ``make route-tile``: clock tree, timing repair
behind the tree, global routing with repair, detailed routing, fill,
extraction, the GDS merge, the routed reports and the views. The
settings stand in ``flow/tile/route.mk``.

Clock tree
==========

The tree is built of ``BUFx12f_ASAP7_75t_L`` alone, with clock wires
estimated at M5's values (``flow/tile/cts_wires.tcl``), since the
platform's default of 51 ohm/um would size the tree for resistance that
its M4 to M6 wires never have. The flow then reads the SDC again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival, and repairs setup and hold at both corners with a hold
margin of 10 ps (``flow/common/cts_repair.tcl``).

The flow reads ``constraints/dstx_tile_flow.sdc`` from the tree on. It
is the functional SDC with ``scan_en`` free, so hold repair sees the
shift paths too, because the functional mode holds ``scan_en`` at 0 and
would leave every QN to SI path to chance in the shift mode.

First try: scan_en timed at 1 GHz
---------------------------------

With ``scan_en`` merely freed, its paths to 3,613 SE pins and 24 clock
gates were timed against ``core_clk`` with the feed's 300 ps budget:

.. code-block:: text

   [INFO RSZ-0094] Found 122 endpoints with setup violations.
          0 | ... | -111.232 | -5197.2 | 122 | g_rail[1].u_hb1.g_grouped.group_q[1][29]$_SDFF_PP0_/SE
   [INFO RSZ-0051] Resized 1977 instances: 435 up, 0 up match, 117 down, 1425 VT

The repair met them by sizing and threshold swaps all over the tile, and
the tile came out of the tree with 25.7 ps of setup, the modulator loop
(``u_mod_q.s1_q[1]`` to ``u_mod_q.s3_q[2]``) at the worst end. Neither
sign-off mode times these paths, since both hold ``scan_en`` constant,
and the tester never drives ``scan_en`` at the core clock's rate. The
flow's SDC now has a false path from ``scan_en``, with that reason above
it, and the tree's repair finds no setup miss at all.

.. list-table::
   :header-rows: 1

   * - After the tree (flow estimate)
     - scan_en timed
     - false path from scan_en
   * - setup at SS, worst
     - +20.2 ps (25.7 after legalizing)
     - +53.6 ps (49.9 after legalizing)
   * - cells resized by setup repair
     - 1,977
     - 0
   * - hold buffers
     - 213
     - 210
   * - hold, worst, both corners
     - +10.0 ps
     - +10.1 ps
   * - cells and taps (2,853 um2 before the repair)
     - 2,879 um2
     - 2,870 um2

Routed tile
===========

Global routing on M2 to M6 left no overflow: the first routes overflowed
by 6 tracks on 5 gcell edges and one extra iteration cleared them. Its
repair added 259 hold buffers to bring the SI paths from 6.8 ps back to
the 10 ps margin. The router finished with no violation in its 6th
iteration (62,558 um of wire, 164,977 vias), antenna repair found
nothing to do (the kit has no antenna rules), and 18,653 fill and decap
cells fill the rows.

Timing was read by ``flow/tile/route_report.tcl`` from the flow's
extraction, one mode and one corner a session, and by sign-off from its
own extraction. Our reading of setup is 15 ps below sign-off's on the
same path (``g_rail[1].u_hb2.pair_q[0][13]`` to ``product_q[0][32]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clocks)
     - Routed, our report
     - Routed, sign-off
   * - setup at SS, func
     - +67.6 ps
     - +31.6 ps
     - +46.9 ps
   * - hold at FF, func
     - -1.5 ps (2 ends)
     - +8.3 ps
     - +8.5 ps
   * - hold at FF, shift
     - not timed
     - +8.3 ps
     - +8.5 ps
   * - modulator loop setup at SS
     - +93.6 ps
     - +44.0 ps
     - 
   * - cells and taps
     - 2,813 um2
     - 2,890 um2
     - 2,864 um2 without taps
   * - SLVT share
     - 2.3%
     - 1.9%
     - 

``check_setup -verbose`` is empty in both modes at every corner:
``core_rst_n`` has the feed's budget on ``core_clk`` and ``ring_rst_n``
the ring's on ``ring_clk``, as the synchronous inputs from the top's
registers that they are.

Both modes give the same worst hold, an SI path in the ring segment
(``u_ring.u_overload_i_sync.stage_q[1]`` to ``u_ring.shift_q[102]``),
and its 8.5 ps leave 2.5 ps beyond the 4 to 6 ps that flat timing at
the top may take from it.

Clocks
======

Insertion delay is the late arrival at the register clock pins (5%
derate included), skew the spread of those arrivals, and slew the worst
at any pin of the clock network, traced from each clock port through
buffers and gates. The figures are equal in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (least / mean / most)
     - core_clk skew
     - ring_clk insertion
     - ring_clk skew
     - clock slew, worst
   * - SS
     - 167.8 / 173.3 / 178.1 ps
     - 10.3 ps
     - 109.9 / 118.0 / 119.4 ps
     - 9.5 ps
     - 53.2 ps
   * - TT
     - 120.1 / 125.6 / 129.6 ps
     - 9.5 ps
     - 80.5 / 83.1 / 84.2 ps
     - 3.7 ps
     - 41.5 ps
   * - FF
     - 92.9 / 99.7 / 105.7 ps
     - 12.9 ps
     - 62.7 / 63.8 / 66.1 ps
     - 3.3 ps
     - 38.4 ps

The tree has 137 buffers on ``core_clk`` in 5 levels and 15 on
``ring_clk`` in 3. Skew stays far inside the 80 ps of the tile. The
worst slew at SS, 53.2 ps, is at the clock input of the ring segment's
shadow gate, under the kit's 60 ps. Sign-off reads a mean arrival of
157.5 ps at SS, 114.8 at TT and 91.6 at FF for ``core_clk``, 11.9 ps of
skew, 30.4 ps of clock-pin slew at TT, and every port register within
5.3 ps of its clock's mean.

The views are written without the SDC's driving cells, so their tree
delays start from a sharp edge at the clock pin. The top balances its
taps against these figures (``min_clock_tree_path`` to
``max_clock_tree_path`` at an input slew of 0):

.. list-table::
   :header-rows: 1

   * - View
     - core_clk
     - ring_clk
   * - ``dstx_tile_slow.lib``
     - 130.5 to 151.7 ps
     - 71.6 to 82.7 ps
   * - ``dstx_tile_typical.lib``
     - 96.1 to 112.6 ps
     - 54.3 to 61.7 ps
   * - ``dstx_tile_fast.lib``
     - 76.3 to 93.4 ps
     - 44.2 to 51.5 ps

Slice report
============

On ``6_final`` with the extracted wires, at SS with the functional SDC:

.. code-block:: text

   Slice report on 6_final: 216 registers, worst distance 0.000 um (limit 2.0 um), 0 missing
   Loop setup at the slow corner: worst slack 44.0 ps
   Placement PASS, loop setup PASS

Sign-off
========

The full run (``signoff run signoff/dstx_tile.toml --out
build/signoff_tile_full -j 8``) took 8.5 minutes and passed 25 checks:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 453 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
         fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 4 set aside)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 60 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL dstx_tile (not signed off): 25 passed; failed: mutants

The mutants miss belongs to the bench and is listed in
``signoff/pending``. The first full run also failed ``record``, since
``runs/signoff.csv`` had no row for the tile; the second run wrote it
with ``--record``. The third, with the pending list, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dstx_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Antennas, macros, levels, goals and faults had nothing to judge. Power
on the bench's workload is 3.55 mW at TT, and the static drop is 0.22%
on VDD and 0.26% on VSS against the tile's 0.5% share.

The deck checks 36 of the die's 60 windows of 10 um in a run. Three
more runs of the drc check alone (``--only drc --seed 2``, 3 and 4, 3
minutes each) passed too, and the four runs together covered 56 of the
windows.

The scan shift bench of ``tools/checks.mk`` ran on the routed netlist
(``6_final.v``, with the hold buffers) and shifted every chain:

.. code-block:: text

   CHAIN 0 length 1700 polarity true, expected true: 0 of 1764 bits wrong, 0 unknown
   CHAIN 1 length 1700 polarity true, expected true: 0 of 1764 bits wrong, 0 unknown
   CHAIN 2 length 213 polarity inverted, expected inverted: 0 of 277 bits wrong, 0 unknown
   SCAN SHIFT PASS

Run times
=========

On 8 threads, pinned, from the placed tile: the tree and its repair 6 s,
global routing with repair 4 s, detailed routing 2 s, fill 1 s, the
final report with extraction 2 s, the GDS merge 5 s, and 36 s for the
whole ``make route-tile`` with its reports and views.

Not run
=======

DRC on the 4 windows that no run drew, flat timing with the top, and an
ECO. The routed views have not yet been read by the top's flow.

.. _place_taps31.rst: place_taps31.rst
