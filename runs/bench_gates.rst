=============================
Clock gate rates in the bench
=============================

The top's mutant check (`signoff_top.rst`_) left one survivor in its draw
of 30: mutant 10, the enable of the last HB1 stage's gate in tile 6 (I
rail) stuck at 1. With its gate open, that stage loads in every cycle, but
HB2 reads its centre and odd outputs only in the cycle after the regular
load, when they still hold the regular values. No port shows the fault,
and only the power changes. The tile's draw had set mutant 99 aside by
rule for the same reason: its HB2 gate's enable has the reset term
inverted, so the gate is open in every cycle outside reset.

We added a second form of the workload, ``+test=workload +gate_rates``. It
counts the pulses of every clock gate cell from the end of bring-up to
100 cycles after the last DFE word and compares each count with the rate
of the stage behind the gate: N / 4 for the correction and HB1 stages, N / 2
for HB2, a twentieth of the chain's accepted words for a staging FIFO
entry, and exactly the shift, capture and update edges for the ring
gates. The testbench's documentation gives the table and the tolerance.
The counter is bound into the kit's gate cell, so it finds the same 355
gates in the RTL, in the mutant check's flattened model and in the
netlists. The sign-off's design check holds the main bench to the ports
and failed the first version, which had the binding in ``dstx_tb``:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 23 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/dstx_tb.sv:1933 bind ICGx2_ASAP7_75t_R

The binding therefore stands in a file of its own, and the run is an
extra bench in both levels' sign-off configurations. The coverage and
mutant checks run it. The bench and gatesim checks do not, and at a
release only the design's own bench counts.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dstx_top.toml --only lock,design,bench,coverage``
     - SIGNOFF PARTIAL, lock, design, bench and coverage pass,
       ``bench_dfe_words_per_cycle=2``
   * - ``signoff run signoff/dstx_tile.toml --only lock,design,bench,coverage``
     - SIGNOFF PARTIAL, lock, design, bench and coverage pass,
       ``bench_dfe_words_per_cycle=2``
   * - the four-state bench of design.json's nine runs
     - 9 passed, 0 failed
   * - ``+test=workload +gate_rates`` in the four-state simulator, by hand
     - BENCH PASS, 355 gates
   * - ``signoff run signoff/dstx_tile.toml --only mutants``
     - PASS, 2 of 2 items
   * - ``signoff run signoff/dstx_top.toml --only mutants``
     - PASS, 2 of 2 items

The gate run prints, at both levels and in both simulators:

.. code-block:: text

   GATES 355 clock gates over 19361 cycles with 914 ring shifts and 1 updates
   FIGURE dfe_words_per_cycle 2.0000
   BENCH PASS

The check was seen to fail on two patched copies of the RTL, made in the
build folder for the trial only. With the last HB1 stage's gate held open
in every tile, both simulators give 16 errors, one for each of those
gates:

.. code-block:: text

   ERROR 19894.8 ns: gates: dstx_tb.dut.u_tile[7].g_rail[0].u_hb1.g_gated.g_gate[4].u_gate.u_icg.gate_monitor opened 19361 times in 19361 cycles, the HB1 expects 4840.25 within 1
   BENCH FAIL: 16 errors

With the Q result gate of the correction held closed, the lanes fail as
well, and the check names the gate:

.. code-block:: text

   ERROR 19894.8 ns: gates: dstx_tb.dut.u_tile[7].u_correct.u_result_q_gate.u_icg.gate_monitor opened 0 times in 19361 cycles, the IQ correction expects 4840.25 within 1

Given ``+gate_rates`` without the binding, the run fails instead of
passing with nothing counted:

.. code-block:: text

   ERROR 19894.8 ns: gates: 0 clock gates seen, 355 expected

Mutants
=======

The draw is unchanged, and each level's check ran on its own with
``--only mutants``. Mutant 10 of the top now fails the gate run with the
message above for ``u_tile[6]``. Mutants 25 and 99 of the top, the reset
term of an HB1 gate's enable stuck at 1, and mutant 99 of the tile, the
same term of an HB2 gate inverted, leave a gate open outside reset. They
had been set aside by rule and are now caught by the gate run, so the
mutants drawn in their places are no longer drawn. Before is the last
full sign-off of each level.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
   * - top, all
     - 29 of 30 caught, 25 set aside, survivor 10
     - 30 of 30 caught, 10 and 25 by the gate run
   * - top, control
     - 20 of 20 caught, 99, 104, 111 and 113 set aside
     - 19 of 20 caught, 99 by the gate run, 111 set aside, survivor 104
   * - tile, all
     - 30 of 30 caught
     - 30 of 30 caught
   * - tile, control
     - 15 of 20 caught, 99 set aside, survivors 100, 101, 103, 104, 111
     - 15 of 20 caught, 99 caught by the gate run, survivors 100, 101,
       103, 104, 111

The tile's survivors are not clock gates. Four of them need a reset or a
disable shorter than the specification allows:

* 101 leaves HB2's first delay tap of the I rail uncleared by a reset or
  flush. In a disabled frame that tap takes HB1's output, which the HB1
  flush has already made 0, and a reset clears HB1 in its first cycle.
* 103 leaves HB1's tap 3 of the I rail uncleared. It takes tap 2 at
  every load, which is cleared at the same loads, so it is 0 one load
  later. A difference would need a disable of exactly one sample or a
  reset of one cycle.
* 111 leaves HB3's last tap of the Q rail unflushed. HB3 flushes in every
  cycle of a disabled frame, so that tap is 0 one cycle later.
* 104 removes the core reset of the frame strobe chain. No strobe enters
  during a reset, so a reset of 16 cycles empties stages 0 to 15. A
  strobe left in stages 16 to 18 only flushes HB3, which the reset has
  cleared, and the cleared enable bits keep the modulators stopped.

A disable lasts at least from one ``ring_update`` to the next, 8 ring
cycles or about 39 frames, and a core reset at least 16 cycles.

The top's survivor 104 holds chain 7's phase 0 read enabled while the
chain is disabled or starved. The tile is still fed zeros, since the
feed needs the chain enabled, so only the SRAM's pins change, for a read
that no output uses. The last full sign-off set it aside by that rule
with a proof of 26 s. In this run the same proof stopped undecided after
26 s, so it stands as a survivor, and the bar of 70% is met with 95%.

Survivor 100 removes the ring reset from tile 0's status synchronizer
for the Q overload flag. It is not out of reach. A capture on the first
or second ring edge after a ring reset, while tile 0's Q overload flag is
set, reads 0 in the design and 1 with the mutant. No run sets an overload
on tile 0 (``coef_update`` overloads tiles 6 and 7), and the bench reads
an overload flag only after it has held still for 40 frames. A run that
overloads tile 0, resets the ring and captures on the first edge that
the interface specification allows would catch it. It is not written
yet.

Not checked
===========

The gate run is not in design.json's list, so the four-state bench target
runs only the nine port-level runs. The gate run was run in the
four-state simulator by hand, with the two gate files added to the file
list. The gatesim check does not run extra benches, so the gate count has
not been seen on the synthesized or final netlists, although their gate
cells keep the names that the check reads.

.. _signoff_top.rst: signoff_top.rst
