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

.. list-table:: Flat timing, worst slack in ps (``build/flat``)
   :header-rows: 1

   * - Mode, corner, check
     - Inside the top
     - Inside a tile
     - Between levels
   * - ``func`` SS setup
     - +48.9
     - +60.1
     - +369.8
   * - ``func`` SS hold
     - +38.5
     - +33.9
     - +95.5
   * - ``func`` FF hold
     - +9.4
     - +9.7
     - +39.9
   * - ``shift`` FF hold
     - +9.4
     - +9.7
     - +34.6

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
the runs wrote them. ``make -k flat-timing views views-check`` in the
same build then passed, as above. Since ``c0e395a`` flat timing and the
views run in a make of their own once both sign-off runs are done.

Not checked
===========

DRC covers the sampled windows only. The SRAMs are black boxes in DRC
and LVS, and their timing is the typical view, derated by 10%. The
clock gate rate run is an extra bench and does not count at a release,
so at the release the tile's control mutants stand at 75% (limit 70%).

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
