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
set, reads 0 in the design and 1 with the mutant. No run set an overload
on tile 0 (``coef_update`` overloads tiles 6 and 7), and the bench reads
an overload flag only after it has held still for 40 frames. The run
``status_reset`` now catches it (`Status after a ring reset`_).

Status after a ring reset
=========================

The overload and buffer flags are sticky in ``core_clk`` and reach the
ring through two-stage synchronizers. In the specification a ring reset
clears those synchronizers and leaves the flags in the core as they are,
so a capture right after the reset reads 0 even where a flag is set. Mutant 100 keeps
tile 0's Q synchronizer out of the reset, and its capture reads the flag
instead.

We added the run ``+test=status_reset``. It feeds the overload vector to
all eight chains at the default coefficients, so both modulators of every
tile clamp. At 1,000 cycles after the ring edge that starts the run, the
bench checks that its model holds both flags of every tile. It then
applies the shortest ring reset (4 ring cycles) in mid-traffic and
captures on the 2nd edge after the first edge that samples the release,
the first edge at which the interface specification allows a transfer.
The whole ring is then shifted out. Every status bit must read 0, and
every config bit the reset shadow. Data keeps flowing, so no buffer flag is
set. The run takes 37,263 core cycles, against 55,730 for the shortest
other run, and adds about 2 s to the bench.

The interface specification lists the status synchronizers among what a
ring reset clears, but does not say on which edge they leave reset, nor
what a capture reads while a flag stays set. The run assumes that they
leave reset with the rest of the ring side, so a capture reads 0 on edges
e0+2 and e0+3 and the flag from e0+4. Trials on copies of the bench in
the build folder agree: a capture at e0+3 passed, and one at e0+4 failed
with every overload bit at 1, which also shows that the flags are still
set in the core when the run reads 0.

.. code-block:: text

   ERROR 37973.3 ns: capture after the ring reset: flags overflow 00000000 underflow 00000000 overload_i 11111111 overload_q 11111111, expected 00000000 00000000 00000000 00000000
   BENCH FAIL: 1 errors

In the tile's mutant check, mutant 100 now fails this run:

.. code-block:: text

   RUN status_reset
   ERROR 37933.3 ns: capture after the ring reset: flags overflow 00000000 underflow 00000000 overload_i 00000000 overload_q 11111111, expected 00000000 00000000 00000000 00000000
   BENCH FAIL: 1 errors

With chain 0 fed the ordinary tone instead of the overload vector, the
run stops at its own check of the model before the reset:

.. code-block:: text

   ERROR 19501.8 ns: bench: tile 0's model holds overload 00 before the ring reset

A fourth trial let every chain underflow before the ring reset, and the
capture at e0+2 read ``underflow`` as 11111111. The top's status
synchronizers have no ring reset in the RTL, so a ring reset does not
clear the buffer flags' stages, although the specification's reset table
does not limit that clearing to the tiles. The run keeps the buffer flags
clear for this reason, and the difference is left open.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dstx_top.toml --only lock,design,bench,coverage``
     - SIGNOFF PARTIAL, lock, design, bench (14 of 14 items) and coverage
       pass, ``bench_dfe_words_per_cycle=2``, simulation 29.3 s
   * - ``signoff run signoff/dstx_tile.toml --only lock,design,bench,coverage``
     - SIGNOFF PARTIAL, lock, design, bench (14 of 14 items) and coverage
       pass, ``bench_dfe_words_per_cycle=2``, simulation 36.4 s
   * - the four-state bench of design.json's ten runs and the gate run
     - 11 passed, 0 failed
   * - ``signoff run signoff/dstx_tile.toml --only mutants``
     - PASS, 2 of 2 items
   * - ``signoff run signoff/dstx_top.toml --only mutants``
     - PASS, 2 of 2 items

The draw is unchanged. Before is the mutant run of the previous section.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
   * - tile, all
     - 30 of 30 caught
     - 30 of 30 caught
   * - tile, control
     - 15 of 20 caught, survivors 100, 101, 103, 104, 111
     - 16 of 20 caught, 100 by ``status_reset``, survivors 101, 103, 104,
       111
   * - top, all
     - 30 of 30 caught
     - 30 of 30 caught
   * - top, control
     - 19 of 20 caught, 111 set aside, survivor 104
     - 19 of 20 caught, 111 set aside, survivor 104

The remaining survivors are those of the previous section, for the same
reasons. Tile mutants 101, 103 and 111 leave a half-band delay tap
uncleared that the zeros of a reset or disable of the specified length
clear anyway. Tile mutant 104 removes the frame strobe chain's core reset,
which a 16-cycle reset empties since no strobe enters it. Top mutant 104
changes only an SRAM read that no output uses while chain 7 is disabled
or starved.

Not checked
===========

The gate run is not in design.json's list, so the four-state bench target
runs only the nine port-level runs. The gate run was run in the
four-state simulator by hand, with the two gate files added to the file
list. The gatesim check does not run extra benches, so the gate count has
not been seen on the synthesized or final netlists, although their gate
cells keep the names that the check reads.

.. _signoff_top.rst: signoff_top.rst
