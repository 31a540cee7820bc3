=========================
ECO 1: clip flags (1.1)
=========================

ECO 1 adds a sticky clip flag per rail to each tile's status (bits 104
and 105 of the tile segment, a 930-bit ring). It was made as a scripted
stage on release 1.0's routed tile, and the top kept release 1.0's
routed database. The figures of the sections up to the mutants come from
the build of this record, in which ``build/`` started empty and release
1.0's layouts were rebuilt from commit ``50d4c5d`` before the ECO ran on
them. The section "Release 1.1: one clean make signoff" gives the clean
``make -k signoff`` of commit ``a9fe873`` that first signed release 1.1
off. The bench gained checks after it, and the last section gives the
clean run of commit ``563d5b8`` with them. Both rebuilt the same layouts.

How the ECO was made
====================

A new synthesis of the patched RTL matches the release only at registers
and ports, so the ECO takes nothing from it but the names of the new
registers. Each stage's clamp was found in the release netlist itself.
``eco/find_range_tests.py`` simulates the input cone of each stage's
output register on 4,096 random values of the stage's last registers,
keeps the nets that only ever rise (or fall) with a clamp, and picks the
one or two nearest the register that give the clamp exactly. Every stage
had two such nets one gate from the register, the synthesizer's
positive and negative saturation selects:

.. code-block:: text

   rail 0 correction clamp in 1891 of 4096 vectors: +net334 -_07723_ (depth 1,1)
   rail 0 hb1        clamp in 3061 of 4096 vectors: -_16461_ +_16451_ (depth 1,1)
   rail 0 hb2        clamp in 2100 of 4096 vectors: +_18681_ -_18686_ (depth 1,1)
   rail 0 hb3        clamp in 1666 of 4096 vectors: -_21572_ -_21580_ (depth 1,1)
   rail 1 correction clamp in 1832 of 4096 vectors: +net334 -_07723_ (depth 1,1)
   rail 1 hb1        clamp in 3040 of 4096 vectors: -_17175_ +_17181_ (depth 1,1)
   rail 1 hb2        clamp in 2159 of 4096 vectors: +_19852_ -_19857_ (depth 1,1)
   rail 1 hb3        clamp in 1684 of 4096 vectors: +_21485_ -_21478_ (depth 1,1)

``eco/tile_eco.tcl`` then builds, on ``6_final.odb`` of the release:

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Gates
     - Built where
   * - clamp of each stage and rail
     - 8, on the output register's own leaf clock net
     - 15: an ``OA21x2`` of the two range test nets and the stage's
       clear, with an inverter on a falling net; the two correction
       flops share theirs
     - beside the stage's output register
   * - flags ``clip_i_q``, ``clip_q_q``
     - 2, on a free-running ``core_clk`` leaf
     - 6: the clear (core reset or the frame's ``status_clear``), the AND
       of the four clamp outputs and the set-or-hold gate
     - between the rail's clamp flops (new logic, since no flag exists)
   * - synchronizers into ``ring_clk``
     - 4, on the overload synchronizers' leaf nets
     - 4 ``NOR2x1`` with the ring reset
     - beside the overload synchronizers
   * - shift bits 104 and 105
     - 2, on the shift clock's leaf net
     - 2 ``OAI22``, copies of bits 102 and 103's muxes
     - beside bits 102 and 103

Bit 103's serial input moves from the inverted ``ring_sdi`` to bit 104's
output, and bit 105 takes the inverted ``ring_sdi`` (ECO-2). Each new
flop follows a flop of its own clock net in that net's scan chain, and
takes that flop's leaf of the ``scan_en`` tree. The first try took
``scan_en`` from the port's own net, and shift hold at FF fell to 4.1 ps
at ``u_ring.u_clip_i_sync.stage_q[1]``; from the anchor's leaf it is
18.7 ps. Fill came out, all other cells were held, the detailed placer
placed the 43 new cells (one clamp flop 3.3 um from its register, the
rest nearer), fill went back, and the touched nets were routed again
incrementally:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO: 43 cells added, 108 nets touched
   Scan chain 0 on core_clk: 1705 flops
   Scan chain 1 on core_clk: 1705 flops
   Scan chain 2 on ring_clk: 219 flops

The chains had 1,700, 1,700 and 213 flops in release 1.0. The ECO tile's
LEF, written from the ECO database, equals the release's byte for byte.
The top's database was copied unchanged and streamed again with the ECO
tile's GDS.

Before and after
================

The tile's own routed reports, by mode and corner (``route_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup at SS, ``func``
     - +45.9 ps
     - +45.9 ps
   * - hold at SS, TT and FF, ``func``
     - +29.7, +17.2, +8.5 ps
     - +28.9, +16.6, +7.7 ps
   * - setup at SS, TT and FF, ``shift``
     - +769.7, +855.5, +903.2 ps
     - +769.2, +855.2, +902.9 ps
   * - hold at SS, TT and FF, ``shift``
     - +29.7, +17.2, +8.5 ps
     - +28.9, +16.6, +7.7 ps
   * - registers on ``core_clk`` and ``ring_clk``
     - 3,400 and 213
     - 3,410 and 219
   * - clock skew at SS, ``core_clk``
     - 10.4 ps
     - 10.1 ps
   * - placed cells and utilization (sign-off)
     - 20,804, 60.6%
     - 20,847, 60.8%
   * - cells added, removed, resized and moved
     - 
     - 43, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 
     - 119

Sign-off's own figures of the two tile runs (``dstx_tile`` with
``--release`` and ``dstx_tile-eco1`` with ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dstx_tile``
     - ``dstx_tile-eco1``
   * - setup at SS, hold at FF
     - +60.1 ps, +8.2 ps
     - +59.5 ps, +7.4 ps
   * - static IR drop, worst rail
     - 0.255%
     - 0.256%
   * - power at the workload, TT
     - 3.55 mW
     - 3.55 mW
   * - clock skew (sign-off's)
     - 12.2 ps
     - 12.2 ps

Both loops keep their slices: 216 registers at 0.000 um and the loop at
+63.4 ps at SS in the ECO tile's slice report.

Sign-off
========

Release 1.0's two configurations and ECO 1's tile were run on this
build, the ECO tile first with ``--record`` and then with ``--release``
(``runs/signoff.csv`` holds the recorded figures):

.. code-block:: text

   SIGNOFF PASS dstx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dstx_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dstx_tile-eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 107 s
   PASS  goals        6 of 6 items passed, 0 s

The top with the ECO tile (``dstx_top-eco1``) passed every figure check
in a recorded run of its own (bench, size, placement, routing, slack,
exceptions, constraints, power, frozen, goals), and then its whole run
with ``--release``, which read the ECO tile's run for ``levels``:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 295 s
   PASS  drc          3 of 3 items passed, 3954 s
   PASS  mutants      2 of 2 items passed, 4175 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dstx_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The top's figures are release 1.0's: setup +49.0 ps at SS, hold +9.3 ps
at FF, 70.57 mW at the workload (70.50 mW with release 1.0's tile).

The tile's ECO bench allows twelve runs, so ``clip`` and ``clip_clear``
join the release's ten and the three reset runs of the clip flags form a
bench of their own on the same top. At a release only the design's own
bench binds coverage and mutants: lines 100.0% and branches 98.0%, and
96.7% of all mutants and 75% of those in control logic, on the same draw
as the release. The control survivors are all in release 1.0's logic
(the half-band delay lines' flush and clear, the frame strobe's reset),
none in the ECO's.

The top's frozen check refuses a start that equals the final layout, and
the ECO top's DEF is release 1.0's byte for byte. The ECO top's DEF
therefore carries a first comment line that names its release, and the
check then compares the two layouts in full.

Own checks on the ECO layouts
=============================

.. code-block:: text

   LATENCY PASS L = 24 on all 8 lanes, limit 32
   RESET X 0 unknown values in 0 signals, 0 other faults, 594 core cycles checked after release
   PASS core_clk: 9117 top registers 469.7 to 520.0 ps, 8 x 3410 tile registers 156.9 to 167.0 ps after the pin; skew 53.1 ps across the hierarchy (limit 100), 10.1 ps inside the tile (limit 80)
   PASS ring_clk: 185 top registers 497.1 to 510.6 ps, 8 x 219 tile registers 90.6 to 99.3 ps after the pin; skew 42.9 ps across the hierarchy (limit 100), 8.7 ps inside the tile (limit 80)
   VT PASS SLVT share 2.3%, limit 35%
   SCAN SHIFT 3 chains, 3474 edges at 10.0 ns, seed 1, 0 failing
   Slice report on 6_final: 216 registers, worst distance 0.000 um (limit 2.0 um), 0 missing
   ECO1 MUTANTS 12 of 12 killed

Flat timing of the top with eight ECO tiles, from the ECO runs' netlists
and sign-off's parasitics, passes in both modes at every corner:

.. code-block:: text

   PASS func slow: setup +48.9 ps, hold +32.7 ps, 0 nets without parasitics
   PASS func fast: setup +255.1 ps, hold +9.0 ps, 0 nets without parasitics
   PASS shift fast: setup +678.7 ps, hold +9.0 ps, 0 nets without parasitics
     worst:      9.0 ps  u_tile[0]/u_ring.u_acknowledge_sync.stage_q[0]$_SDFF_PP0_/QN -> u_tile[0]/u_ring.shift_q[14]$_SDFF_PP1_/SI  (inside u_tile[0])

The scan shift through the top runs all 29 chains of the top with eight
ECO tiles. The four-state reset check also reads the new flags and the
correction's clamp registers.

Mutants of the new logic
========================

Twelve hand-written mutants of the new logic (``tests/cases/eco1_mutants``)
run against the ECO's clip runs and ``ring_reset``. The first bench
caught eleven. Mutant 12, a half-band clamp register that the core reset
does not clear, survived: every clamp in the bench came from a single
sample, so the register was already 0 when a reset came. ``clip_reset``
now drives a square wave that clamps HB1 on one rail in every frame while
the core reset is asserted, and catches it.

The views' check on release 1.1
===============================

On the build of this record the views' check failed on release 1.1's
views in two ways, and passed on release 1.0's:

.. code-block:: text

   FAIL boundary/hold/TT: worst 62.9 ps flat, 54.0 ps with the Liberty; 7 of 10 buses compared, 1 over their tolerance or unmatched
   FAIL signoff/dstx_tile: build/signoff/dstx_tile-eco1 (verdict PASS): 2 of 4 inputs are the views' own
   FAIL signoff/dstx_top: build/signoff/dstx_top-eco1 (verdict PASS): 2 of 9 inputs are the views' own

* The bus over its tolerance was ``ring_sdi``: the ECO tile's Liberty,
  written from the flow's own extraction of the ECO database, gave its
  hold at TT 3.0 ps from flat timing, which reads sign-off's extraction;
  the tolerance is 2.0 ps. The ECO tile's Liberty is now written after
  the tile's sign-off, from sign-off's extraction at each corner, one
  corner a session, by the release's abstract script unchanged. Release
  1.0's Liberty still comes from the flow's extraction, as its locked
  flow makes it.
* The release's check read the configuration of each level under the
  level's own name (``dstx_tile``, ``dstx_top``), whatever run it was
  given, and so compared the ECO runs' inputs with release 1.0's files.
  ``eco/views.py`` runs the release's manifest and check unchanged, with
  that one comparison reading the configuration that the run's report
  names, and fails a run of another level. As a bad input, the ECO
  views' target gives the check release 1.0's tile run in place of the
  ECO tile's, and passes only when the check fails there:

  .. code-block:: text

     FAIL signoff/dstx_tile: build/signoff/dstx_tile (verdict PASS): 2 of 4 inputs are the views' own

Release 1.1: one clean make signoff
===================================

A fresh clone of commit ``a9fe873``, with an empty ``build/`` inside it,
ran

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release

from 19:47 to 21:43 UTC on 2026-12-24 (1 hour 56 minutes, 8 threads a
run). It synthesized and laid out release 1.0's tile and top from
scratch, signed both off, ran every own check on them, flat timing and
release 1.0's views and their check; then made the ECO on the routed
tile, signed off the ECO tile, wrote its views from sign-off's
extraction, signed off the top with them, and ran every own check, flat
timing and the views' check on release 1.1. The make ended without an
error. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS dstx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dstx_tile-eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone stands outside the project's folder, so the lock check had no
locked files beside it and was not applicable there; ``signoff lock`` in
the project's checkout gives ``LOCK PASS`` (78 files). Every release run
passed ``record`` against ``runs/signoff.csv``. The ECO's own checks of
the frozen start and its goals:

.. code-block:: text

   dstx_tile-eco1 frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes; 0 frozen.except names that match no change
   dstx_tile-eco1 goals: cells_added 43 (at most 48), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 119 (at most 120)
   dstx_top-eco1 frozen: netlist, placement, clock_tree, pins, pin_order, outline, M1 to M9 and V0 to V8 0 changes
   dstx_top-eco1 goals: cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 0

Sign-off's figures of the release runs of this make:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dstx_tile``
     - ``dstx_tile-eco1``
     - ``dstx_top``
     - ``dstx_top-eco1``
   * - setup at SS, TT and FF, ``func`` (ps)
     - +60.1, +194.8, +224.1
     - +59.5, +194.7, +224.0
     - +49.0, +214.8, +264.3
     - +49.0, +214.8, +264.3
   * - hold at SS, TT and FF, ``func`` (ps)
     - +30.2, +17.6, +8.2
     - +29.0, +16.7, +7.4
     - +38.5, +20.9, +9.3
     - +38.5, +20.9, +9.3
   * - utilization, placed cells
     - 60.6%, 20,804
     - 60.8%, 20,847
     - 56.4%, 26,570
     - 56.4%, 26,570
   * - power at the workload, TT
     - 3.55 mW
     - 3.55 mW
     - 70.50 mW
     - 70.57 mW
   * - mutants, all and control
     - 100%, 80%
     - 96.7%, 80%
     - 
     - 96.7%, 100%

The tile's mutant draw on the ECO RTL left survivors 31 (the I rail's
HB3 second pair register takes its sum in place of 0 while the core
reset is applied, which differs only in the reset's first cycle, since
the reset clears the delay line at the same edge), 101, 103, 104 and 111.
All are in release 1.0's logic and none is in the ECO's; each differs
from the design only under a core reset of one or two cycles or a
disable of one sample, shorter than the specification allows (the record
"Clock gate rates in the bench", ``runs/bench_gates.rst``, argues 101 to
111 one by one). The proof that would have set 31 aside stopped
undecided after 8 time frames, so it counts as a survivor. No test was
added for these five; the reason is written here and in the README's
open items.

The own checks on release 1.1, from the same make:

.. code-block:: text

   RESET X 0 unknown values in 0 signals, 0 other faults, 594 core cycles checked after release
   LATENCY PASS L = 24 on all 8 lanes, limit 32
   Slice report on 6_final: 216 registers, worst distance 0.000 um (limit 2.0 um), 0 missing
   Loop setup at the slow corner: worst slack 63.4 ps
   PASS core_clk: 9117 top registers 469.7 to 520.0 ps, 8 x 3410 tile registers 156.3 to 166.5 ps after the pin; skew 52.2 ps across the hierarchy (limit 100), 10.3 ps inside the tile (limit 80)
   PASS ring_clk: 185 top registers 497.1 to 510.6 ps, 8 x 219 tile registers 90.7 to 99.4 ps after the pin; skew 43.5 ps across the hierarchy (limit 100), 8.7 ps inside the tile (limit 80)
   VT PASS SLVT share 2.3%, limit 35%
   VT PASS SLVT share 1.8%, limit 35%
   SCAN SHIFT 3 chains, 3474 edges at 10.0 ns, seed 1, 0 failing
   SCAN SHIFT 29 chains, 4620 edges at 10.0 ns, seed 1, 0 failing
   ECO1 MUTANTS 12 of 12 killed
   PASS func slow: setup +48.9 ps, hold +32.7 ps, 0 nets without parasitics
   PASS func typical: setup +204.4 ps, hold +18.3 ps, 0 nets without parasitics
   PASS func fast: setup +255.1 ps, hold +9.0 ps, 0 nets without parasitics
   PASS shift slow: setup +470.4 ps, hold +32.7 ps, 0 nets without parasitics
   PASS shift typical: setup +604.4 ps, hold +18.3 ps, 0 nets without parasitics
   PASS shift fast: setup +678.7 ps, hold +9.0 ps, 0 nets without parasitics

The skew check read 10.3 ps inside the ECO tile and 52.2 ps across the
hierarchy, where the build of this record read 10.1 and 53.1 ps. The ECO
tile's layout is the same in both (wire length 63,148.1 um, setup and
hold at every corner equal in sign-off). The check times the top with the
tile's slow Liberty, so the slew at each tile's clock pins follows the
Liberty's clock pin capacitance, and the tile's own pass starts from that
slew. Between the two builds the ECO tile's Liberty moved from the flow's
extraction to sign-off's, which took ``core_clk`` from 5.68 to 5.49 fF and
``ring_clk`` from 10.86 to 11.12 fF. On the clean run's layouts, with a
slow Liberty written from the flow's extraction as the first build wrote
it, the check gave:

.. code-block:: text

   PASS core_clk: 9117 top registers 469.7 to 520.0 ps, 8 x 3410 tile registers 156.4 to 166.7 ps after the pin; skew 52.6 ps across the hierarchy (limit 100), 10.3 ps inside the tile (limit 80)
   PASS ring_clk: 185 top registers 497.1 to 510.6 ps, 8 x 219 tile registers 90.6 to 99.3 ps after the pin; skew 42.9 ps across the hierarchy (limit 100), 8.7 ps inside the tile (limit 80)

The ``ring_clk`` line is the first build's exactly, so the Liberty
explains the ring clock, and 0.4 of the 0.9 ps across the hierarchy on
the core clock. The other 0.5 ps (the earliest tile register at 156.9
against 156.4 ps) was not traced, because the first build's databases
were not kept.

The views' check on release 1.1's views (``build/views/eco1``):

.. code-block:: text

   PASS annotation/flat and annotation/dstx_tile, dstx_top at SS, TT and FF: 0 nets or loaded drivers without parasitics
   PASS boundary/setup/SS: worst 370.0 ps flat, 370.7 ps with the Liberty; 6 of 10 buses compared, 0 over their tolerance or unmatched
   PASS boundary/setup/TT: worst 563.8 ps flat, 564.4 ps with the Liberty; 6 of 10 buses compared, 0 over their tolerance or unmatched
   PASS boundary/hold/TT: worst 62.9 ps flat, 53.7 ps with the Liberty; 7 of 10 buses compared, 0 over their tolerance or unmatched
   PASS boundary/hold/FF: worst 40.4 ps flat, 27.3 ps with the Liberty; 7 of 10 buses compared, 0 over their tolerance or unmatched
   PASS pins/lef_gds: 55 LEF pins, 55 GDS labels; only in the LEF: [], only in the GDS: []
   PASS pins/order/dstx_tile: 53 pins; sides out of the committed order: none
   PASS pins/order/dstx_top: 245 pins; sides out of the committed order: none
   PASS signoff/dstx_tile: build/signoff/dstx_tile-eco1 (verdict PASS): 4 of 4 inputs are the views' own
   PASS signoff/dstx_top: build/signoff/dstx_top-eco1 (verdict PASS): 9 of 9 inputs are the views' own
   PASS

``ring_sdi`` now holds 1.1 ps from flat timing at TT and 0.9 ps at FF,
``ring_sdo`` 0.2 and 0.3 ps. The same make's check of release 1.0's
views (``build/views``) passed every line as well, with both runs' inputs
4 of 4 and 9 of 9 the views' own.

Bench checks added after ``a9fe873``
====================================

The clean run of ``a9fe873`` left three gaps in the ECO's bench, none of
which a check failed on. No run observed the specification's last sample
reported when ``status_clear`` rises, no run drove the correction's
clamp in a disabled frame, and the twelve runs took 44 s together, over
the 40 s that sign-off asks for. Only ``eco/clip_flags_bench.patch`` and
the ECO's hand-written mutants changed. The RTL, the scripts and the
layouts are those of ``a9fe873``.

The bench was slow because every kept hypothesis of a chain copies its
model in every frame, and the simulator copies an unpacked array element
by element. The ECO's clip state (two 32-edge clamp arrays and a 32-edge
clear array) doubled that copy. It is now kept in packed vectors
shifted by one frame of edges, and the look-ahead at a ring read works on
the hypothesis itself instead of a copy. The flags are the same edge by
edge. Timed one run after another with the built bench on an idle
machine, the twelve runs took 37.7 to 44.6 s before and 24.5 to 29.1 s
after, in three alternating rounds.

A clamp in the last sample reported sets its flag in the window of frame
K - 1 only, and the window of frame K clears it, so the flag holds for a
single core cycle. The specification places that cycle: the flags after
the window of frame m hold from the 24th to the 25th ``core_clk`` edge
after the tile takes sample m, while the tile's ``ser_data`` shows the
model's cycle 4m + 2, one edge before the top's output register does.
``clip_clear`` now raises ``status_clear`` four times, twice on each
rail, with tile 2s clamping in the last sample reported (K + 3, K + 1, K
and K - 1 for the correction, HB1, HB2 and HB3) and tile 2s + 1 one
sample later. The update edge is placed by the run's calibration, and
one low phase of ``ring_clk`` is lengthened (6 to 10 ns, never shortened)
so that the next rising edge falls in the cycle that holds the flags
after window K - 1, or after window K in the second raise of each rail.
The capture two edges later must read the even tiles' flags set after
window K - 1, and every flag clear after window K, and the model's flags
after the same window must agree. Moving the edge one core cycle either
way failed the run. ``clip`` now also disables every tile and feeds one
sample per rail that takes the correction one LSB beyond its limit on
one rail and exactly to it on the other, so only that rail's flag may
set.

Four new mutants of the ECO's logic show what the new checks catch. The
column for ``a9fe873`` comes from ``tests/eco1_mutants.py`` run on a copy
of the RTL and bench patched by that commit's ``eco/`` (five runs each,
``ECO1 MUTANTS 0 of 4 killed``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench of ``a9fe873``
     - Bench now
   * - 13, the correction's clamp registers not loaded in a disabled frame
     - survives
     - caught by ``clip`` (disabled frames)
   * - 14, the clear window opens one frame early
     - survives
     - caught by ``clip_clear`` (window K - 1)
   * - 15, the flag takes a correction clamp only in its register's last cycle
     - survives
     - caught by ``clip_clear`` (window K - 1)
   * - 16, the clear window opens one frame late and ends on time
     - survives
     - caught by ``clip_clear`` (window K)

``make eco-mutants`` gave ``ECO1 MUTANTS 16 of 16 killed``. With the
longer ``clip_clear`` run (222,800 cycles against 112,100) the twelve runs
took 32.3 s one after another, and the bench's watchdog default rose from
200 to 300 us.

Release 1.1 with the added checks: one clean make signoff
=========================================================

A fresh clone of commit ``563d5b8``, with an empty ``build/``, ran
``make -k signoff SIGNOFF_FLAGS=--release`` from 00:24 to 02:29 UTC on
2026-12-25 (2 hours 5 minutes, 8 threads a run), with the same steps as
the run of ``a9fe873``. The make ended without an error:

.. code-block:: text

   SIGNOFF PASS dstx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dstx_tile-eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dstx_top-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ECO1 MUTANTS 16 of 16 killed

Every release run passed ``record`` against ``runs/signoff.csv``. The
ECO's twelve bench runs took 36.9 s together in the tile's sign-off and
32.0 s in the top's (``rtl_simulation_s``, 44.2 and 41.8 s in the run of
``a9fe873``), under the 40 s guide. Release 1.0's runs took 35.5 and
28.1 s, against 30.0 and 29.5 s before, so the machine's load moves
these figures by a few seconds. Apart from the bench's longest run
(222,834 cycles), sign-off's figures of all four runs equal those of
``a9fe873``'s run. The ECO tile's coverage (lines 100%, branches 98.0%)
and mutants (96.7% of all, 80% of control, survivors 31, 101, 103, 104
and 111 as before) are those of ``a9fe873``'s run. The layouts are the
same as in that run: the frozen tables, the ECO's goals (43 cells added,
119 nets rerouted), and every own check on both releases' layouts gave
the lines of the section "Release 1.1: one clean make signoff" exactly,
and so did the views' check of both releases and its bad input. Only the
ECO mutants' line differs, with 16 mutants in place of 12. The lock
check was not applicable in the clone; ``signoff lock`` in the checkout
gives ``LOCK PASS``.

Open items of release 1.1
=========================

These are the open items of release 1.1 as the README gave them before
the speed grade. A check fails on none of them.

* Five control and data mutants of the tile's draw on the ECO RTL
  survive (31, 101, 103, 104 and 111), all in release 1.0's logic. Each
  differs from the design only under a core reset or a disable shorter
  than the specification allows, so no test within the specification
  reaches them, and none was added (section "Release 1.1: one clean make
  signoff").
* The capture after the window of frame K in ``clip_clear`` reads every
  flag clear on a correct design. It was seen to catch a clear window
  that opens one frame late (ECO mutant 16), and that it catches a later
  one rests on reasoning only. The lengthened ring clock phase that
  places the capture was checked at the bench's one seed and clock
  period.
* The skew check read 0.6 ps less in the ECO tile's register arrivals
  in the clean run than in the ECO's first build, on the same layout.
  The move of the ECO tile's Liberty to sign-off's extraction explains
  the ring clock's figures and 0.4 of the 0.9 ps across the hierarchy on
  the core clock. The other 0.5 ps was not traced (section "Release 1.1:
  one clean make signoff").
