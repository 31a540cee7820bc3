================================
Scorodite-DSTX integration notes
================================

``dstx_top`` goes into the chip as one hard block on ASAP7. Eight
instances of the hardened chain ``dstx_tile`` stand in a row along its
north edge and eight ``fakeram7_256x32`` buffer SRAMs along its south
edge. Between them lies a band of standard cells with the DFE input
registers, the feeder spine, the chain buffers, the top's ring segment
and the output registers. The chip reaches the block through 245 signal
pins on its south and west edges and through VDD and VSS on M9. The
ports and ring registers themselves are specified in the interface
specification.

Every measured figure below comes from the release build (run record
Release 1.0), a clean clone of commit 2b7c73f in which one ``make -k
signoff`` laid out both levels from scratch, ran the sign-off command on
each and ran the project's own checks. Each table names the report that
its figures were taken from, with paths under that build's ``build/``
folder.

Outline and placement
=====================

Both levels keep a margin of four rows (1.08 um) between die and core on
every side. The top is 4:1 with its long side south, and the tile is
about 2:1 and tall.

.. list-table:: Outlines, release build (``6_final.def`` of each level)
   :header-rows: 1

   * - Block
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Aspect
   * - ``dstx_top``
     - 592.974 x 148.230
     - 590.814 x 146.070
     - (1.080, 1.080)
     - 4.00:1
   * - ``dstx_tile``
     - 50.922 x 99.900
     - 48.762 x 97.740
     - (1.080, 1.080)
     - 1.96:1, tall
   * - ``fakeram7_256x32``
     - 8.360 x 42.000
     -
     -
     - kit LEF, upright

The tiles stand in one row, flush with the core's north and east edges,
at a pitch of 62.880 um. That leaves plain channels of 11.958 um between
them. Rows stop 6 um from the sides of every macro and 2 um from its top
and bottom, so the channels hold no cells. Each SRAM stands upright (R0)
on the core's south edge under its tile, with its pin edge to the west,
because ASAP7's fins do not allow the macro to be turned. Chain buffer
k's logic sits in the gap west of SRAM k, and lane k's four output pins
lie in that gap too, under tile k's own lane pins.

.. list-table:: Macro placement, release build (``build/top/results/asap7/dstx_top/base/6_final.def``), every macro R0
   :header-rows: 1

   * - k
     - ``u_tile[k]`` origin (um)
     - SRAM k origin (um)
     - ``ser_data[4k+3:4k]`` pins, x (um)
   * - 0
     - (100.800, 47.250)
     - (132.768, 1.104)
     - 128.124 to 130.572
   * - 1
     - (163.680, 47.250)
     - (195.648, 1.104)
     - 191.004 to 193.452
   * - 2
     - (226.560, 47.250)
     - (258.528, 1.104)
     - 253.884 to 256.332
   * - 3
     - (289.440, 47.250)
     - (321.408, 1.104)
     - 316.764 to 319.212
   * - 4
     - (352.320, 47.250)
     - (384.288, 1.104)
     - 379.644 to 382.092
   * - 5
     - (415.200, 47.250)
     - (447.168, 1.104)
     - 442.524 to 444.972
   * - 6
     - (478.080, 47.250)
     - (510.048, 1.104)
     - 505.404 to 507.852
   * - 7
     - (540.960, 47.250)
     - (572.928, 1.104)
     - 568.284 to 570.732

The west region takes the full core height from the core's west edge to
the channel west of tile 0, which begins at x = 88.8 um. It holds the
clock entry, the reset synchronizers, the top's ring segment and the DFE
input registers, with the DFE pins below it. The placer keeps these
cells in a box that ends at x = 68.8 um, 20 um short of that channel, so
that the spine's first stages and chain buffer 0 can spread into the
rest. The band runs under all eight tiles, from the core's south edge to
the tiles' south edge at y = 47.25 um. Chain buffer k's cells stay in a
box west of SRAM k, which starts at SRAM k-1 or, for chain 0, at the
first channel, and reaches up to y = 33.25 um. The band's upper
12 um is left to the spine and the distribution of the ring settings.

Pins
----

The DFE bus and the 32 lanes are on the south edge on M5, in the order
of the two neighbours in the row below. Clocks, resets, test controls,
ring and scan are on the west edge on M4. Positions are pin centres.

.. list-table:: Top pins, release build (``build/top/results/asap7/dstx_top/base/6_final.def``)
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
     - Count
     - Layer
     - Span (um)
   * - south
     - for slot 0 to 3, the slot's ``dfe_data`` LSB first, its
       ``dfe_tag`` LSB first, then its ``dfe_valid``
     - 144
     - M5
     - x = 3.372 to 86.508
   * - south
     - ``ser_data[4k]`` to ``ser_data[4k+3]`` for lane k = 0 to 7
     - 32
     - M5
     - under tile k, see the placement table
   * - west
     - ``core_rst_n``, ``core_clk``, ``test_mode``, ``scan_en``
     - 4
     - M4
     - y = 12.348 to 19.836
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_shift``,
       ``ring_update``, ``ring_capture``, ``ring_sdo``
     - 7
     - M4
     - y = 31.788 to 40.380
   * - west
     - ``scan_in[i]`` then ``scan_out[i]`` for i = 0 to 28
     - 58
     - M4
     - y = 51.852 to 141.372

The order is fixed by the committed pin order files of both levels
(``flow/pins/dstx_top.pins`` and ``flow/pins/dstx_tile.pins``, written
by ``flow/pins/gen_pins.py``), from which the floorplan places every
pin. The pin order view of each routed level lists every signal pin with
its side, layer and position, and the chip's own pin order should be
taken from it. In the release build the floorplan checks and the views
check found every pin of both levels on its edge and layer and in the
committed order.

The tile's pins are all on its south edge on M5 and meet the band. The
chip never connects to them, but they explain where the band is busy.

.. list-table:: Tile pins, release build (``build/tile/results/asap7/dstx_tile/base/6_final.def``), x from the tile's origin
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

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry pin
     - ``func``
     - ``shift``
   * - ``core_clk``
     - west edge, y = 14.844 um, M4
     - 983.04 MHz (1017.25 ps)
     - 100 MHz
   * - ``ring_clk``
     - west edge, y = 31.788 um, M4
     - 50 MHz, asynchronous to ``core_clk``
     - 100 MHz

Both clocks are built alike. The port drives an entry buffer at the west
edge, and a trunk of three buffers carries the clock unloaded along the
band to a root halfway between the first and the last tile's clock pin.
From there a binary tree of ``BUFx12f_ASAP7_75t_L`` on M6 and M7 ends in
one tap under each tile's clock pin, and a fourth branch runs back to the
west region. Each tap also drives delay chains to its column's band
registers and clock gates, so that these see the clock when the tile's
registers do. The SRAMs' clock pins hang on the leaf net of their
column.

The arrivals below are late arrivals of the rising edge with the clock
port driven by a ``BUFx4_ASAP7_75t_R``, as in the SDC. They count from
the edge at that cell's input, so the chip's own latency up to the port
comes on top. The shift reports give the same arrivals as the functional
ones, since the tree does not change with the mode.

.. list-table:: Arrival at each tile's clock pin (tap) in ps, release build (``build/top/reports/asap7/dstx_top/base/route_func_{slow,typical,fast}.rpt``)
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

.. list-table:: Insertion delay to the registers in ps, release build (``route_func_*.rpt`` of the top, and of the tile in ``build/tile/reports/asap7/dstx_tile/base/``)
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

The skew check times the whole hierarchy at SS with no driving cell on
the clock ports and the routed tile itself under each tap. In the
release build (``build/top/skew/skew.rpt``) it gives 52.2 ps on
``core_clk`` across the hierarchy (top's registers 469.7 to 520.0 ps,
tiles' registers 495.0 to 521.9 ps) and 10.4 ps inside a tile. On
``ring_clk`` it gives 42.7 ps and 8.8 ps. The limits are 100 ps and
80 ps.

Every port budget counts from the mean clock arrival at the top's
registers. The SDC takes the register nearest that mean as its reference
pin, so the chip's launch and capture registers at the DFE and the
serializers should be clocked in step with the mean, or the difference
comes out of the budget.

.. list-table:: Mean clock arrival at the top's registers in ps, top sign-off in the release build (``build/signoff/dstx_top/report.json``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 482.7
     - 365.4
     - 299.4
   * - ``ring_clk``
     - 496.8
     - 370.9
     - 299.0

In the same run every port register of ``core_clk`` lay within 21.8 ps
of the mean at SS (limit 50.9 ps, 5% of the period), the clock skew was
48.0 ps, and the worst clock slew was 49.9 ps at TT (limit 60 ps).

Resets
======

Both resets assert asynchronously at the top's ports and may change at
any time relative to their clocks. Each is sampled by its synchronizer,
and the reset is synchronous behind it, because no ASAP7 scan flop has an
asynchronous reset. The reset's clock must therefore run for the whole
minimum length. Below, e0 is the first edge of the reset's clock that
samples the reset high.

.. list-table:: Resets (interface specification, Resets and Handshake)
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock that must run
     - Synchronizer
     - First transfer after release
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``core_clk``
     - 3 stages
     - The top's core registers leave reset after edge e0+4, the next
       cycle is frame phase 0, and the tiles follow after e0+5. No DFE
       word is taken until a ``ring_update`` sets ``run``. The first
       word may then come no earlier than 6 ``core_clk`` cycles after
       the ring edge that takes that update. ``ser_data`` shows the model's cycle 0 of
       every chain after edge e0+29 and is 0 until then.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_clk``
     - 2 stages
     - A shift, update or capture (with ``ring_sdi``) is taken from the
       2nd ``ring_clk`` edge after e0.

An asserted core reset reaches every core register 5 edges after it is
first sampled, and ``ser_data`` is 0 from the 6th edge. A core reset
alone returns the working registers to their reset values and ``run`` to
0, and an update pending across it is applied afterwards. A ring reset
alone leaves the core's working registers unchanged. It clears the
tiles' status synchronizers, so a capture at edge e0+2 or e0+3 reads
their flags as 0 and a capture from e0+4 on reads a flag that is still
set in the core. The top's synchronizers of the buffer flags and of the
acknowledge have no ring reset, because those signals belong to the core
side. A capture after a ring reset alone therefore reads the buffer
flags as the core holds them. When the two resets overlap, as at
power-on, ``core_rst_n`` must be released at the same time as
``ring_rst_n`` or later. ``ring_update`` may come again 8
``ring_clk`` cycles after the last one.

With ``test_mode`` at 1 only the synchronizers' stages drop out of these
counts. The ring then takes its first transfer at edge e0, and
``ser_data`` shows the model's cycle 0 after edge e0+26.

Port budgets
============

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is
loaded with 4 fF, in both modes. The same driver, load and budgets stand
in the locked limits of the top's sign-off. Budgets are the external
delay at the port from the mean clock arrival at the top's registers.
Minimum delays are 0 in both modes, so the block's hold checks assume
that nothing at a port changes before that edge.

.. list-table:: ``func`` (``constraints/dstx_top_func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``dfe_data``, ``dfe_tag``, ``dfe_valid``
     - ``core_clk``
     - 460 ps
     -
   * - ``ser_data``
     - ``core_clk``
     -
     - 355 ps
   * - ``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_capture``,
       ``ring_sdo``
     - ``ring_clk``
     - 8 ns
     - 8 ns
   * - ``scan_in``, ``scan_out`` of the core chains
     - ``core_clk``
     - 460 ps
     - 355 ps
   * - ``scan_in``, ``scan_out`` of the ring chains
     - ``ring_clk``
     - 460 ps
     - 355 ps
   * - ``scan_en``, ``test_mode``
     - held at 0
     - 460 ps against ``core_clk``
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - at most 1017.25 ps to the synchronizers' first stages, no hold
       check
     -

.. list-table:: ``shift`` (``constraints/dstx_top_shift.sdc``), both clocks at 10 ns
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - DFE bus, ``ser_data``, ring ports, scan ports
     - the port's own clock
     - 3 ns
     - 3 ns
   * - ``scan_en``
     - ``core_clk``
     - 3 ns, free input, with its paths into ``ring_clk`` registers
       bounded by the 10 ns shift period from the port
     -
   * - ``test_mode``
     - held at 1
     - 3 ns against ``core_clk``
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - at most 3 ns to the reset pins of the top's registers and of the
       tiles, which the bypass reaches directly, no hold check
     -

In ``shift`` the tester must change ``scan_en`` no earlier than an edge
of either clock and let it settle within 3 ns of a ``core_clk`` edge.
Its minimum delay of 0 is taken from both clocks' edges, so hold is
checked at the registers of both clocks. With the synchronizers
bypassed, the tester drives both resets as test inputs, and they must
be steady around every capture edge.

.. list-table:: Slack at the ports in ps, release build: top sign-off (``build/signoff/dstx_top/report.json``) and the routed tile alone (``build/tile/reports/asap7/dstx_tile/base/route_shift_*.rpt``)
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
and the top's ``scan_en`` paths are given with flat timing below. Input
slack is not reported by port. Every hold path of the top, those from
the DFE pins included, keeps at least 9.3 ps at FF in sign-off. The DFE
must still not change a word at the pins before the block's mean clock
arrival.

Scan
====

Full scan covers every flop of both levels, and chains never mix clocks.
Each tile chain has its own pair of top ports, so the tiles are not
chained to one another. The top passes a tile chain only while
``scan_en`` is high, and such a ``scan_out`` reads 0 while it is low.
The flow stitches the chains by location after the first global
placement. Each clock's flops are cut into equal groups from west to
east, one for each chain that the ``SCAN_CHAINS`` setting gives that
clock (tile ``core_clk {0 1} ring_clk {2}``, top ``core_clk {24 25 26
27} ring_clk {28}``), and the groups go to the chains from west to
east in the order of that setting.

.. list-table:: Scan chains, release build (``build/scan_shift_routed/*_lengths.txt``), the same lengths as in the placed levels
   :header-rows: 1

   * - Ports ``scan_in[i]``, ``scan_out[i]``
     - Clock
     - Flops
     - Content
     - Polarity at ``scan_out``
   * - i = 3k (k = 0 to 7)
     - ``core_clk``
     - 1,700
     - tile k, chain 0, west half of its core flops
     - true
   * - i = 3k+1
     - ``core_clk``
     - 1,700
     - tile k, chain 1, east half
     - true
   * - i = 3k+2
     - ``ring_clk``
     - 213
     - tile k, ring domain
     - inverted
   * - 24, 25, 26
     - ``core_clk``
     - 2,277 each
     - the top's core flops, first three groups from the west
     - inverted
   * - 27
     - ``core_clk``
     - 2,278
     - the top's core flops, east group
     - true
   * - 28
     - ``ring_clk``
     - 185
     - the top's ring domain
     - inverted

A chain of odd length comes out inverted, because ASAP7's SDFH has only
QN. The top holds 9,294 scan flops of its own and each tile 3,613.

.. list-table:: Test controls by mode
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 983.04 MHz and 50 MHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz each
     - 1, reset synchronizers bypassed
     - free input under the 3 ns budget from ``core_clk``, 1 while
       shifting

No capture mode has its own constraints. A capture at 100 MHz is timed
by the ``shift`` mode, which times the functional paths at 10 ns too.

Power
=====

One supply pair, VDD and VSS, feeds both levels. The top's supply pins
are its M9 straps, 1.6 um wide, one per net every 5.4 um, across the
full core height. The static drop was computed with the chip's supply
modelled as a micro-bump array over the block. If the chip's bumps
differ, the drop must be computed again.

.. list-table:: Bump array of the drop analysis (``signoff/dstx_top_bumps.toml``, from the routed top's DEF by ``flow/top/bumps.py``)
   :header-rows: 1

   * - Item
     - Value
   * - array
     - 15 columns by 4 rows at 40 um pitch, centred on the die
   * - bump centres
     - x = 16.487 + 40 i um (i = 0 to 14), y = 14.115 + 40 j um
       (j = 0 to 3)
   * - nets
     - VDD where i + j is even (30 bumps), VSS elsewhere (30 bumps)
   * - pad
     - 16 um
   * - feed points
     - every M9 strap of the bump's net under its pad, 88 per net

The 2% per rail is shared out as 0.5% for the tile and 1.5% for the top,
since their drops add. Each SRAM is counted with the specification's
1.5 mW.

.. list-table:: Static IR drop at the workload's power, sign-off of each level in the release build (``build/signoff/dstx_*/report.json``)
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

.. list-table:: Power at the workload (``+test=workload``, ``func``, TT, 56,733 ns), sign-off of each level in the release build (``build/signoff/dstx_*/report.json``)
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

Routing layers
==============

.. list-table:: Layers of each level
   :header-rows: 1

   * - Level
     - Signals
     - Pins
     - Supply
     - Blocked in its view
   * - ``dstx_tile``
     - M2 to M6
     - M5, south edge
     - M1 and M2 rails, M5 straps, and M6 straps of 0.288 um every
       5.4 um per net, which are its supply pins (18 VDD, 19 VSS)
     - M1 to M6 and the Vt layers over the whole outline (tile LEF)
   * - ``dstx_top``
     - M2 to M7
     - M5 south, M4 west, supplies on M9
     - M1 and M2 rails, M5 straps every 2.7 um (0.504 um wide over the
       SRAMs), M7 straps of 0.544 um over each tile, M8 straps of
       2.0 um, M9 straps of 1.6 um every 5.4 um per net
     - no abstract view, and wires or straps on every layer from M1 to
       M9 across the die
   * - ``fakeram7_256x32``
     -
     - M4, west edge
     - M4 rails
     - M1 to M4 over the whole outline (kit LEF)

In the release build, sign-off's routing check found no net above M6 in
the tile, and at the top none above M7 and no supply above M9. Over the
tiles the top has M7 alone for signals, and M7 runs north and south,
so no east-west signal crosses the tiles. Everything east-west goes
through the band, where the clock trunks and trees use M6 and M7.

The track usage script counts a track as used over the length that a
signal wire, a supply strap or a macro obstruction takes on it. The band
is the full width from the die's south edge to the tiles' south edge.

.. list-table:: Free tracks in %, release build (``build/top/track_usage.rpt``, ``make track-usage-top``)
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

Timing
======

.. list-table:: Worst slack in ps, release build: sign-off (``build/signoff/dstx_*/report.json``) and routed reports (``build/*/reports/asap7/*/base/route_*.rpt``)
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

Flat timing (``make flat-timing``) times the top with all eight tiles as
netlists, each level with the parasitics of its own sign-off run, under
the top's SDC of each mode. It sorts every path by where it starts and
ends. No loaded net lacked parasitics in any of the six sessions.

.. list-table:: Flat timing, worst slack in ps, release build (``build/flat/{func,shift}_{slow,typical,fast}.rpt``)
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

Inside a tile, flat timing gives the same setup as the tile's own
sign-off (60.1 ps at SS) and 9.7 ps of hold at FF against 8.2 ps alone,
so the tile loses nothing when it is timed in place. Both worst
``scan_en`` paths end in the top. Paths through the SRAMs at SS and FF
rest on its typical-only model and are estimates.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds a sticky clip flag per
rail to each tile's status. The chip sees the change only in the ring:

.. list-table:: New status bits of each tile segment
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Kind
     - Function
   * - 104
     - ``clip_i``
     - 0
     - status
     - the correction or a half-band of the I rail clamped a result
   * - 105
     - ``clip_q``
     - 0
     - status
     - the same on the Q rail

Each tile segment grows from 104 to 106 bits, so the ring grows from 914
to 930 bits. Bits 0 to 103 keep their meaning and their place in the
segment, and ``ring_sdi`` now enters each segment at bit 105. Software
that shifts the 914-bit image of release 1.0 into a release 1.1 block
lands every tile's settings two bits off per tile, so the image must
follow the release. The interface specification gives the read order and
the flags' timing.

Pins, pin order, both outlines, the tile's LEF, the top's database and
every timing budget at the ports are unchanged. The ECO was made on
release 1.0's routed tile: 43 cells were added (16 flops and 27 gates),
none was removed, resized or moved, and the touched nets were routed
again (``runs/eco1.rst``). The top was not laid out again. Its GDS is
release 1.0's top merged with the ECO tile's layout, and it was timed and
signed off again with the ECO tile's views.

The views of the two releases sit side by side:

.. list-table:: Views by release
   :header-rows: 1

   * - Release
     - Folder
     - Built from
   * - 1.0
     - ``build/views``
     - ``build/tile`` and ``build/top``, sign-off runs ``dstx_tile`` and
       ``dstx_top``
   * - 1.1
     - ``build/views/eco1``
     - ``build/eco1/tile`` and ``build/eco1/top``, sign-off runs
       ``dstx_tile-eco1`` and ``dstx_top-eco1``

In release 1.1 the tile's GDS, netlists, Liberty and SPEF differ from
release 1.0's, and the top's GDS differs only inside the tile instances.
The tile's LEF, the pin order files and the top's netlist and SPEF are the
same files in both folders.

Release 1.1's tile Liberty is written after the ECO tile's sign-off, from
sign-off's own extraction at each corner, one corner a session. Written
from the flow's extraction, its hold on ``ring_sdi`` at TT was 3.0 ps
from flat timing, over the views' check tolerance of 2.0 ps; from
sign-off's it is 1.1 ps. Release 1.0's Liberty comes from the flow's
extraction, as its locked flow writes it, and meets the tolerance. In
the clean ``make -k signoff`` of commit ``a9fe873`` the views' check
passed on both folders, and each release's views are the inputs of its
own sign-off runs (4 of 4 at the tile, 9 of 9 at the top). Given release
1.0's tile run for release 1.1's views, the check fails, as it should
(``runs/eco1.rst``).

Speed grade 1105.92 MHz (release 1.2)
=====================================

The speed grade is a second part that runs release 1.1's function with
``core_clk`` at 1105.92 MHz (904.22 ps), 36 times 30.72 MHz. Every rate
scales with the clock: 276.48 MS/s in and 4.42368 Gb/s out per chain,
the DFE still averaging two words per cycle. It is a drop-in part. The
chip takes new timing views, netlists, parasitics and GDS for both
levels and nothing else:

- the pins, the pin order and both outlines are release 1.1's, the
  grade's tile LEF is release 1.1's LEF byte for byte, and the top's
  macro placement and bump map are unchanged;
- the reset lengths, the ring's timing and its 930-bit image, and the
  scan chains and their lengths per port are release 1.1's, because each
  is stated in cycles of the clock that it concerns;
- L is 24 cycles on every chain, since no stage was added and the grade's
  netlists are proven equal to release 1.1's RTL;
- ``ring_clk`` stays at 50 MHz and scan shift at 100 MHz.

The ratio of ring to core cycles rises from 19.66 to 22.12, and the core
side of the ring's handshake only gets faster.

.. list-table:: Views by part
   :header-rows: 1

   * - Part
     - Release
     - Folder
     - Built from
   * - 983.04 MHz
     - 1.0
     - ``build/views``
     - ``build/tile`` and ``build/top``, sign-off runs ``dstx_tile`` and
       ``dstx_top``
   * - 983.04 MHz
     - 1.1
     - ``build/views/eco1``
     - ``build/eco1/tile`` and ``build/eco1/top``, sign-off runs
       ``dstx_tile-eco1`` and ``dstx_top-eco1``
   * - 1105.92 MHz
     - 1.2
     - ``build/views/f1106``
     - ``build/f1106/tile`` and ``build/f1106/top``, sign-off runs
       ``dstx_tile-f1106`` and ``dstx_top-f1106``

The grade's SDCs (``dstx_{tile,top}_{func,shift}.sdc`` in its views)
give ``core_clk`` 904.22 ps in ``func`` and take the crossing and reset
bounds from that period. Its tile Liberty is written from the tile's
sign-off extraction, one corner a session, as release 1.1's.

Port budgets
------------

The top's budgets are the specification's and count from the mean clock
arrival at the top's registers, as in the release: 460 ps on the DFE bus
and the test and scan inputs, 355 ps on ``ser_data`` and the scan
outputs, 8 ns on the ring. The tile keeps release 1.1's budgets. Its
feed comes from the chain buffer's register right below and its lane
goes to the top's output register beside it, and those outside delays
(about 170 ps and 80 ps at SS) do not shrink with the period, so each
side keeps 300 ps of the 904 ps and the tile keeps about 580 ps for its
first and last stage. The ring gets 9.5 ns, the scan outputs 700 ps.
Flat timing with eight grade tiles confirms them (`Checks`_).

Clock insertion
---------------

.. list-table:: The grade's clock insertion at SS, TT and FF in ps (least, mean, most), from the routed levels' reports
   :header-rows: 1

   * - Clock
     - Tile registers after the tile's pin
     - Top, at each tile's clock pin (taps 0 to 7)
   * - ``core_clk``, SS
     - 163.0, 170.5, 175.9
     - 399.5 396.1 398.0 395.4 384.3 382.2 383.0 380.9 (18.6 apart)
   * - ``core_clk``, TT
     - 118.9, 123.7, 127.7
     - 304.8 301.6 303.3 300.5 292.1 290.1 291.3 289.2 (15.6 apart)
   * - ``core_clk``, FF
     - 93.3, 98.2, 103.6
     - 251.2 248.3 250.0 247.1 240.2 238.4 239.8 237.7 (13.6 apart)
   * - ``ring_clk``, SS
     - 109.7, 118.6, 120.2
     - 456.7 451.4 449.2 453.3 437.9 441.1 434.5 437.5 (22.2 apart)

Power
-----

Power at TT with the workload's activity, from the sign-off runs of
``dstx_tile-f1106`` and ``dstx_top-f1106`` and release 1.1's clean run.
The top counts each tile at its own run's power and each SRAM at 1.5 mW,
and the SRAM model is typical only, so the top's figures are estimates.
Power rises by 12% at the top and 16% in the tile, against the clock's
12.5%. Leakage stays small, because the flow's repair takes every cell
with slack back to RVT. The top's static drop is 1.35%
(VSS, 1.23% on VDD) against its 1.5%, and the tile's 0.30% against 0.5%.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 total
     - Release 1.1 leakage
     - Grade total
     - Grade leakage
   * - tile
     - 3.55 mW
     - 0.007 mW
     - 4.11 mW
     - 0.034 mW
   * - top, with eight tiles and SRAMs at 1.5 mW each
     - 70.57 mW
     - 1.05 mW
     - 79.03 mW
     - 1.06 mW

Hand-off views
==============

``make views`` gathers what the chip takes from the block into
``build/views``:

.. list-table:: Hand-off views in ``build/views``
   :header-rows: 1

   * - View
     - Files
     - Content
   * - layout
     - ``dstx_tile.gds``, ``dstx_top.gds``
     - the routed layouts, the top merged with the tile's layout and the
       kit's abstract layout of the SRAM
   * - netlist
     - ``dstx_tile.v``, ``dstx_top.v``
     - without fill, taps and decaps, for simulation and equivalence
   * - LVS netlist
     - ``dstx_tile_lvs.v``, ``dstx_top_lvs.v``
     - with fill, taps, decaps and the supply pins
   * - abstract
     - ``dstx_tile.lef``
     - the routed tile's LEF
   * - timing model
     - ``dstx_tile_{slow,typical,fast}.lib``
     - the routed tile's Liberty, one corner each
   * - parasitics
     - ``dstx_{tile,top}_{slow,typical,fast}.spef``
     - sign-off's extraction, one rule set, so the three corners of a
       level are the same file
   * - constraints
     - ``dstx_{tile,top}_{func,shift}.sdc``
     - self-contained, written on the routed layout at SS, every port
       budget naming its reference register
   * - pin order
     - ``dstx_{tile,top}.pins``, ``dstx_{tile,top}_pins.tsv``
     - the committed order, and the routed pins with side, layer and
       position
   * - slices
     - ``slices.tcl``, ``slice_report.tcl``, ``netlist.tcl``,
       ``slice_sites.tsv``, ``slice_6_final.rpt``
     - the slice script with what it sources, its sites and the final
       tile's report
   * - index
     - ``MANIFEST``
     - source, size and hash of every file, and the sign-off runs' verdicts

No view holds SRAM timing. The top's SDCs carry the 10% derate on the
SRAM's typical-only model, and every figure of the top at SS or FF with
a path through an SRAM rests on that model, so it is an estimate. That
covers the top's sign-off and flat timing at those corners and the top's
slack in the views check. At TT the model is read at its own corner.

``make views-check`` holds the views against each other and against the
sign-off runs.

.. list-table:: Views check, release build (``build/views/check.rpt``)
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

Checks
======

.. list-table:: Checks that ran in the release build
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

Flat timing and the views check did not finish in the make of the
release build. Flat timing stopped before its first session, because
make had looked up the sign-off runs' parasitics before those runs
existed, and the views check then failed for want of the flat reports.
Both were run again in a second make (``flat-timing views
views-check``) on the same build once the sign-off runs were done, and
their figures come from that make. ``make signoff`` now runs them in
that way.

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
