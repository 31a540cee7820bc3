==================
Latency per chain
==================

The array's beam calibration assumes that every chain has the same
pipeline latency L from its buffer read to its output bits, and the
requirements allow at most 32 cycles. L counts from the rising edge at
which a chain's SRAM takes the read of a sample, and the filters' group
delay lies outside it, in the model. ``make latency`` measures L on the
top's RTL without the top-level bench.

``tests/latency_tb.sv`` runs two copies of ``dstx_top`` side by side,
with the same clocks, resets and ring traffic. After both resets it
writes the ring with every tile at its reset settings and the top at
``run`` = 1, all chains enabled and every delay 0, and updates it. It
then sends sample 0 of every chain in two bus cycles, as I = 16384 and
Q = -12288 to the first copy and as zero to the second. No later
samples are sent, so every later read feeds zeros to both copies. The
bench finds each chain's read of address 0 at its SRAM macro's pins
(``ce_in`` high, ``we_in`` low), counts the frames that each tile has
taken since its reset, and traces every lane of both copies from 64
cycles before the read to 192 after it.

``tests/latency_check.py`` runs the model on the same frames, with and
without the sample. The first model cycle whose bits differ, counted
from the start of the sample's frame, is subtracted from the first edge
at which the two copies' lanes differ, counted from the read. That
gives L, which must then place all 256 traced cycles of both copies
exactly on the model's output. The check fails unless every lane
follows the model and L is the same on all eight and at most 32.

Results
=======

The RTL as of commit 3f09731 passes with L = 24 on every lane, the
figure that the top-level bench gives too.

.. list-table::
   :header-rows: 1

   * - Lane
     - Read edge
     - Tile frame
     - First difference (edges after the read)
     - Model's first difference (cycles into the frame)
     - L
     - Traced cycles off the model
   * - 0 to 7, each
     - 18,388
     - 4,571
     - 32
     - 8
     - 24
     - 0 of 256

::

  LATENCY PASS L = 24 on all 8 lanes, limit 32

The target took 11.6 s, of which 10 s are the simulation, mostly the
914-bit ring write at 50 MHz, and 1.6 s the model.

Trials
======

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
     - Verdict
   * - ``dstx_top.sv`` with one more register before ``ser_data`` of lane 5
     - lane 5 first differs 33 edges after the read and follows the
       model at L = 25, the others at 24
     - fail, lanes differ
   * - RTL as committed, ``LATENCY_LIMIT=23``
     - L = 24 on every lane
     - fail, L outside 0 to 23

The patched file was made in ``build/latency/extra_stage/`` and run
with::

  make latency LATENCY_OUT=build/latency/extra_stage \
    LATENCY_REPLACE=build/latency/extra_stage/dstx_top.sv

What is not checked
===================

Only delay 0 was run, and only the RTL. A netlist would run the same
bench, but its SRAM pins and tile frame counts sit under other names.
The check measures one impulse per chain, so a stage that held some
lanes' data back only under other settings would not be seen.
