=====================================
Mutant 10 of the top at a release
=====================================

Mutant 10 of the top's draw holds the enable of the last HB1 stage's
clock gate at 1 in tile 6, I rail. The stage registers HB1's centre and
odd outputs (and, in release 1.1, the clamp bit beside them), so with the
gate open it loads on every edge instead of once a frame. The gate run
(`bench_gates.rst`_) catches it, but that run is an extra bench, and at a
release only the design's own bench counts. There it is the one survivor
of 30, which is within the bar of 26:

.. code-block:: text

   10,all,survived,,rtl/common/dstx_clock_gate.sv:9: u_tile[6].g_rail[0].u_hb1.g_gated.g_gate[4].u_gate.enable stuck at 1 at pin ENA of u_tile[6].g_rail[0].u_hb1.g_gated.g_gate[4].u_gate.u_icg

Does it change an output?
=========================

Only when ``scan_en`` rises while data flows. HB1's output stage loads
4 edges after the stage's input load, and HB2 is its only reader. HB2
takes the centre on the next edge and the odd output 2 edges after that.
The odd output and the clamp bit come from the group sums, which load
one edge before the output stage and then hold for the rest of the frame,
so the open stage reloads the same values on every edge. The centre
comes from the delay line and does change early, 3 cycles in 4, but
never on an edge where HB2 takes it. A core reset clears every stage,
with the gate open or not. With ``scan_en`` high every gate opens, and
the sums can then change with no load of the output stage behind them.
The mutant passes on the new sum while the design keeps the old one, and
HB2 reads the difference into ``ser_data``.

The specification holds ``scan_en`` at 0 in ``func`` and gives no
``ser_data`` for ``shift``. The RTL has no scan chains, so raising
``scan_en`` also scrambles the design's own lanes. A check of specified
port behaviour therefore has nothing to test, and we added no test to
the main bench. Sign-off sets aside a mutant that shows only when a gate's
test pin rises, but its analysis did not do so here. Its log for mutant
10 ends ``Output 1 of miter "spread" was asserted in frame 31``, and the
whole-design proof left an empty log.

We checked the claim in the build folder, for this trial only, on a copy
of HB1 in which each gate is a load enable. A register beside it loads
the output stage's next values on every edge, as the mutant does.
In front of it we put the chain buffer's phase counter and the tile's
reset register and frame pipeline, as the top drives them. The
assertions compare the two output stages when HB2 takes each output,
and the clamp bits in every cycle outside reset. The multiplier outputs
are free values in every cycle, since the claim rests on when the stages
load.

.. list-table::
   :header-rows: 1

   * - Case (SymbiYosys, yices)
     - Result
   * - release 1.0, ``scan_en`` at 0
     - proved by k-induction (step 17)
   * - release 1.1 with clamp bits, ``scan_en`` at 0
     - proved by k-induction (step 17)
   * - any frame strobe pattern, ``scan_en`` at 0
     - proved by k-induction (step 17)
   * - ``scan_en`` free, exact products
     - counterexample at step 15 (odd output 0 against 52)
   * - centre compared one edge later (sanity)
     - counterexample at step 42

With ``+signoff_mutant=10``, all ten runs of the main bench print ``BENCH
PASS``. The releases 1.1 and 1.2 configurations build the same HB1, so
the proof covers ``dstx_top-eco1`` and ``dstx_top-f1106`` as well.

Runs
====

``--release`` cannot be combined with ``--only``:

.. code-block:: text

   SIGNOFF ERROR: a release runs every check: drop --only

So the mutant check ran alone three times. First on ``dstx_top.toml``
and ``dstx_top-eco1.toml`` as they stand, and then on a copy of
``dstx_top.toml`` in the build folder without the extra bench, which
counts as a release does. The bench and draw are unchanged, so there is
no after column.

.. list-table::
   :header-rows: 1

   * - Configuration
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - ``dstx_top``
     - 30 of 30, 10 and 25 by the gate run, 93.3% by the main bench
     - 19 of 20, 99 by the gate run, survivor 104, 90.0% by the main
       bench
   * - ``dstx_top``, main bench only
     - 29 of 30, 25 set aside, survivor 10
     - 20 of 20, 99, 104, 111 and 113 set aside
   * - ``dstx_top-eco1``
     - 30 of 30, 10 and 26 by the gate run, 93.3% by the main bench
     - 20 of 20, 100 by the gate run, 105 and 112 set aside, 95.0% by the
       main bench

Survivor 104 of the first run is chain 7's read enable, which the last
run set aside by rule, as in `bench_gates.rst`_. ``signoff lock``
printed LOCK PASS, and ``--only lock,design,bench,coverage`` passed all
four checks on both levels (SIGNOFF PARTIAL). We made no full
release run, no mutant run of ``dstx_top-f1106``, and no proof of the
whole top.

The gate run stays the real check of this gate. The HB1 proof could also
become one of the project's own short checks, beside the four-state
reset check, so that any change to the half-band or the frame pipeline
runs it again.

.. _bench_gates.rst: bench_gates.rst
