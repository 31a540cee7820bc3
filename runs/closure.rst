===========================
Closure: scan_en and checks
===========================

This record covers the runs between the first signed-off layouts of both
levels (commit ``138cc17``) and the clean rebuild of the release: timing
of ``scan_en``, the track usage of the band, and a first clean rebuild
that showed two faults in ``make signoff`` itself.

scan_en timed in shift
======================

Both sign-off modes held ``scan_en`` constant and the tile's flow put a
false path on it, so the tree from the port to some 37,000 scan-enable
and clock-gate test pins was sized for slew alone. We now leave
``scan_en`` free in ``shift`` with the 3 ns shift port budget at the top
(4.5 ns at the tile, with the 1.5 ns of route across the band), and time
it against both clocks, because it reaches registers of both.

Freeing it on the routed tile of ``138cc17``, timed alone in sta, showed
two things:

.. code-block:: text

   scan_en (input port clocked by core_clk) -> u_ring.shift_q[8]/SE (ring_clk)
      1017.2   max_delay         -4119.5   slack (VIOLATED)
   u_correct.feed_i_q[6]$_SDFF_PP0_/SE   hold at SS   -38.92 (VIOLATED)

A launch against ``core_clk`` into the ring chain's registers fell under
the 1017.25 ps bound that the SDC puts on the functional crossings, and
the tree had never been repaired for hold. We first cut the launches
into the other clock's registers with false paths through ``scan_en``.
Sign-off's ``constrained`` check failed on that, since it wants every
path between the clocks bounded:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
     fail crossings/shift: core_clk to ring_clk: no bound on the paths to
     u_ring.request_q$_SDFFE_PP0P_/SE, u_ring.shadow_q[0]$_DFFE_PP_/SE and 213 more;
     ring_clk to core_clk: no bound on the paths to core_reset_q$_DFF_P_/SE,
     enabled_q[10]$_SDFF_PP0_/SE and 3420 more

We then bounded such a launch by the shift period (``set_max_delay
10000 -ignore_clock_latency -through scan_en``). The tile passed with
that, but at the top the ``exceptions`` check found that neither bound
matched a path, in the early sign-off of the placed top as in the full
one:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
     fail paths: 2 of 17 exceptions match no path in any mode: set_max_delay at
     constraints/dstx_top_shift.sdc:99, set_max_delay at constraints/dstx_top_shift.sdc:100

``scan_en`` is now launched from ``core_clk`` with the 3 ns budget, and
its paths into ``ring_clk`` registers are bounded by the shift period
from the port (``set_max_delay 10000 -ignore_clock_latency -from
scan_en -to ring_clk``). A second, minimum-only input delay from the
ring clock's edge keeps a hold check at the ``ring_clk`` registers
(+46.0 ps at FF in the tile). With these constraints ``slack``,
``constrained``, ``exceptions`` and ``sdc`` passed at both levels on
the ``aa1b9b6`` layouts. The flows of both levels time ``scan_en`` as ``shift`` does, with ten
functional cycles for the shift period and the input delay raised by the
172.5 ps that ten cycles exceed 10 ns, so the tree gets exactly the shift
budget. The tile's views are written without that multicycle, so their
``scan_en`` arcs are the tree's own.

.. list-table:: Routed reports of each layout (``route_*.rpt``)
   :header-rows: 1

   * - Layout
     - Tile setup SS
     - Tile hold FF
     - Top setup SS
     - Top hold FF
     - scan_en setup SS, tile / top
     - scan_en hold FF, tile / top
   * - ``138cc17``, scan_en not timed
     - +46.9
     - +8.5
     - +37.5
     - +3.9
     - not timed
     - not timed
   * - ``8f46e5b``, false paths across
     - +45.9
     - +8.5
     - +36.6
     - +10.0
     - +4370.2 / +2006.3
     - +18.9 / +52.4
   * - ``aa1b9b6``, bounded by the shift period
     - +21.7
     - +7.4
     - +41.9
     - +10.1
     - +4480.5 / +1746.8
     - +19.2 / +29.4

Slacks are in ps. The tile's worst setup path moved to an HB2 product
register after the change: the repair behind the tree took other choices
once the exceptions changed, and the modulator loop's setup slack in the
slice report fell from +63.9 ps to +30.6 ps at SS. The top's core taps match within 17.7 ps at
SS (limit 20 ps).

Flat timing of the ``8f46e5b`` layouts (``build/flat_dev``) passed in
both modes at every corner: setup +56.8 ps at SS and hold +9.0 ps at FF,
with hold inside a tile at +9.7 ps, so timing the tile flat cost it no
hold against the tile alone.

Track usage of the band
=======================

``make track-usage-top`` reads the routed DEF and counts, per layer, the
share of track length that signal wires, supply straps and the SRAMs'
obstructions take in the band (the die's south edge to the tiles' south
edge, full width) and over the SRAMs. It fails when a layer of the band
is over 90% used, and it failed as it must with the limit set to 20%
(``FAIL most used in the band: M2 at 27.3%; 4 layer(s) of the band over
20%``). On the ``aa1b9b6`` top:

.. code-block:: text

   region           layer direction      track um      used um  used %  free %
   band             M2    horizontal       725800       196469    27.1    72.9
   band             M3    vertical         778302       198498    25.5    74.5
   band             M4    horizontal       584079       135262    23.2    76.8
   band             M5    vertical         583726       150244    25.7    74.3
   band             M6    horizontal       438208        85519    19.5    80.5
   band             M7    vertical         437771        63452    14.5    85.5
   over the SRAMs   M5    vertical          58464        23626    40.4    59.6
   over the SRAMs   M6    horizontal        43940        10078    22.9    77.1
   over the SRAMs   M7    vertical          43848          649     1.5    98.5

The SRAMs obstruct M1 to M4 over their whole outline. The most used
30 um window of the band is 41.1% used (M2 at x = 300 um), and M6, the
layer that was tightest in global routing, at most 35.9%. No layer needs
wires moved off it, and a metal-only ECO has at least 55% of every band
layer's tracks free in any window.

First clean rebuild
===================

``make -k signoff`` on a fresh clone of ``aa1b9b6``, with ``build/`` an
empty folder, built both levels to GDS, ran the tile's sign-off and the
own checks in 22 minutes on 8 threads. Two faults of the target showed:

* The tile's sign-off passed every check but ``record``, whose figures
  had moved with ``scan_en`` now timed in ``shift`` (timed endpoints
  18,117 against 14,480 recorded, exceptions 11 against 10). The run must
  renew ``runs/signoff.csv`` with ``--record``. Since the tile's target
  failed, make did not start the top's.
* The floorplan checks read the placed DEFs, which only ``make
  place-tile`` and ``make place-top`` wrote, so both stopped on a missing
  file, and the rest of the checks in the same recipe never ran.

The own checks are now targets of their own under ``signoff-checks``, so
``make -k`` reaches each of them, and the floorplan checks make their
DEFs first.
