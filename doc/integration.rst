================================
Scorodite-DSTX integration notes
================================

``dstx_top`` is the eight-chain delta-sigma transmit front end of an 8T8R
small cell, delivered as one hard block on ASAP7. Eight instances of the
hardened chain ``dstx_tile`` stand in a row along its north edge and eight
``fakeram7_256x32`` buffer SRAMs along its south edge. The band of
standard cells between them holds the DFE input registers, the feeder
spine, the chain buffers, the top's ring segment and the output
registers. The chip reaches the block through 245 signal pins on its
south and west edges and through VDD and VSS on M9. Six parts are
delivered: releases 1.0, 1.1 (ECO 1, clip flags), 1.3 (spare cells), 1.4
(ECO 2, idle pattern) and 1.5 (power recovery) at 983.04 MHz, and
release 1.2 at 1105.92 MHz. They share the pins, the pin order, both
outlines, the macro placement and the bump map, so the chip changes
part by taking that part's views. The ports and ring registers are
specified in the interface specification.

Parts and views
===============

``make views`` gathers what the chip takes from each release into a
folder of its own, from that release's routed levels and sign-off runs.

.. csv-table:: Parts and their views
   :header-rows: 1
   :widths: 8 18 16 22 22 14

   Release, Part, Views, Built from, Sign-off configurations, Signed off at
   1.0, 983.04 MHz, ``build/views``, ``build/tile`` and ``build/top``, ``dstx_tile`` and ``dstx_top``, commit ``8341f65``
   1.1, "983.04 MHz, ECO 1", ``build/views/eco1``, ``build/eco1/tile`` and ``build/eco1/top``, ``dstx_tile-eco1`` and ``dstx_top-eco1``, commit ``563d5b8``
   1.2, 1105.92 MHz, ``build/views/f1106``, ``build/f1106/tile`` and ``build/f1106/top``, ``dstx_tile-f1106`` and ``dstx_top-f1106``, commit ``6b7b3df``
   1.3, "983.04 MHz, spare cells", ``build/views/spare``, ``build/spare/tile`` and ``build/spare/top``, ``dstx_tile-spare`` and ``dstx_top-spare``, commit ``b404e6d``
   1.4, "983.04 MHz, ECO 2", ``build/views/eco2``, ``build/eco2/tile`` and ``build/eco2/top``, ``dstx_tile-eco2`` and ``dstx_top-eco2``, commit ``77d546c``
   1.5, "983.04 MHz, lower power", ``build/views/lp``, ``build/lp/tile`` and ``build/lp/top``, ``dstx_tile-lp`` and ``dstx_top-lp``, not yet signed off

.. csv-table:: Hand-off views, the same files in every folder
   :header-rows: 1
   :widths: 14 36 50

   View, Files, Content
   layout, "``dstx_tile.gds``, ``dstx_top.gds``", "the routed layouts, the top merged with the tile's layout and the kit's abstract layout of the SRAM"
   netlist, "``dstx_tile.v``, ``dstx_top.v``", "without fill, taps and decaps, for simulation and equivalence"
   LVS netlist, "``dstx_tile_lvs.v``, ``dstx_top_lvs.v``", "with fill, taps, decaps and the supply pins"
   abstract, ``dstx_tile.lef``, the routed tile's LEF
   timing model, "``dstx_tile_{slow,typical,fast}.lib``", "the routed tile's Liberty, one corner each"
   parasitics, "``dstx_{tile,top}_{slow,typical,fast}.spef``", "sign-off's extraction, one rule set, so the three corners of a level are the same file"
   constraints, "``dstx_{tile,top}_{func,shift}.sdc``", "self-contained, written on the routed layout at SS, every port budget naming its reference register"
   pin order, "``dstx_{tile,top}.pins``, ``dstx_{tile,top}_pins.tsv``", "the committed order, and the routed pins with side, layer and position"
   slices, "``slices.tcl``, ``slice_report.tcl``, ``netlist.tcl``, ``slice_sites.tsv``, ``slice_6_final.rpt``", "the slice script with what it sources, its sites and the final tile's report"
   index, ``MANIFEST``, "source, size and hash of every file, and the sign-off runs' verdicts"

``make views-check`` holds each folder's views against each other and
the sign-off runs. The top's SDCs derate the SRAM's typical-only model
by 10% (0.90 early, 1.10 late).

Release 1.0
-----------

Release 1.0 is the base part. Its ring image has 914 bits, 82 in the
top segment and 104 in each tile segment. The figures in this document
are release 1.0's unless another release is named, from the build in
its run record (Release 1.0).

Release 1.1, ECO 1
------------------

Release 1.1 adds a sticky clip flag per rail to each tile's status, made
as an ECO on release 1.0's routed tile (run record ECO 1: clip flags
(1.1)). The chip sees the change only in the ring:

.. csv-table:: New status bits of each tile segment
   :header-rows: 1

   Bit, Name, Reset, Kind, Function
   104, ``clip_i``, 0, status, the correction or a half-band of the I rail clamped a result
   105, ``clip_q``, 0, status, the same on the Q rail

Each tile segment grows from 104 to 106 bits (bits 0 to 103 keep their
place, and ``ring_sdi`` enters at bit 105), so the ring image grows from
914 to 930 bits. The ECO added 43 cells to the tile and kept its pins,
outline and LEF.

Release 1.2, the 1105.92 MHz grade
----------------------------------

Release 1.2 runs release 1.1's function with ``core_clk`` at
1105.92 MHz (904.22 ps), 36 times 30.72 MHz. Every rate scales with the
clock, so a chain takes 276.48 MS/s and gives 4.42368 Gb/s, and the DFE
still averages two words per cycle. Both levels were laid out afresh
from release 1.1's RTL, so all views but the tile's LEF, which equals
release 1.1's byte for byte, are new.

Everything else the chip sees is release 1.1's, the ring, L = 24 and
the reset lengths in cycles of their own clocks among it.

Release 1.3, spare cells
------------------------

Release 1.3 is the 983.04 MHz part again with release 1.1's function,
laid out afresh at both levels with spare cells in both, so that a fix
after tape-out can be made in metal and via layers alone (see `Spare
cells`_). It is a drop-in part for release 1.1, with its tile LEF, pins,
outlines, macro placement and bump map, and its ring is release 1.1's.
Its other views are new. The tile holds 40 spare groups (484 cells) and
the top 131 (1,576 cells), and each spare flop joins a chain of its own
clock, so the tile's chains are 1,725, 1,725 and 223 flops long and the
top's own 2,310 (four) and 189. The top's tree counts each tile at its
registers' measured mean arrival behind the clock pin. A new view, the
spare map (``spare/dstx_{tile,top}_spare_map.csv``), lists every spare
cell. Its netlists prove equivalent to release 1.1's RTL.

Release 1.4, ECO 2
------------------

Release 1.4 is release 1.3 with ECO 2 made in metal and via layers
alone. A lane that carries no modulator output shows the pattern 1, 0,
1, 0 in time (``ser_data`` bits 4k and 4k+2 at 1) where it showed 0, so
an AC-coupled serializer sees no DC and nothing at the carrier. The
pattern stands from the same edges as the zeros did, and throughput, L,
the ring and every other output are unchanged.

The tile uses four spares of one group and the top four of one group a
lane, 32 in all (INVx2 and NAND2x1). No cell, macro, fill cell or pin
moves, and no wire or via on M5 and above changes at either level. The
masks that change are M2, M3 and M4 with V1, V2 and V3 (the record
``runs/eco2.rst`` gives each level's list, read from the GDS). The tile's
outline, pins and LEF are release 1.1's, so release 1.3's top
floorplan, pin order and bump map serve unchanged.

The views that change are both levels' GDS and netlists, the tile's
Liberty at the three corners, the SPEF, and the spare maps, whose used
spares carry the columns ``use`` and ``connections``
(``build/views/eco2``). The lane path from a tile's ``ser_data`` pin to
the top's output register takes up to 73 ps of the top's 300 ps.

Release 1.5, power recovery
---------------------------

Release 1.5 is release 1.4's function laid out afresh at both levels
for lower power at the workload, and a drop-in part for release 1.4:
the tile's LEF is release 1.1's byte for byte, and the top keeps its
outline, pins (compared pin by pin), pin order, macro placement and
bump map. The spare groups are release 1.3's, all unused. At the
workload (TT) the tile takes 3.508 mW against 3.612 and the top
71.01 mW against 71.68, above the goals of 3.30 and 69.0 mW
(``runs/lp.rst``). The tile's insertion behind its clock pins rises from
156 to 196 ps at SS, which the top's tree takes up. All views but the
LEF and the pin order change (``build/views/lp``).

Pins
====

Both levels keep a margin of four rows (1.08 um) between die and core on
every side. Positions in this section are from release 1.0's routed
layouts, which releases 1.1 to 1.5 keep.

.. csv-table:: Outlines
   :header-rows: 1

   Block, Die (um), Core (um), Aspect
   ``dstx_top``, 592.974 x 148.230, 590.814 x 146.070, "4.00:1, long side south"
   ``dstx_tile``, 50.922 x 99.900, 48.762 x 97.740, "1.96:1, tall"
   ``fakeram7_256x32``, 8.360 x 42.000, , "kit LEF, upright"

The tiles stand in one row, flush with the core's north and east edges,
at a pitch of 62.880 um, which leaves plain channels of 11.958 um between
them. Each SRAM stands upright (R0) on the core's south edge under its
tile, with its pin edge to the west, because ASAP7's fins do not allow
the macro to be turned. Lane k's four output pins lie in the gap west of
SRAM k, under tile k. The west region, up to the first channel at
x = 88.8 um, holds the clock entry, the reset synchronizers, the top's
ring segment and the DFE input registers, with the DFE pins below it.

Every macro is R0. Tile k's origin is (100.800 + 62.880k, 47.250) um and
SRAM k's (132.768 + 62.880k, 1.104) um, and lane k's pins
``ser_data[4k+3:4k]`` lie from x = 128.124 + 62.880k to
130.572 + 62.880k um, for k = 0 to 7.

The DFE bus and the 32 lanes are on the south edge on M5, in the order of
the two neighbors in the row below. Clocks, resets, test controls, ring
and scan are on the west edge on M4. Positions are pin centers.

.. csv-table:: Top pins
   :header-rows: 1
   :widths: 8 52 8 8 24

   Edge, "Pins, west to east or south to north", Count, Layer, Span (um)
   south, "for slot 0 to 3, the slot's ``dfe_data`` LSB first, its ``dfe_tag`` LSB first, then its ``dfe_valid``", 144, M5, x = 3.372 to 86.508
   south, "``ser_data[4k]`` to ``ser_data[4k+3]`` for lane k = 0 to 7", 32, M5, "under tile k, as above"
   west, "``core_rst_n``, ``core_clk``, ``test_mode``, ``scan_en``", 4, M4, y = 12.348 to 19.836
   west, "``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_sdo``", 7, M4, y = 31.788 to 40.380
   west, "``scan_in[i]`` then ``scan_out[i]`` for i = 0 to 28", 58, M4, y = 51.852 to 141.372

The floorplan places every pin from the committed pin order files
(``flow/pins``), and the pin order view lists every routed pin.

.. csv-table:: Routing layers
   :header-rows: 1
   :widths: 16 12 18 34 20

   Level, Signals, Pins, Supply, Blocked in its view
   ``dstx_tile``, M2 to M6, "M5, south edge", "M1 and M2 rails, M5 straps, and M6 straps of 0.288 um every 5.4 um per net, which are its supply pins (18 VDD, 19 VSS)", M1 to M6 and the Vt layers over the whole outline (tile LEF)
   ``dstx_top``, M2 to M7, "M5 south, M4 west, supplies on M9", "M1 and M2 rails, M5 straps every 2.7 um (0.504 um wide over the SRAMs), M7 straps of 0.544 um over each tile, M8 straps of 2.0 um, M9 straps of 1.6 um every 5.4 um per net", "no abstract view, and wires or straps on every layer from M1 to M9 across the die"
   ``fakeram7_256x32``, , "M4, west edge", M4 rails, M1 to M4 over the whole outline (kit LEF)

Over the tiles the top routes signals on M7 alone, north and south.

Clocks
======

.. csv-table::
   :header-rows: 1

   Clock, Entry pin, ``func``, ``shift``
   ``core_clk``, "west edge, y = 14.844 um, M4", "983.04 MHz (1017.25 ps), 1105.92 MHz (904.22 ps) in release 1.2", 100 MHz
   ``ring_clk``, "west edge, y = 31.788 um, M4", "50 MHz, asynchronous to ``core_clk``", 100 MHz

Both clocks are built alike. A trunk carries the clock unloaded from the
west edge to a root halfway along the row of tiles, and from there a
binary tree on M6 and M7 ends in one tap under each tile's clock pin,
with a fourth branch back to the west region.

Every port budget counts from the mean clock arrival at the top's
registers, and each SDC names the register nearest that mean as its
reference pin. The chip's launch and capture registers at the DFE and
the serializers should therefore be clocked in step with that mean, or
the difference comes out of the budget. Arrivals count from the edge at
the input of a ``BUFx4_ASAP7_75t_R`` driving the clock port, as in the
SDC, so the chip's own latency up to the port comes on top.

.. csv-table:: Mean clock arrival at the top's registers in ps, release 1.0's top sign-off
   :header-rows: 1

   Clock, SS, TT, FF
   ``core_clk``, 482.7, 365.4, 299.4
   ``ring_clk``, 496.8, 370.9, 299.0

The skew check times the whole hierarchy at SS with the routed tile under
each tap, against limits of 100 ps across the hierarchy and 80 ps in a
tile. Release 1.0 has 52.2 ps and 10.4 ps on ``core_clk``, and each
release's figures are in the README. Release 1.2's SDCs name their own
reference registers.

Resets
======

Both resets assert asynchronously at the top's ports and may change at
any time relative to their clocks. Each is sampled by its synchronizer
and is synchronous behind it, because no ASAP7 scan flop has an
asynchronous reset, so the reset's clock must run for the whole minimum
length.

.. csv-table::
   :header-rows: 1

   Reset, Minimum length, Synchronizer
   ``core_rst_n``, 16 ``core_clk`` cycles, 3 stages
   ``ring_rst_n``, 4 ``ring_clk`` cycles, 2 stages

When the two resets overlap, as at power-on, ``core_rst_n`` must be
released at the same time as ``ring_rst_n`` or later. The interface
specification, sections Resets and Handshake, gives the first transfer
after each release, the edges at which ``ser_data`` turns quiet and
resumes, and what a core reset does to an update in flight.

Port budgets
============

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is
loaded with 4 fF, in both modes. Budgets are the external delay at the
port, counted from the mean clock arrival at the top's registers, and
the same driver, load and budgets stand in the locked limits of the
top's sign-off. Minimum delays are 0, so the block's hold checks assume
that nothing at a port changes before that edge. The DFE must therefore
not change a word at the pins before the block's mean clock arrival.

.. csv-table:: ``func``
   :header-rows: 1

   Ports, Clock, "Input delay, max", "Output delay, max"
   "``dfe_data``, ``dfe_tag``, ``dfe_valid``", ``core_clk``, 460 ps,
   ``ser_data``, ``core_clk``, , 355 ps
   "``ring_sdi``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_sdo``", ``ring_clk``, 8 ns, 8 ns
   "``scan_in``, ``scan_out`` of the core chains", ``core_clk``, 460 ps, 355 ps
   "``scan_in``, ``scan_out`` of the ring chains", ``ring_clk``, 460 ps, 355 ps
   "``scan_en``, ``test_mode``", held at 0, 460 ps against ``core_clk``,
   "``core_rst_n``, ``ring_rst_n``", none, "at most one ``core_clk`` period (1017.25 ps) to the synchronizers' first stages, no hold check",

.. csv-table:: ``shift``, both clocks at 10 ns
   :header-rows: 1

   Ports, Clock, "Input delay, max", "Output delay, max"
   "DFE bus, ``ser_data``, ring ports, scan ports", the port's own clock, 3 ns, 3 ns
   ``scan_en``, ``core_clk``, "3 ns, free input, with its paths into ``ring_clk`` registers bounded by the 10 ns shift period from the port",
   ``test_mode``, held at 1, 3 ns against ``core_clk``,
   "``core_rst_n``, ``ring_rst_n``", none, "at most 3 ns to the reset pins of the top's registers and of the tiles, which the bypass reaches directly, no hold check",

In ``shift`` the tester must change ``scan_en`` no earlier than an edge
of either clock and let it settle within 3 ns of a ``core_clk`` edge. Its
minimum delay of 0 is taken from both clocks' edges, so hold is checked
at the registers of both clocks. With the synchronizers bypassed, the
tester drives both resets as test inputs, and they must be steady around
every capture edge.

Release 1.2 keeps the top's budgets and the tile's (300 ps on each side
of the band), because the paths outside the tile do not shrink with the
period. Flat timing with eight grade tiles confirms them.

Power
=====

One supply pair, VDD and VSS, feeds both levels. The top's supply pins
are its M9 straps, 1.6 um wide, one per net every 5.4 um, across the full
core height. The static drop was computed with the chip's supply modeled
as a micro-bump array over the block. If the chip's bumps differ, the
drop must be computed again.

.. csv-table:: Bump array of the drop analysis (``signoff/dstx_top_bumps.toml``)
   :header-rows: 1

   Item, Value
   array, "15 columns by 4 rows at 40 um pitch, centered on the die"
   bump centres, "x = 16.487 + 40 i um (i = 0 to 14), y = 14.115 + 40 j um (j = 0 to 3)"
   nets, "VDD where i + j is even (30 bumps), VSS elsewhere (30 bumps)"
   pad, 16 um
   feed points, "every M9 strap of the bump's net under its pad, 88 per net"

The 2% per rail is shared out as 0.5% for the tile and 1.5% for the top,
since their drops add. Each SRAM is counted with the specification's
1.5 mW.

.. csv-table:: Power at TT with the workload's activity, and static drop, from each release's sign-off runs
   :header-rows: 1

   Figure, Release 1.0, Release 1.1, Release 1.2, Limit
   "``dstx_top`` power, eight tiles and SRAMs included", 70.50 mW, 70.57 mW, 79.03 mW,
   of it leakage, , 1.05 mW, 1.06 mW,
   one ``dstx_tile``, 3.55 mW, 3.55 mW, 4.11 mW,
   "top drop, worst rail", 1.245% (VSS), 1.25%, 1.353% (VSS), 1.5%
   "tile drop, worst rail", 0.255% (VSS), 0.26%, 0.299%, 0.5%

Added up, release 1.0's worst rail drops 1.50% and release 1.2's 1.65%,
against 2%. The top's figures are estimates, because the SRAMs' power is
only what their Liberty view and the specification's 1.5 mW give.

Scan
====

Full scan covers every flop of both levels, and chains never mix clocks.
Each tile chain has its own pair of top ports, so the tiles are not
chained to one another. The top passes a tile chain only while
``scan_en`` is high, and such a ``scan_out`` reads 0 while it is low. The
flow stitches each clock's flops by location, cut into equal groups from
west to east. A chain of odd length comes out inverted at ``scan_out``,
because ASAP7's SDFH has only QN.

.. csv-table:: Scan chains (flops per chain)
   :header-rows: 1

   "Ports ``scan_in[i]``, ``scan_out[i]``", Clock, Content, Release 1.0, Releases 1.1 and 1.2
   i = 3k (k = 0 to 7), ``core_clk``, "tile k, chain 0, west half of its core flops", "1,700", "1,705"
   i = 3k+1, ``core_clk``, "tile k, chain 1, east half", "1,700", "1,705"
   i = 3k+2, ``ring_clk``, "tile k, ring domain", 213, 219
   "24, 25, 26", ``core_clk``, "the top's core flops, first three groups from the west", "2,277 each", "2,277 each"
   27, ``core_clk``, "the top's core flops, east group", "2,278", "2,278"
   28, ``ring_clk``, the top's ring domain, 185, 185

In release 1.3 every chain takes the spare flops of its clock near it,
so the lengths will be given with that release.

In ``func`` both ``test_mode`` and ``scan_en`` are held at 0. In
``shift`` both clocks run at 100 MHz, ``test_mode`` is 1 and bypasses
the reset synchronizers, and ``scan_en`` is 1 while shifting. No capture
mode has its own constraints. A capture at 100 MHz is timed by the
``shift`` mode, which times the functional paths at 10 ns too.

Spare cells
===========

Release 1.3 places groups of spare cells at both levels, so that a fix
found after tape-out needs new metal and via masks only. A group is a
small cluster of unused RVT cells placed together. RVT is the flow's
base flavor, and a fix made in metal cannot change a cell's threshold.

.. csv-table:: Cells of one spare group
   :header-rows: 1
   :widths: 26 14 60

   Cells, Function name, Use in a fix
   two INVx2, ``inv``, "polarity, a small delay"
   two NAND2, ``nand``, any small gate function
   two NOR2, ``nor``, any small gate function
   one AOI22, ``aoi``, a 2:1 multiplexer or an and-or term
   one OAI22, ``oai``, a 2:1 multiplexer or an or-and term
   one XOR2, ``xor``, a compare or an inversion under control
   one BUFx4, ``buf``, drive for a long or loaded new net
   one scan flop SDFH, ``flop``, one new register bit
   one TIELO, ``tie``, "holds every spare gate input and the flop's D low"

Each cell is named ``spare_g<group>_<function><index>``, with the index
counting from 0 within the group, and the tie cell is
``spare_g<group>_tie``. Group 7, for example, holds ``spare_g7_nand0``,
``spare_g7_nand1``, ``spare_g7_flop0`` and ``spare_g7_tie``. Every
group's ``flop0`` is on ``core_clk``. The four groups nearest each
level's ring segment (the tile's ring registers and the top's west
region) hold a thirteenth cell, ``flop1``, a second scan flop on
``ring_clk``, so that a fix in the ring's handshake or crossing logic
finds a register of either clock nearby.

Every input of a spare gate is on its group's tie, and every output is
left open. The flop is a full scan flop, so it keeps full scan and gives
a fix a register that is already on the tree and on a chain:

.. csv-table:: Spare flop connections
   :header-rows: 1

   Pin, Connection
   D, the group's tie cell
   SE, ``scan_en``
   "SI, QN", "a scan chain of its own clock, with any hold buffers that repair adds"
   CLK, the ungated clock tree of its domain

The spare cells are fixed before global placement. No repair step
removes, resizes or swaps them, or buffers a spare net other than a
flop's chain hop. Every functional standard cell lies within 15 um
(Manhattan) of a complete group. A group takes two rows, about 3 um
wide. The tile holds 40 groups on a grid of 5 by 8, and the top 131 on
staggered rows 19 um apart through the SRAM band and the west region,
at most 20 um apart along each stretch of rows between SRAM halos and
at both ends of it:

.. csv-table:: Spare cells of release 1.3 (routed levels, ``runs/spare.rst``)
   :header-rows: 1

   Figure, Tile, Top
   groups (with a ``ring_clk`` flop), 40 (4), 131 (4)
   spare cells, 484, "1,576"
   "worst and mean distance, functional cell to a group", "14.36 um, 5.55 um", "14.42 um, 9.22 um"
   "worst and mean distance, ``core_clk`` register to a spare flop", "12.53 um, 5.64 um", "14.42 um, 8.06 um"
   "worst and mean distance, ``ring_clk`` register to a spare flop", "89.37 um, 8.60 um", "92.07 um, 51.04 um"

At the top the ``ring_clk`` spare flops stand about 50 um from most ring
registers, so a ring fix there may need a long wire.

The spare map
-------------

The spare map is a CSV hand-off view of release 1.3 with one row per
spare cell of a level:

.. csv-table:: Columns of the spare map
   :header-rows: 1

   Column, Content
   ``group``, the group number
   "``group_x_um``, ``group_y_um``", "the group's anchor, the centre of its cells"
   ``instance``, "the cell's name, such as ``spare_g7_nand0``"
   ``function``, "the cell's function, as its instance name gives it"
   ``master``, the kit cell
   "``x_um``, ``y_um``, ``orient``", the cell's placement in the level
   ``domain``, the clock of a spare flop

A metal-only ECO reads the map to pick the nearest spare of each kind
to the logic that it changes, and adds no cell, as ECO 2 did. A fix in
the tile changes all eight instances, because they share one layout.

What the checks leave out
=========================

.. csv-table::
   :header-rows: 1
   :widths: 16 84

   Area, Left out
   DRC, "The deck ran on sampled windows of 10 um, and markers in rules that stock blocks break too are not judged. The kit has no antenna rules."
   SRAM, "A black box in DRC and LVS, taken as its LEF pins, with a typical-only timing view derated by 10% at SS and FF. Paths through it are estimates."
   LVS, "The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. At the top each tile is traced to its pins only."
   timing, "The top's sign-off times each tile by its Liberty view, and flat timing covers the tiles in place. One set of RC rules serves the slow and the fast corner."
   equivalence, "Compared with ``scan_en`` at 0 only, and the scan outputs are not compared."
   crossings, "Structure only, with Gray coding, pulse widths and data stability left to the testbench."
   power and drop, "Activity without cell delays, SRAM power from its Liberty view and the specification's 1.5 mW, static drop only."
   scan, "The scan bench checks shift only. Capture and the chains' timing are not simulated."
   views, "The views' netlists were neither simulated nor compared for equivalence, and the LVS netlists have not been through LVS."

Release 1.0's run record lists every check with its figures.
