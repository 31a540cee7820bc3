===========
Release 1.0
===========

Release 1.0 is the first layout of both levels that one clean rebuild
signs off in full. A fresh clone of commit ``2b7c73f``, with ``build/``
a link to an empty folder, ran

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--record

which synthesized and laid out both levels from scratch, ran the
sign-off command on the tile and then on the top with ``--record``, and
then the own checks on the routed levels. It took 54 minutes on 8
threads. The recorded figures were committed as ``runs/signoff.csv`` in
``c0e395a``, with the pending list emptied, and the release runs then ran
on the same build at that commit:

.. code-block:: text

   signoff run signoff/dstx_tile.toml --release -j 8
   signoff run signoff/dstx_top.toml --release -j 8

``c0e395a`` changes no input of the layouts, so its ``make signoff``
rebuilds the same databases.

Sign-off
========

The recorded runs of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS dstx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dstx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, 47 minutes for both (the tile 15, the top 32, of which
DRC took 28 on the top's 180 sampled windows and ran beside the
mutants):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dstx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dstx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The views' check, run again against the release runs' folders, passed
as well.

.. list-table:: Figures of the recorded runs (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - ``dstx_tile``
     - ``dstx_top``
   * - setup at SS, ``func``
     - +60.1 ps
     - +49.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +8.2 ps
     - +9.3 ps
   * - setup at SS, ``shift``
     - +775.8 ps
     - +470.5 ps
   * - synthesized cells
     - 19,761
     - 20,549
   * - die area
     - 5,087.1 um2 (goal at most 5,140)
     - 87,896.5 um2 (goal at most 88,800)
   * - utilization after routing
     - 60.6%
     - 56.4% of the free area
   * - clock skew (sign-off's, own registers)
     - 12.2 ps
     - 48.0 ps
   * - static IR drop, worst rail
     - 0.255% (limit 0.5%)
     - 1.245% (limit 1.5%)
   * - power at the workload, TT
     - 3.55 mW
     - 70.50 mW, tiles and SRAMs included
   * - DRC markers judged
     - 0 on 36 of 60 windows
     - 0 on 180 of 900 windows
   * - mutants caught, all / control
     - 100% / 80% (75% by the design's bench alone)
     - 100% / 95%
   * - line and branch coverage
     - 98.1% / 95.7%
     - 99.0% / 97.3%

The tile's sign-off times it alone; the top's times each tile by its
Liberty view. Paths through the SRAMs rest on its typical-only view and
are estimates, as is the top's power, whose SRAM share is the
specification's 1.5 mW each.

Own checks
==========

Every own check passed on the layouts of this build:

.. code-block:: text

   PASS: 0 of the checks failed on build/tile/results/asap7/dstx_tile/base/3_place.def
   PASS: 0 of the checks failed on build/top/results/asap7/dstx_top/base/3_place.def
   RESET X PASS
   LATENCY PASS L = 24 on all 8 lanes, limit 32
   SCAN SHIFT 3 chains, 3464 edges at 10.0 ns, seed 1, 0 failing
   SCAN SHIFT 29 chains, 4620 edges at 10.0 ns, seed 1, 0 failing
   PASS core_clk: 9117 top registers 469.7 to 520.0 ps, 8 x 3400 tile registers 156.1 to 166.5 ps after the pin; skew 52.2 ps across the hierarchy (limit 100), 10.4 ps inside the tile (limit 80)
   PASS ring_clk: 185 top registers 497.1 to 510.6 ps, 8 x 213 tile registers 90.2 to 99.0 ps after the pin; skew 42.7 ps across the hierarchy (limit 100), 8.8 ps inside the tile (limit 80)
   PASS most used in the band: M2 at 27.1%; 0 layer(s) of the band over 90%
   VT PASS SLVT share 2.3%, limit 35%   (tile)
   VT PASS SLVT share 1.8%, limit 35%   (top)
   Slice report on 6_final: 216 registers, worst distance 0.000 um (limit 2.0 um), 0 missing
   PASS func slow: setup +48.9 ps, hold +33.9 ps, 0 nets without parasitics
   PASS func typical: setup +204.9 ps, hold +19.1 ps, 0 nets without parasitics
   PASS func fast: setup +255.1 ps, hold +9.4 ps, 0 nets without parasitics
   PASS shift slow: setup +470.4 ps, hold +33.9 ps, 0 nets without parasitics
   PASS shift typical: setup +604.4 ps, hold +19.1 ps, 0 nets without parasitics
   PASS shift fast: setup +678.7 ps, hold +9.4 ps, 0 nets without parasitics

The core taps of the top's tree match within 16.4 ps at SS (budget
20 ps). Flat timing splits the worst ends by level:

.. list-table:: Flat timing, worst slack in ps (``build/flat/{func,shift}_{slow,typical,fast}.rpt``)
   :header-rows: 1

   * - Mode
     - Check
     - Paths
     - SS
     - TT
     - FF
   * - ``func``
     - setup
     - inside the top
     - 48.9
     - 204.9
     - 255.1
   * - ``func``
     - setup
     - inside a tile
     - 60.1
     - 349.9
     - 495.5
   * - ``func``
     - setup
     - between the levels
     - 369.8
     - 563.7
     - 666.9
   * - ``func``
     - hold
     - inside the top
     - 38.5
     - 21.0
     - 9.4
   * - ``func``
     - hold
     - inside a tile
     - 33.9
     - 19.1
     - 9.7
   * - ``func``
     - hold
     - between the levels
     - 95.5
     - 62.5
     - 39.9
   * - ``shift``
     - setup
     - inside the top
     - 470.4
     - 604.4
     - 678.7
   * - ``shift``
     - setup
     - inside a tile
     - 775.8
     - 859.3
     - 905.9
   * - ``shift``
     - setup
     - between the levels
     - 1820.3
     - 2189.8
     - 2388.0
   * - ``shift``
     - hold
     - inside the top
     - 38.5
     - 21.0
     - 9.4
   * - ``shift``
     - hold
     - inside a tile
     - 33.9
     - 19.1
     - 9.7
   * - ``shift``
     - hold
     - between the levels
     - 95.5
     - 62.5
     - 34.6
   * - ``shift``
     - ``scan_en`` setup
     - to ``scan_out[23]``
     - 2207.9
     - 2740.9
     - 3026.7
   * - ``shift``
     - ``scan_en`` hold
     - to the SE pins of the top's registers
     - 146.1
     - 91.9
     - 59.1

Hold inside a tile timed flat is +9.7 ps at FF, against +8.2 ps for the
tile alone, so the tile's margin held. ``scan_en`` is timed in
``shift``:

.. list-table:: Worst ``scan_en`` paths in ``shift``, in ps
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
   * - tile, routed report
     - +4700.7
     - +18.9
   * - top, routed report
     - +2178.8
     - +55.4
   * - flat timing
     - +2207.9
     - +59.1

The track usage of the routed top leaves every band layer at least 72.9%
free on average and at least 59.0% free in its most used 30 um window
(M2); over the SRAMs M5 is 59.7%, M6 77.4% and M7 99.3% free, and M1 to
M4 are the SRAMs' own.

The hand-off views were built by ``make views`` and checked by ``make
views-check``, which passed. Every net of both netlists is annotated.
At each of the tile's port buses the top timed with the tile's Liberty
gives the same worst slack as flat timing, within 3.8 ps for setup and
1.3 ps for hold on the paths between registers (the tolerance is a fifth
of the clock uncertainty, 5 ps for ``core_clk`` setup and 2 ps for
hold). The ring controls that come straight from a top port differ by
up to 31 ps and are listed but not compared, because their budgets
count from the mean clock arrival, which flat timing takes over the
tiles' registers too. The tile's 55 LEF pins equal its GDS labels, both
pin tables follow the committed order, and both sign-off runs judged the
views' own GDS, DEF, SDC, LEF and Liberty.

Layout figures
==============

These figures were read off this build's routed levels and sign-off
runs, with paths under its ``build/`` folder. Release 1.0's own run at
``8341f65`` rebuilt the same layouts with every figure equal.

Placement regions
-----------------

Rows stop 6 um from the sides of every macro and 2 um from its top and
bottom, so the channels between the tiles hold no cells. The placer
keeps the west region's cells in a box that ends at x = 68.8 um, 20 um
short of the channel west of tile 0 (x = 88.8 um), so that the spine's
first stages and chain buffer 0 can spread into the rest. The band runs
under all eight tiles, from the core's south edge to the tiles' south
edge at y = 47.25 um. Chain buffer k's cells stay in a box west of SRAM
k, which starts at SRAM k-1 or, for chain 0, at the first channel, and
reaches up to y = 33.25 um. The band's upper 12 um is left to the spine
and the distribution of the ring settings.

Tile pins
---------

The tile's pins are all on its south edge on M5 and meet the band. The
chip never connects to them, but they show where the band is busy.

.. list-table:: Tile pins (``build/tile/results/asap7/dstx_tile/base/6_final.def``), x from the tile's origin
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x (um)
   * - west end
     - ``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_shift``,
       ``ring_update``, ``ring_capture``, ``scan_in[2]``,
       ``scan_out[2]``, ``scan_en``, ``scan_in[0]``, ``scan_out[0]``
     - 1.836 to 8.316
   * - feed
     - ``dfe_data[0]`` to ``dfe_data[31]``, ``dfe_valid``, ``core_rst_n``
     - 10.380 to 24.252
   * - clock
     - ``core_clk``
     - 25.452
   * - output
     - ``ser_data[0]`` to ``ser_data[3]``
     - 26.940 to 29.964
   * - east end
     - ``scan_in[1]``, ``scan_out[1]``, ``ring_sdo``
     - 46.428 to 48.780

Clock arrival and insertion
---------------------------

Arrivals are late arrivals of the rising edge with the clock port driven
by a ``BUFx4_ASAP7_75t_R``, as in the SDC, counted from the edge at that
cell's input. The shift reports give the same arrivals as the functional
ones, since the tree does not change with the mode.

.. list-table:: Arrival at each tile's clock pin (tap) in ps (``build/top/reports/asap7/dstx_top/base/route_func_{slow,typical,fast}.rpt``)
   :header-rows: 1

   * - Clock, corner
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Mismatch
   * - ``core_clk``, SS
     - 373.9
     - 366.3
     - 367.0
     - 366.4
     - 361.1
     - 358.7
     - 360.0
     - 357.4
     - 16.4
   * - ``core_clk``, TT
     - 285.0
     - 278.9
     - 280.4
     - 279.3
     - 275.4
     - 273.0
     - 274.5
     - 272.0
     - 13.0
   * - ``core_clk``, FF
     - 235.0
     - 229.6
     - 231.6
     - 230.4
     - 227.2
     - 224.9
     - 226.3
     - 224.0
     - 11.1
   * - ``ring_clk``, SS
     - 460.8
     - 454.5
     - 451.0
     - 456.1
     - 439.9
     - 444.0
     - 437.5
     - 440.6
     - 23.3
   * - ``ring_clk``, TT
     - 345.0
     - 341.5
     - 338.2
     - 342.9
     - 328.6
     - 332.6
     - 326.9
     - 329.9
     - 18.2
   * - ``ring_clk``, FF
     - 279.4
     - 277.4
     - 274.2
     - 278.7
     - 265.9
     - 269.7
     - 264.5
     - 267.4
     - 14.9

In the next table the top's registers are every register group of the
band and the west region. A tile's registers are its tap plus the tile's
insertion delay from its Liberty view at that corner. The last column
times the routed tile alone with a ``BUFx4_ASAP7_75t_R`` at its clock
pin.

.. list-table:: Insertion delay to the registers in ps (``route_func_*.rpt`` of the top, and of the tile in ``build/tile/reports/asap7/dstx_tile/base/``)
   :header-rows: 1

   * - Clock, corner
     - Top's registers
     - Tiles' registers through the Liberty view
     - Inside the tile alone (least, mean, most)
   * - ``core_clk``, SS
     - 488.2 to 534.5
     - 498.4 to 514.8
     - 167.5, 173.2, 177.9
   * - ``core_clk``, TT
     - 364.8 to 403.5
     - 376.2 to 389.2
     - 119.8, 125.6, 129.6
   * - ``core_clk``, FF
     - 295.7 to 329.6
     - 308.8 to 319.9
     - 92.7, 99.6, 105.8
   * - ``ring_clk``, SS
     - 517.1 to 530.7
     - 515.1 to 538.3
     - 110.7, 118.0, 119.4
   * - ``ring_clk``, TT
     - 385.9 to 393.2
     - 384.8 to 403.0
     - 81.2, 83.1, 84.2
   * - ``ring_clk``, FF
     - 310.2 to 314.8
     - 312.7 to 327.5
     - 62.8, 63.8, 66.7

In the same build the top's sign-off put every port register of
``core_clk`` within 21.8 ps of the mean arrival at SS (limit 50.9 ps,
5% of the period), with a clock skew of 48.0 ps and a worst clock slew
of 49.9 ps at TT (limit 60 ps).

Port slack
----------

.. list-table:: Slack at the ports in ps: top sign-off (``build/signoff/dstx_top/report.json``) and the routed tile alone (``build/tile/reports/asap7/dstx_tile/base/route_shift_*.rpt``)
   :header-rows: 1

   * - Check
     - Mode, corner
     - Slack
     - Path
   * - output setup
     - ``func``, SS
     - 109.7
     - ``gen_chain[7].u_buffer.sram_write_data[9]`` to ``scan_out[27]``
   * - output hold
     - ``func``, FF
     - 69.5
     - ``ser_data[9]``
   * - output setup
     - ``shift``, SS
     - 2219.3
     - ``scan_en`` to ``scan_out[23]``
   * - ``scan_en`` setup, tile alone
     - ``shift``, SS, TT, FF
     - 4700.7, 4950.0, 5087.5
     - to the SE pins of HB1 registers
   * - ``scan_en`` hold, tile alone
     - ``shift``, SS, TT, FF
     - 51.9, 34.6, 18.9
     - to the SE pins of HB1 and correction registers

The tile alone is timed against its own ``scan_en`` budget of 4.5 ns,
and the top's ``scan_en`` paths are in the tables under Own checks
above. Input slack is not reported by port. Every hold path of the top, those from
the DFE pins included, keeps at least 9.3 ps at FF in sign-off. The DFE
must still not change a word at the pins before the block's mean clock
arrival.

Power and drop
--------------

.. list-table:: Static IR drop at the workload's power, sign-off of each level (``build/signoff/dstx_*/report.json``)
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst place
   * - ``dstx_top``
     - VDD
     - 1.138% (7.97 mV)
     - 1.5%
     - SRAM 5 at (451.3, 22.3) um
   * - ``dstx_top``
     - VSS
     - 1.245% (8.71 mV)
     - 1.5%
     - SRAM 7 at (577.1, 21.9) um
   * - ``dstx_tile``
     - VDD
     - 0.215% (1.5 mV)
     - 0.5%
     - ``clkbuf_leaf_28_core_clk`` at (30.9, 86.7) um
   * - ``dstx_tile``
     - VSS
     - 0.255% (1.79 mV)
     - 0.5%
     - ``clkbuf_leaf_25_core_clk`` at (31.2, 72.9) um

Added up, the worst rail (VSS) drops 1.50% against its 2%. The top's
analysis feeds the grid at the bump points and counts each tile with
its own power. The tile's analysis feeds its M6 pin shapes as ideal
supplies. Both are static, and the dynamic drop is not measured.

.. list-table:: Power at the workload (``+test=workload``, ``func``, TT, 56,733 ns), sign-off of each level (``build/signoff/dstx_*/report.json``)
   :header-rows: 1

   * - Item
     - Power
   * - ``dstx_top`` in all
     - 70.50 mW
   * - the top's clock network
     - 2.54 mW
   * - the top's sequential cells
     - 3.56 mW
   * - the top's combinational cells
     - 1.81 mW
   * - macros (eight tiles and eight SRAMs)
     - 62.59 mW
   * - one ``dstx_tile``
     - 3.546 mW
   * - the tile's clock network, sequential and combinational cells
     - 1.05, 2.10 and 0.40 mW

The activity comes from a simulation without cell delays, so glitch
power is left out. The SRAMs' power is only what their Liberty view and
the specification's 1.5 mW give, so the top's power and drop are
estimates. Power in ``shift`` is not measured.

Track usage
-----------

The track usage script counts a track as used over the length that a
signal wire, a supply strap or a macro obstruction takes on it. The band
is the full width from the die's south edge to the tiles' south edge.

.. list-table:: Free tracks in % (``build/top/track_usage.rpt``, ``make track-usage-top``)
   :header-rows: 1

   * - Layer
     - Direction
     - Band
     - Over the SRAMs
     - Most used 30 um window of the band
   * - M2
     - horizontal
     - 72.9
     - 0.0
     - 59.0 at x = 300 um
   * - M3
     - vertical
     - 74.5
     - 0.0
     - 59.4 at x = 300 um
   * - M4
     - horizontal
     - 76.5
     - 0.0
     - 59.9 at x = 120 um
   * - M5
     - vertical
     - 74.3
     - 59.7
     - 69.1 at x = 300 um
   * - M6
     - horizontal
     - 80.8
     - 77.4
     - 64.3 at x = 90 um
   * - M7
     - vertical
     - 85.6
     - 99.3
     - 74.9 at x = 210 um

Over the SRAMs M2 to M4 are taken by the macro's obstruction, so M6 is
the only east-west layer there. The most used layer of the band is M2,
at 27.1% against the check's limit of 90%. Even in its most used 30 um
window every band layer keeps at least 59% of its tracks free.

Timing by corner
----------------

.. list-table:: Worst slack in ps: sign-off (``build/signoff/dstx_*/report.json``) and routed reports (``build/*/reports/asap7/*/base/route_*.rpt``)
   :header-rows: 1

   * - Level, report
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - top, sign-off
     - ``func``
     - 49.0
     - 214.8
     - 264.3
     - 38.5
     - 20.9
     - 9.3
   * - top, sign-off
     - ``shift``
     - 470.5
     - 604.6
     - 678.7
     - 38.5
     - 20.9
     - 9.3
   * - tile, sign-off
     - ``func``
     - 60.1
     - 194.8
     - 224.1
     - 30.2
     - 17.6
     - 8.2
   * - tile, sign-off
     - ``shift``
     - 775.8
     - 859.3
     - 905.9
     - 30.2
     - 17.6
     - 8.2
   * - top, routed
     - ``func``
     - 27.3
     - 205.6
     - 258.2
     - 39.3
     - 21.6
     - 10.2
   * - top, routed
     - ``shift``
     - 451.0
     - 589.3
     - 665.4
     - 39.3
     - 21.6
     - 10.2
   * - tile, routed
     - ``func``
     - 45.9
     - 177.8
     - 211.1
     - 29.7
     - 17.2
     - 8.5
   * - tile, routed
     - ``shift``
     - 769.7
     - 855.5
     - 903.2
     - 29.7
     - 17.2
     - 8.5

The routed reports read the flow's extraction (``6_final.spef``), and
sign-off extracts its own. The two differ by up to 21.7 ps of setup at
SS, and sign-off's figures are the ones held to the limits.

Flat timing, whose table stands under Own checks above, times the top
with all eight tiles as netlists, each level with the parasitics of its
own sign-off run, under the top's SDC of each mode. It sorts every path
by where it starts and ends. No loaded net lacked parasitics in any of
the six sessions. Both worst ``scan_en`` paths end in the top.

Views check
-----------

.. list-table:: Views check (``build/views/check.rpt``)
   :header-rows: 1

   * - Item
     - Result
   * - nets without parasitics, in the six flat timing sessions and in
       each level's netlist with its SPEF at SS, TT and FF
     - PASS, 0 everywhere
   * - the top with the tile's Liberty against flat timing at the tile's
       ports, setup at SS and TT
     - PASS, ``core_clk`` within 3.8 ps (tolerance 5 ps), ``ring_clk``
       within 12.1 ps (tolerance 120 ps)
   * - the same for hold at TT and FF
     - PASS, within 1.3 ps (tolerance 2 ps)
   * - tile LEF pins against GDS labels
     - PASS, 55 and 55
   * - routed pins against the committed order
     - PASS, 53 tile and 245 top pins
   * - the sign-off runs judged these views
     - PASS, 4 of 4 tile inputs and 9 of 9 top inputs are the views' own

Paths that start or end at a top port (``ring_shift``, ``ring_update``,
``ring_capture``, and ``ring_sdo`` in setup) are listed but not
compared, because their budgets count from a mean clock arrival that
moves when the tiles are timed flat. On these the Liberty gives up to
13.2 ps less hold than flat timing (``ring_update`` at TT).

Reports of the checks
---------------------

.. list-table:: Checks that ran in this build
   :header-rows: 1

   * - Check
     - Report
     - Result
   * - sign-off command, top
     - ``build/signoff/dstx_top/report.json``
     - SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, faults
       and record not applicable
   * - sign-off command, tile
     - ``build/signoff/dstx_tile/report.json``
     - SIGNOFF PASS, 27 checks passed, frozen, macros, antenna, rebuilt,
       levels, faults and record not applicable
   * - routed timing, both levels, both modes, SS, TT and FF
     - ``route_*.rpt``
     - setup, hold and ``scan_en`` met, no pin over a slew, capacitance
       or fanout limit, tile clock slew at most 53.2 ps (limit 60 ps)
   * - slice report
     - ``build/tile/reports/asap7/dstx_tile/base/slice_6_final.rpt``
     - PASS, 216 registers at most 0.000 um from their sites
       (limit 2.0 um), loop setup +63.9 ps at SS
   * - floorplan checks, both levels
     - ``build/{tile,top}/check_floorplan.log``
     - PASS, no check failed
   * - skew across the hierarchy
     - ``build/top/skew/skew.rpt``
     - PASS, 52.2 ps on ``core_clk``
   * - track usage of the band
     - ``build/top/track_usage.rpt``
     - PASS, no band layer over 90%
   * - scan shift through every chain of both routed levels
     - ``build/scan_shift_routed``
     - PASS, 29 top and 3 tile chains, 0 bits wrong
   * - four-state reset check
     - ``build/reset_x/reset_x.log``
     - PASS, no control output unknown in 594 core cycles after reset
   * - latency
     - ``build/latency/verdict.txt``
     - PASS, L = 24 on all 8 lanes (limit 32)
   * - SLVT share of the routed levels
     - ``build/vt_share_routed``
     - PASS, 2.3% of the tile's cells and 1.8% of the top's (limit 35%)
   * - flat timing of the top with all eight tiles
     - ``build/flat``
     - PASS, both modes at every corner
   * - hand-off views check
     - ``build/views/check.rpt``
     - PASS

One make signoff with the release bars
======================================

Once the fix below was in, a fresh clone of commit ``8341f65``, with
``build/`` an empty folder, ran

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release

in 48 minutes on 8 threads. It rebuilt the same layouts (every figure
equal to those above), passed the release bars at both levels, and every
own check, flat timing and the views' check passed in the same
invocation:

.. code-block:: text

   SIGNOFF PASS dstx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: 0 of the checks failed on build/tile/results/asap7/dstx_tile/base/3_place.def
   PASS: 0 of the checks failed on build/top/results/asap7/dstx_top/base/3_place.def
   RESET X PASS
   LATENCY PASS L = 24 on all 8 lanes, limit 32
   SCAN SHIFT PASS   (tile, 3 chains; top, 29 chains)
   PASS core_clk: ... skew 52.2 ps across the hierarchy (limit 100), 10.4 ps inside the tile (limit 80)
   PASS most used in the band: M2 at 27.1%; 0 layer(s) of the band over 90%
   VT PASS SLVT share 2.3%, limit 35%   (tile)
   VT PASS SLVT share 1.8%, limit 35%   (top)
   PASS func slow: setup +48.9 ps, hold +33.9 ps, 0 nets without parasitics
   PASS func fast: setup +255.1 ps, hold +9.4 ps, 0 nets without parasitics
   PASS shift fast: setup +678.7 ps, hold +9.4 ps, 0 nets without parasitics
   PASS   (views check)

Make signoff itself
===================

In this rebuild flat timing stopped on a missing file, because make had
looked up the sign-off runs' parasitics when it read its rules, before
the runs wrote them. The views' check then failed for want of the flat
reports. ``make -k flat-timing views views-check`` in the same build
then passed, as above. Since ``c0e395a`` flat timing and the views run
in a make of their own once both sign-off runs are done.

Not checked
===========

DRC covers the sampled windows only. The SRAMs are black boxes in DRC
and LVS, and their timing is the typical view, derated by 10%. The
clock gate rate run is an extra bench and does not count at a release,
so at the release the tile's control mutants stand at 75% (limit 70%).

.. list-table:: What the checks leave out
   :header-rows: 1

   * - Area
     - Left out
   * - DRC
     - The deck ran on sampled windows of 10 um, 36 of the tile's 60 and
       180 of the top's 900. Markers in rules that stock blocks break
       too are not judged (11,763 in 11 rules in the tile, 126,719 in
       15 rules at the top). The kit has no antenna rules.
   * - SRAM
     - The SRAM is a black box with no layout in DRC and LVS, taken as
       its LEF pins. Its timing view is typical only. The slow corner
       reads it as it is, the fast corner reads a renamed copy, and both
       modes derate its cell delays by 10% (0.90 early, 1.10 late).
       Paths through it are estimates.
   * - LVS
     - The kit has no LVS deck, so the GDS's metal and vias were traced
       to the cells' pins and no device was extracted. At the top each
       tile is traced to its pins only.
   * - timing
     - The top's sign-off times each tile by its Liberty view. Flat
       timing covers the tiles in place, and the views check holds the
       Liberty to it at the tile's ports. One set of RC rules serves the
       slow and the fast corner. Neither Liberty nor the SDC limits
       fanout. The reset ports are bounded by ``set_max_delay`` alone.
   * - equivalence
     - Compared with ``scan_en`` at 0 only, and the scan outputs are not
       compared. In the tile's RTL check 737 of 10,844 compare points
       rest on 20,000 random cycles instead of a proof.
   * - crossings
     - Structure only, with Gray coding, pulse widths and data stability
       left to the testbench. Both modes are searched, but with
       ``scan_en`` and ``scan_in`` at 0, so paths along the chains are
       not. Crossings inside the tile are not seen from the top.
   * - power and drop
     - Activity without cell delays, SRAM power from its Liberty view
       and the specification's 1.5 mW, static drop with ideal supplies.
   * - routing
     - Nets of a non-default rule were held to the LEF's spacing, not
       to that rule's.
   * - scan
     - The scan bench checks shift only. Capture and the chains' timing
       are not simulated.
   * - views
     - The views' own netlists were neither simulated nor compared for
       equivalence, and the LVS netlists have not been through LVS. The
       views check reads the shift SDCs back without timing them, and
       compares the LEF with the GDS labels by name only.

The testbench has known weaknesses (run record Clock gate rates in the
bench). Four control mutants of the tile survive. Mutants 101, 103 and
111 leave a half-band delay tap uncleared, and 104 removes the core
reset of the frame strobe chain. A reset or disable of the specified
minimum length clears these anyway, so only a shorter one than the
specification allows would tell them apart. At the top, control mutant
104 survives. It keeps chain 7's SRAM read enabled while the chain is
disabled or starved, which changes only a read that no output uses. The
clock gate rate run catches top mutants 10, 25 and 99, which leave a
gate open, but it is an extra bench, and at a release only the design's
own bench counts. By that bench alone the top's sign-off catches 93.3%
of all mutants (bar 85%) and 90% of the control mutants (bar 70%), and
the tile's 100% and 75%.

Status of releases 1.0 and 1.1 before the speed grade
=====================================================

This is the status of both releases as the README gave it before the
speed grade began. The README now keeps both releases' figures in one
table of targets, and the open items of release 1.1 stand in full in
``runs/eco1.rst``, section "Open items of release 1.1".

Release 1.1 and its sign-off
----------------------------

Release 1.1 adds ECO 1, a sticky clip flag per rail in each tile's
status (bits 104 and 105 of a 106-bit tile segment, so a 930-bit ring),
made as a scripted ECO on release 1.0's routed tile. Its RTL and bench
changes are patches in ``eco/``, applied by make to a copy under
``build/eco1``. The ECO added 43 cells to the tile (16 flops and 27
gates), removed, resized and moved none, and left the pins, the outline
and the LEF as they were. The top's database is release 1.0's, signed off
again with the ECO tile's views. The run record is ``runs/eco1.rst``, the
register map is in ``doc/interface.rst``, and ``doc/integration.rst``
says which views belong to which release.

Release 1.1 is signed off at commit ``563d5b8``. One ``make -k signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of that commit, with an empty
``build/``, rebuilt release 1.0's tile and top from scratch, made the ECO
on the routed tile, and gave SIGNOFF PASS with the release bars on all
four configurations: ``dstx_tile`` (27 checks passed), ``dstx_top`` (29),
``dstx_tile-eco1`` (28) and ``dstx_top-eco1`` (30). Every own check passed
on both releases' layouts, flat timing with eight ECO tiles and the
hand-off views' check of both releases included, in 2 hours 5 minutes on
8 threads (``runs/eco1.rst``, last section). Release 1.1 was first signed
off the same way at commit ``a9fe873``, in 1 hour 56 minutes. Commit
``563d5b8`` adds checks and mutants to the ECO's bench and changes no
RTL, script or layout, and its run gave the same figures as that of
``a9fe873`` apart from the bench's own. The README's figures for release
1.1 come from those runs. Release 1.0 still rebuilds: in both runs its
two levels gave release 1.0's figures again, and their record check
against ``runs/signoff.csv`` passed.

Release 1.0 beside it
---------------------

Release 1.0 is signed off at commit ``8341f65``, and its RTL,
constraints, flow scripts, synthesis script and design files are locked,
so ``make signoff`` still rebuilds it unchanged beside release 1.1. One
``make -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of that
commit, with an empty ``build/``, built both levels from scratch, gave
SIGNOFF PASS with the release bars at both levels, and passed every own
check, flat timing and the hand-off views' check, in 48 minutes on 8
threads (section "One make signoff with the release bars" above). The
RTL is frozen at commit ``fc236c6``. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
and run record.

The test command and its time
-----------------------------

The test command is ``make ci``, which ``.ci/run`` calls after checking
the tools and installing the Python packages. In this order it runs the
lock check of the sign-off limits; the model's own tests and the check
that the generated coefficient package and vectors are current; the bench
and its coverage on the RTL at both levels under the sign-off command,
ECO 1's bench on the patched RTL at the tile, and the bench again in the
four-state simulator; the four-state reset check and the latency check;
placement of the tile with its floorplan check, the equivalence of the
placed tile with its RTL and the tile's early sign-off; placement of the
top with its floorplan check and early sign-off; the scan shift
simulation through every chain of both placed levels and the SLVT share;
and last the mutants of both levels side by side.

Before ECO 1 it took 16 minutes on this machine, in a clean clone of
commit ``8341f65`` with an empty ``HOME``. With ECO 1's bench (2.8
minutes of it) ``.ci/run`` took 18 minutes (1,091 s) in a clean clone of
commit ``46845f0`` with an empty ``HOME`` on an otherwise idle machine,
and 21 minutes on commit ``a9fe873`` at a lower priority while the
release's ``make -k signoff`` shared the machine. With the ECO bench's
added checks it took 18 minutes (1,084 s) in a clean clone of commit
``86cdb81`` with an empty ``HOME`` on an otherwise idle machine.

The own checks and their targets
--------------------------------

The project's own checks, each seen to fail once on a bad input, are
recorded in ``runs/``:

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make reset-x``
     - no control output or buffer and modulator state is unknown after
       both resets at their minimum lengths, from an unknown start
   * - ``make latency``
     - L is identical on all chains and at most 32 cycles
   * - ``make scan-shift``, ``make scan-shift-routed``
     - a pattern shifts through every chain of both levels
   * - ``make vt-share``
     - SLVT is at most 35% of the cells at each level
   * - ``make check-floorplan-tile``, ``make check-floorplan-top``
     - utilization, outline, keep-outs, pin sides and order, macro
       orientation, chains and routing layers
   * - ``make skew-top``
     - skew within a tile and across the hierarchy
   * - ``make track-usage-top``
     - share of each layer's tracks used in the SRAM band and over the
       SRAMs, failing over 90% in the band
   * - ``make flat-timing``
     - setup and hold of the top with all eight tiles flat, both modes,
       every corner
   * - ``make eco-checks``
     - the checks above that release 1.1 changes, on the patched RTL and
       the ECO tile: four-state reset, latency, routed timing and clock
       slew, slice report, skew, SLVT share and scan shift, and the
       mutants of the ECO's new logic
   * - ``make views-check``
     - the hand-off views agree: every net annotated, the tile's Liberty
       against flat timing at the tile's ports, the tile's LEF pins against
       its GDS labels, the pin order, and the sign-off runs against the
       views' layouts
