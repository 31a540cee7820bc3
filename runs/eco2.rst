=======================================================
ECO 2: the idle pattern on a quiet lane (release 1.4)
=======================================================

Release 1.4 is release 1.3 with one functional change, made in metal and
via layers alone on release 1.3's routed tile and top with release 1.3's
spare cells. A lane that carries no modulator output now shows the
pattern 1, 0, 1, 0 in time (``ser_data`` bits 4k and 4k+2 at 1, the
tile's bits 0 and 2) wherever it showed 0: from the 6th edge of a core
reset, through it until the first sample's bits reach the output
register, and in the four cycles of every frame taken with the tile's
``enable`` at 0. A period-two pattern has no DC and all its energy at
1.966 GHz, so the AC-coupled serializers keep their baseline and nothing
lands at the carrier.

The RTL change is two reset values (``eco/idle_pattern/idle_pattern_rtl.patch``):
the tile's mixer register loads ``4'b0101`` where it loaded 0, and so do
the top's lane registers in reset. The model, bench and tests patches
beside it make the same change in the reference and check it, and make
applies all four to a copy of release 1.3's sources in ``build/eco2/src``.
Release 1.3's files are not touched, and ``make`` still rebuilds its
databases, from which the ECO starts.

The ECO
=======

One script a level (``eco/idle_tile.tcl``, ``eco/idle_top.tcl``, with
the procedures of ``eco/idle_common.tcl``) works on release 1.3's
``6_final.odb`` and finds everything by query:

* the output register behind each changed port, through the port's
  buffers and inverters, and the value its D must hold in a quiet cycle;
* the register's D logic, and the nets of the clear logic (the core
  reset and, in the tile, no modulator output), found by truth table
  among the nets near the clear registers;
* the nearest group, from the spare map and the database, that holds an
  unused INVx2 and NAND2x1 (or NOR2x1) for each changed bit.

The new D is the old D logic's output ORed with the clear, an inverter
and a NAND2 a bit. Where the register's D net has no wiring on M5 or
above, the D pin moves to the NAND2's output, as the plan has it. Both
tile D nets and 15 of the top's 16 run on M5 to M7 from the modulators
or the tile pins down to the registers, and a net that loses a pin is
routed again where it leaves it. So the script puts the new logic where
that net keeps its wiring:

.. list-table:: Where the new logic goes in
   :header-rows: 1

   * - Level, bits
     - D net
     - New logic
   * - tile, bit 2
     - ``net336``, M1 to M6, from buffer ``rebuffer339``
     - ahead of the buffer: the NOR3's output ``_05834_`` feeds the
       inverter, the NAND2 drives the buffer's input
   * - tile, bit 0
     - ``_05830_``, M1 to M5, from AND2 ``_21721_`` of the decision and
       the run net
     - ahead of the AND2: the decision's copy ``_05827_`` feeds the
       inverter, the NAND2 takes the run net and drives both AND2 inputs
   * - top, bit 2 of lane 0
     - ``_11295_``, M1 to M3
     - at the D pin, as planned
   * - top, the other 15 bits
     - AND2 output to the register, M1 to M7
     - the D net keeps its wiring and register and takes the NAND2 as its
       driver; the AND2 feeds the inverter on a short net of its own

The modulators' decision nets take no load. Each changed bit's new D is
checked by truth table against the old D and the clear before anything
is written, and the run table of the clear nets is checked against the
clear registers.

Spares used
-----------

.. list-table:: Spare cells used (the distance is from the spare to the register it serves)
   :header-rows: 1

   * - Level
     - Group
     - Cells
     - Registers, distance
   * - tile
     - 21
     - ``spare_g21_inv0``, ``_nand0`` (bit 0); ``spare_g21_inv1``,
       ``_nand1`` (bit 2)
     - ``ser_q[0]`` 70.6 and 70.1 um; ``ser_q[2]`` 73.0 and 72.4 um
   * - top, lane 0
     - 57
     - ``inv0``, ``nand0`` (bit 0); ``inv1``, ``nand1`` (bit 2)
     - 36.6 and 37.1 um; 13.6 and 13.0 um
   * - top, lane 1
     - 67
     - the same four cells
     - 15.9 and 15.4 um; 19.7 and 19.1 um
   * - top, lane 2
     - 77
     - the same
     - 26.7 and 26.2 um; 36.1 and 36.4 um
   * - top, lane 3
     - 87
     - the same
     - 30.3 and 29.8 um; 19.0 and 18.4 um
   * - top, lane 4
     - 97
     - the same
     - 21.0 and 20.5 um; 36.4 and 35.8 um
   * - top, lane 5
     - 107
     - the same
     - 41.5 and 41.0 um; 26.1 and 25.5 um
   * - top, lane 6
     - 117
     - the same
     - 39.9 and 39.4 um; 38.0 and 37.5 um
   * - top, lane 7
     - 127
     - the same
     - 44.7 and 44.2 um; 38.5 and 37.9 um

The spares stand next to the D logic, not the registers, because that
is where the new logic joins: the group nearest the lane's AND2 gates is
1.6 to 9.1 um from them, and the tile's group 8.9 um from its AND2 and
buffer. The full list with each pin's net is the ``use`` and
``connections`` columns of release 1.4's spare maps
(``spare_map.csv`` beside each ECO database, and ``spare/`` in the
views).

Routing
-------

The changed nets are routed in a scratch session read from the patched
DEF (``eco/idle_route.tcl``). Every other net is made special, its wiring
copied into special wiring shape by shape, so the router holds it as
fixed metal. The global router's layers end at M4. A changed net keeps
its old wiring, which the router trims where no pin needs it and joins
to the new pins. A clear net with wiring on M5 or above only gains pins:
it is held whole, and each new pin gets a tap net to the nearest old pin
of the net on a standard cell (5.4 to 7.2 um away at the top), whose
wiring the splice (``eco/splice_nets.py``) adds to the net. The changed
nets' wiring then goes from the spliced DEF into the patched database
(``eco/idle_finish.tcl``), and the flow's final report, extraction and
GDS follow.

.. list-table:: Changed nets, from the script's report (``eco2_nets.txt``)
   :header-rows: 1

   * - Level
     - New
     - Existing
     - Existing with wiring on M5 or above
     - Layers of the new wiring
   * - tile
     - 4
     - 4 (``_05827_``, ``_05829_``, ``_05834_``, tie net
       ``spare_g21_low``), all on M1 to M3
     - none
     - M1 to M4
   * - top
     - 32
     - 32: 15 D nets that take a new driver, lane 0's D net ``_11295_``,
       8 clear nets that gain two inputs, 8 tie nets
     - the 15 D nets and the 8 clear nets, whose wiring on M5 and above
       is kept whole
     - M1 to M4

The routes left no violation and no antenna. The comparison of each
level's GDS with release 1.3's, layer by layer over the flattened top
cell (``make eco2-masks``), reads:

.. list-table:: Mask layers that differ from release 1.3
   :header-rows: 1

   * - Level
     - Changed
     - Unchanged
   * - tile
     - M2, V1, V2, M3, V3, M4 (15, 20, 15, 12, 10 and 5 polygons of XOR)
     - M1, V4 to V9, M5 to M9, and every base layer (34 layers read)
   * - top, tiles included
     - M2, V1, V2, M3, V3, M4 (261, 328, 270, 206, 148 and 75)
     - M1, V4 to V9, M5 to M9, and every base layer (45 layers read)

Runs that decided the method
----------------------------

The first edit moved each D pin as the plan has it and routed the
changed nets in the scratch session with the router's layers as the
flow's and ``set_net_routing`` at M2 to M4. The tile's two D nets lost
the end of their M5 runs, because the new load stood 5 um from where the
run came down to the register, so the frozen M5 and V4 would fail. With
the new logic ahead of the driver, the tile changed only nets on M1 to
M3. At the top the same first edit, and a second with the global router
held at M4 but clear nets taken below M5 wherever they lay, added 135 to
172 shapes on M5 to M7: the router took a 27 um branch to a far clear net
over M6, and a clear net that also feeds a tile pin on M5 stopped the
global router at M4 (GRT-0029). With the D nets given a new driver and
the clear nets held whole with tap nets, no shape on M5 or above
differs.

The first database was read from the spliced DEF, which put VDD and VSS
first among the ports, so the tile's LEF listed them first and differed
from release 1.1's. Encoding the changed nets' wiring into the patched
database keeps the release's order, and the LEF is equal byte for byte.

Before and after
================

Release 1.3's figures come from its routed levels and sign-off runs,
release 1.4's from the ECO layouts in the recording runs of
``dstx_tile-eco2`` and ``dstx_top-eco2`` and the own checks of the same
build (commit ``7e47564``). Route reports time one mode at one corner a
session with the flow's extraction, sign-off with its own.

.. list-table:: Worst slack by mode and corner, route reports (ps)
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile ``func``, 1.3 / 1.4
     - 34.2 / 34.2
     - 188.6 / 188.7
     - 215.5 / 215.5
     - 29.2 / 29.3
     - 17.3 / 17.3
     - 8.2 / 8.2
   * - tile ``shift``, 1.3 / 1.4
     - 801.7 / 801.7
     - 877.9 / 877.9
     - 917.2 / 917.2
     - 29.2 / 29.3
     - 17.3 / 17.3
     - 8.2 / 8.2
   * - top ``func``, 1.3 / 1.4
     - 85.7 / 85.7
     - 222.5 / 221.8
     - 292.4 / 292.4
     - 40.5 / 40.5
     - 23.2 / 23.2
     - 10.1 / 10.1
   * - top ``shift``, 1.3 / 1.4
     - 242.8 / 242.8
     - 465.3 / 465.3
     - 582.5 / 582.5
     - 40.5 / 40.5
     - 23.2 / 23.2
     - 10.1 / 10.1

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - sign-off setup at SS, hold at FF
     - tile +51.1 / +8.7 ps, top +106.4 / +9.2 ps
     - tile +51.1 / +8.7 ps, top +106.4 / +9.2 ps
   * - loop slack, slice report
     - +50.3 ps, 216 registers at 0.000 um
     - +50.3 ps, 216 registers at 0.000 um
   * - the top's share of a lane path, worst of 32 (limit 300 ps)
     - -12.7 ps (``ser_data[10]`` and ``[13]``)
     - 72.9 ps (``ser_data[10]``): pin to D 129.4 ps, of it two
       gates and the NAND2x1's slower edge on the long D net
   * - lane path slack at SS, worst
     - 717.9 ps
     - 632.3 ps
   * - power at TT with the workload, top (tile)
     - 71.65 mW (3.61 mW)
     - 71.68 mW (3.61 mW)
   * - static drop, worst rail
     - tile 0.209%, top 1.250%
     - tile 0.209%, top 1.251%
   * - flat timing, eight tiles
     - setup +50.7 ps at SS, hold +8.6 ps at FF
     - setup +50.7 ps at SS, hold +8.6 ps at FF
   * - skew, tile and across the hierarchy
     - 10.0 ps, 47.9 ps
     - 10.0 ps, 47.9 ps

The lane share counts the path from the tile's ``ser_data`` pin to the
register's D, the register's setup and the uncertainty, less the capture
clock's lead over the launch clock at the tile's clock pin, with
reconvergence credit, at SS in ``func`` (``eco/lane_share.tcl``, ``make
eco2-lane-share``). Both the pin-to-D delay and the setup grew, because
the NAND2x1 now drives the long D wire (117 ps of slew at D on lane 0).

Checks
======

.. list-table:: Own checks on the ECO layouts (``make eco2-checks``, ``make eco2-signoff-views``)
   :header-rows: 1

   * - Check
     - Result
   * - placement against release 1.3's routed layouts, every cell
     - PASS at both levels (40,317 and 127,892 cells); fails, as it
       should, on a copy with one spare moved. The floorplan checks pass
       on release 1.3's placed levels, which the ECO keeps.
   * - scan shift, every chain of both routed levels
     - PASS, 29 chains
   * - four-state reset, latency
     - every ``ser_data`` bit known and at the pattern after reset; L = 24
       on all eight lanes
   * - the main bench's reset runs from random start states
     - six runs pass
   * - skew, SLVT share, track usage, clock slew by mode and corner
     - 10.0 and 47.9 ps; 1.8% and 3.1%; M2 at 27.1%; no clock pin over
       the limit
   * - slice report
     - PASS, loop +50.3 ps
   * - spare check with the used list
     - PASS at both levels (4 and 32 used spares, every listed pin on its
       net, every other spare as in release 1.3); fails, as it should,
       on a used spare with a pin off its net and on a rewired spare that
       the map does not list
   * - after the ECO, no bar
     - a complete group within 14.36 um (mean 5.62) of every tile cell and
       23.09 um (mean 9.92) of every top cell; an unused inverter within
       13.74 and 23.36 um, an unused NAND2 within 14.23 and 23.49 um
   * - flat timing, eight ECO tiles, both modes at every corner
     - PASS, setup +50.7 ps at SS, hold +8.6 ps at FF
   * - mutants of the idle pattern
     - 15 of 15 killed by main bench runs
   * - views and their check
     - PASS (``build/views/eco2``), the tile LEF equal to release 1.1's
       byte for byte and both spare maps with their used list
   * - patched model's tests, with the vectors
     - 46 pass

Sign-off of the recording runs: ``dstx_tile-eco2`` SIGNOFF PASS with 28
checks and ``dstx_top-eco2`` with 30. The ``frozen`` check passes at
both levels (17 items each, M5 to M9 and V4 to V9 among them), and the
goals read 0 cells added, removed, resized and moved, 8 nets rerouted in
the tile and 64 at the top, each at its ceiling. Equivalence holds
against the patched RTL's synthesis, and the rtl check against the
patched RTL. Sign-off's mutants leave the tile's five survivors of
release 1.1 (31, 101, 103, 104, 111) and none at the top.

.. code-block:: text

   SIGNOFF PASS dstx_tile-eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dstx_top-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       17 of 17 items passed
   figures (top): power_mw=71.681 setup_slack_ns=0.10641 hold_slack_ns=0.009214

Open
====

* The plan moves each D pin to the new logic. That holds for one bit of
  the 18. The tile's two bits take the new logic ahead of the D net's
  driver, and 15 of the top's take it as the D net's new driver,
  because those D nets run on M5 to M7 and would lose that wiring.
* A changed clear net with wiring on M5 and above keeps it whole and
  gains a tap net to its nearest old pin, merged in the splice. In the
  scratch session the tap's pin is shared with the held net, which the
  router reports as 16 M1 shorts and 16 M1 areas there. After the
  merge the net is one, and sign-off's routing check and the router's
  own check of the spliced DEF find nothing.
* After the ECO the top's worst distance to a complete group is
  23.09 um, over the 15 um rule of release 1.3, because eight groups
  now have used cells. It has no bar.
* The bench's enable-phase check rests on every update fitting one
  sample boundary of a two-cycle window, and mutant 12 is first killed
  by the older enable toggles of the same run. The two tiles disabled in
  ``test_mode`` and the ring reset's first-cycle case have no mutant of
  their own. The idle-pattern mutants run in the project's four-state
  simulator, not in sign-off's.
* Release 1.1's tile mutant survivors 31, 101, 103, 104 and 111 remain.

Release run
===========

One ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` on a
fresh clone with ``build/`` empty built releases 1.0 to 1.4 in three
streams, release 1.4's ECO after release 1.3's levels in the third, and
gave SIGNOFF PASS with the release bars on all ten configurations
(tiles 27, 28, 27, 27 and 28 checks, tops 29, 30, 29, 29 and 30, for releases 1.0 to 1.4), with
every own check of each release passing on its routed layouts, flat
timing and the views' checks of all five releases, and make's exit 0. It
took 13,066 s (3 hours 38 minutes, 18:22 to 21:59), beside one CI run.

The clone was made at commit ``4f48d46`` and moved forward twice while it
ran, each time before any step read what changed: at 19:28 to
``7e47564``, which adds the two ECO configurations' rows to
``runs/signoff.csv`` (their recording runs had not finished when the
clone was made; ECO 2's sign-off started at 20:33), and at 19:42 to
``77d546c``, which changes the README and ``eco/idle_views.py``, read
only by release 1.4's views at the very end. So the run is that of
commit ``77d546c``. Later commits change documents only.

.. code-block:: text

   SIGNOFF PASS dstx_tile-eco2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS func slow: setup +50.7 ps, hold +30.1 ps, 0 nets without parasitics
   PASS lef/release: build/views/eco2/dstx_tile.lef (10292 bytes) byte for byte: same as .../eco1/tile/.../dstx_tile.lef
   SPARE ECO2 BAD INPUT PASS: the check failed on both bad inputs as expected
   ECO2 MUTANTS 15 of 15 killed in 104 s

Every figure of release 1.4 equals the recording runs' above.
