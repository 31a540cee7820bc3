=================================
Four-state reset check of the top
=================================

``make reset-x`` runs ``tests/reset_x_tb.sv``, a bench of its own, on
``dstx_top`` in the four-state simulator. Every register and memory word
starts at X, and the bench fails if a sample of the buffers, the
modulators, the top's ring or ``ser_data`` is not X at the start. Both
clocks run from time 0 (``core_clk`` at 1.01725 ns, ``ring_clk`` at
20 ns), with ``scan_en``, ``test_mode`` and every other input at 0.

The resets are applied at their shortest lengths from the interface
specification, Resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Length
   * - ``ring_rst_n``
     - 0 ns
     - 80.000 ns
     - 4 ``ring_clk`` cycles
   * - ``core_rst_n``
     - 64.136 ns
     - 80.424 ns
     - 16 ``core_clk`` cycles

The core domain runs from its X state until its reset, and the core is
released at the first falling core edge after the ring, so the two
resets overlap as at power-on. After the release the bench runs 600 core
cycles with the tiles fed their zero samples once a frame.

The bench checks:

- ``ser_data`` is 0 from the 6th core edge of the reset to its release,
  and never X after that;
- ``scan_out`` is 0 and ``ring_sdo`` is never X from the ring's release;
- from the 6th core edge after the release, at every falling core edge,
  no X in each chain buffer's frame phase, settings, strobe count, read
  and write counts, committed count, FIFO count and pointers, SRAM
  controls, starved state, sample and overflow and underflow flags, in
  each tile's frame strobes, enables, active coefficient set, working
  registers and handshake, and in both modulators' integrators,
  decisions and overload flags, nor in the top's reset distribution,
  DFE valid bits, spine valid bits, settings and working registers;
- from the 3rd ring edge after the ring's release, no X in the ring's
  shift bits, shadows, requests and status synchronizers;
- every chain buffer is in the same frame phase.

Results
=======

The RTL passes. The simulation takes 0.4 s, and the whole target 1.7 s
with compilation::

  RESET ring 0.000 to 80.000 ns, core 64.136 to 80.424 ns
  PORT ser_data known
  PORT ring_sdo known
  PORT scan_out known
  RESET X 0 unknown values in 0 signals, 0 other faults, 594 core cycles checked after release
  RESET X PASS

To show that the check fails, patched copies of one RTL file each were
made in ``build/reset_x/`` and run through the same target, for example::

  make reset-x RESET_X_OUT=build/reset_x/flags_no_reset \
    RESET_X_REPLACE=build/reset_x/flags_no_reset/dstx_chain_buffer.sv

.. list-table::
   :header-rows: 1

   * - RTL
     - Ports
     - Signals with X
     - Verdict
   * - as committed
     - known
     - 0
     - pass
   * - chain buffer's sticky flags without ``!rst_n``
     - known
     - 17 (both flags of every buffer, the top's status synchronizers)
     - fail
   * - chain buffer's frame phase without reset
     - known
     - 48 (phase, sample valid, tiles' frame strobes and more)
     - fail
   * - tile ring's shift bits without reset or its gate term
     - ``ring_sdo`` X from 80.000 ns
     - 9
     - fail

The first case is the one this record was made for. Its log begins::

  X 86.532 ns: buffer 0 overflow
  X 86.532 ns: buffer 0 underflow
  ...
  X 140.000 ns: top u_ring.status
  RESET X 9548 unknown values in 17 signals, 0 other faults, 594 core cycles checked after release
  RESET X FAIL

What the check cannot see
=========================

In the second case the ports stayed known although the whole tile data
path had an unknown frame strobe. An ``if`` on an X condition takes its
``else`` branch in RTL simulation, so a modulator with an unknown run
bit loads zeros and the output register loads known decisions. This is
why the bench looks at the internal state and not at the ports alone.

A half-band delay line without its clear term still passes, because
the line shifts in the cleared correction output on each of the 16 reset
cycles and holds no X by the time its sums are read. The clear term is
redundant at this reset length, and this check cannot show its loss.

Not run here: a ring update or DFE traffic after the resets, other
orders and overlaps of the two resets, a random start state, and the
netlist.
