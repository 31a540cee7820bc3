=======================================
Scorodite-DSTX interface specification
=======================================

This document gives every port of ``dstx_top`` and ``dstx_tile``, every
ring register, and the outcome wherever two requests meet on one resource.
Cycle numbers count rising edges of the named clock.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     - 
     - core clock, 983.04 MHz (1105.92 MHz in the speed grade)
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low, asserts asynchronously
   * - ``ring_clk``
     - in
     - 1
     - west
     - 
     - 50 MHz ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - async
     - ring reset, active low, asserts asynchronously
   * - ``ring_sdi``
     - in
     - 1
     - west
     - ``ring_clk``
     - ring serial data in
   * - ``ring_sdo``
     - out
     - 1
     - west
     - ``ring_clk``
     - ring serial data out (last bit of tile 7)
   * - ``ring_shift``
     - in
     - 1
     - west
     - ``ring_clk``
     - shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - west
     - ``ring_clk``
     - copy shift bits to the shadows and start the handshake
   * - ``ring_capture``
     - in
     - 1
     - west
     - ``ring_clk``
     - load shift bits from shadows and status
   * - ``scan_en``
     - in
     - 1
     - west
     - 
     - scan shift enable, 0 in ``func``; in ``shift`` it settles within
       3 ns of a ``core_clk`` edge and changes no earlier than an edge of
       either clock
   * - ``test_mode``
     - in
     - 1
     - west
     - 
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 29
     - west
     - 
     - chain 3k, 3k+1 (core) and 3k+2 (ring) of tile k; 24 to 27 top core; 28 top ring
   * - ``scan_out``
     - out
     - 29
     - west
     - 
     - as ``scan_in``; the tiles' chains are gated by ``scan_en``, so they read 0 while it is low
   * - ``dfe_data``
     - in
     - 128
     - south
     - ``core_clk``
     - slot s in bits 32s+31..32s, I in bits 15..0 of the slot, Q in 31..16
   * - ``dfe_tag``
     - in
     - 12
     - south
     - ``core_clk``
     - slot s in bits 3s+2..3s, the chain number
   * - ``dfe_valid``
     - in
     - 4
     - south
     - ``core_clk``
     - one per slot
   * - ``ser_data``
     - out
     - 32
     - south
     - ``core_clk``
     - lane k in bits 4k+3..4k, bit 4k first in time

South pin order, west to east: for slot 0 to 3, ``dfe_data`` of the slot
LSB first, then the slot's ``dfe_tag`` LSB first, then its ``dfe_valid``;
then for lane 0 to 7, ``ser_data[4k]`` to ``ser_data[4k+3]``.

Tile ports
==========

Every tile pin is on the tile's south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronized core reset from the top, active low, synchronous
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronized ring reset from the top, active low, synchronous
   * - ``dfe_data``
     - in
     - 32
     - ``core_clk``
     - the frame's sample, Q in 31..16, I in 15..0
   * - ``dfe_valid``
     - in
     - 1
     - ``core_clk``
     - high for one cycle in every frame, with the sample
   * - ``ring_sdi``, ``ring_sdo``
     - in, out
     - 1, 1
     - ``ring_clk``
     - the tile's ring segment
   * - ``ring_shift``, ``ring_update``, ``ring_capture``
     - in
     - 1 each
     - ``ring_clk``
     - as at the top
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - 
     - chains 0 and 1 on ``core_clk``, chain 2 on ``ring_clk``
   * - ``ser_data``
     - out
     - 4
     - ``core_clk``
     - the lane's four bits, bit 0 first in time

The top drives a tile's ``dfe_valid`` once per frame from the release of
the core reset on, with zeros in ``dfe_data`` when the buffer has no
sample to feed. The tile's frame phase follows this strobe.

If edge t is the first that samples the tile's ``core_rst_n`` high, the
tile leaves core reset after edge t and takes ``dfe_valid`` from edge
t+1. If edge t is the first that samples it low, the tile's ``ser_data``
is quiet after edge t+1. The tile's ring segment takes a ring operation
from the first ``ring_clk`` edge that samples ``ring_rst_n`` high, and a
capture at that edge or the next reads its status bits as 0.

Quiet lanes
===========

A lane is quiet while it carries no modulator output. That is the case
during a core reset and after it until the first sample's bits reach the
output register, with the edges given under Resets, and in the four
cycles of every frame that the tile takes with ``enable`` at 0. A quiet
lane holds one value in every cycle. Up to release 1.3 it is 0, and from
release 1.4 it is the idle pattern.

.. list-table::
   :header-rows: 1

   * - Release
     - Lane k of ``ser_data``
     - Tile's ``ser_data``
     - Bits in time
   * - 1.0 to 1.3
     - bits 4k+3..4k at 0
     - 0000
     - 0, 0, 0, 0
   * - 1.4
     - bits 4k and 4k+2 at 1, bits 4k+1 and 4k+3 at 0
     - 0101 (bits 0 and 2 at 1)
     - 1, 0, 1, 0

The serializers behind the lanes are AC-coupled, and a long run of zeros
walks their baseline. The idle pattern has period two, so it
has no DC and a single spectral line at half the bit rate (1.966 GHz),
twice the carrier and outside the transmit band. In release 1.4 the
pattern starts and ends on exactly the edges on which the lane read 0
before. Throughput, L, the ring and every other output are the same in
both releases, and ``ser_data`` is unspecified while ``scan_en`` is 1.

A lane whose buffer feeds zeros is not quiet, for example when its chain
is disabled at the top while its tile is enabled, during the prefill, or
on underflow. The tile then runs on zero input, and the lane shows the
modulators' output for it (from a reset, 1111, 0000, 0000, 1111 in
every frame).

Configuration ring
==================

Shift order
-----------

On a ``ring_clk`` edge with ``ring_shift`` high, every segment shifts by
one place toward bit 0: bit i takes bit i+1, the top bit takes the
segment's serial input, and bit 0 drives the segment's serial output.
The ring is ``ring_sdi``, top segment, tile 0, ..., tile 7, ``ring_sdo``.
In release 1.0 it has 914 bits (82 in the top segment and 104 in each
tile). Release 1.1 adds the clip flags as bits 104 and 105 of every tile
segment, so each tile has 106 bits and the ring 930. The top bit of a
tile segment (103 in release 1.0, 105 in release 1.1) takes the serial
input. To write the ring, software sends tile 7's bit 0 first and the top
segment's bit 81 last. A read returns the bits in the same order, so bit
b of tile k is bit (7 - k) x W + b of the stream and bit b of the top
segment is bit 8 W + b, with W the tile segment's width (104 or 106).

To read the flags, software applies ``ring_capture`` and then shifts the
whole ring out with ``ring_shift``. A shift changes no shadow or working
register. In release 1.1,
``clip_i`` of tile 3 is bit 4 x 106 + 104 = 528 of the stream.

Top segment (82 bits)
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Kind
     - Function
   * - 7k+6..7k (k = 0..7)
     - ``delay[k]``
     - 0
     - config
     - alignment delay of chain k in samples, 0 to 127
   * - 63..56
     - ``chain_enable``
     - all 1
     - config
     - bit k enables chain k's buffer
   * - 64
     - ``run``
     - 0
     - config
     - starts the buffers' strobe counter; its fall clears them
   * - 65
     - ``flag_clear``
     - 0
     - config
     - while applied as 1, all sixteen buffer flags are held clear
   * - 73..66
     - ``overflow``
     - 0
     - status
     - bit k: chain k dropped a word
   * - 81..74
     - ``underflow``
     - 0
     - status
     - bit k: chain k fed zeros for a sample that was not committed

Tile segment (104 bits in release 1.0, 106 in release 1.1)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Kind
     - Function
   * - 15..0
     - ``coef_a``
     - 16384
     - config
     - I gain on I, 14 fraction bits
   * - 31..16
     - ``coef_b``
     - 0
     - config
     - Q gain on I
   * - 47..32
     - ``coef_c``
     - 0
     - config
     - I gain on Q
   * - 63..48
     - ``coef_d``
     - 16384
     - config
     - Q gain on Q
   * - 81..64
     - ``offset_i``
     - 0
     - config
     - dI, in 18-bit output LSBs
   * - 99..82
     - ``offset_q``
     - 0
     - config
     - dQ
   * - 100
     - ``enable``
     - 1
     - config
     - 0 holds the chain's data path cleared and its lane quiet
   * - 101
     - ``status_clear``
     - 0
     - config
     - while applied as 1, the tile's overload flags are held clear, and
       in release 1.1 its clip flags too
   * - 102
     - ``overload_i``
     - 0
     - status
     - the I modulator clamped a state
   * - 103
     - ``overload_q``
     - 0
     - status
     - the Q modulator clamped a state
   * - 104
     - ``clip_i``
     - 0
     - status
     - release 1.1: the correction or a half-band of the I rail clamped a
       result
   * - 105
     - ``clip_q``
     - 0
     - status
     - release 1.1: the same on the Q rail

Operations on one edge
----------------------

Every operation at a ``ring_clk`` edge reads the values held before the
edge. ``ring_update`` copies the config bits into the shadow, and the
shift bits take the capture if ``ring_capture`` is high, else shift if
``ring_shift`` is high, else hold. An update and a capture on one edge
therefore exchange the shift bits and the shadow. Status bits are never
copied into a shadow.

In a tile, ``enable`` and ``status_clear`` take effect from the same
sample as a coefficient set. A sample taken with ``enable`` at 0 clears
the chain's filter history and modulator state and gives 0 on the lane
in its four cycles (the idle pattern in release 1.4).

Handshake
---------

Each segment has its own handshake. ``ring_update`` at an edge where the
segment is idle (request low, synchronized acknowledge low) loads the
shadow and raises the request. While the segment is busy ``ring_update``
is ignored and the shadow is kept. The core side sees the request after
its three-stage synchronizer, copies the shadow into its working
registers in that cycle (the apply cycle) and raises the acknowledge. The
ring side drops the request once the acknowledge has passed its two
stages, and the core drops the acknowledge once the request has gone.
``ring_update`` may come again 8 ``ring_clk`` cycles after the last one,
which covers the round trip, and 8 ``ring_clk`` cycles after the release
of a core reset.

After the ring edge R that takes ``ring_update``, the working registers
load at the 4th ``core_clk`` edge after R, or the 5th when the first
edge misses the request. ``run``, ``chain_enable``, ``flag_clear`` and
the delays reach every buffer 2 edges after the apply edge, all on the
same edge. Strobe 0 is the first phase 0 cycle in which ``run`` has
reached the buffers. A ring reset clears a shadow only once its request
has fallen, so the core never copies a shadow that a ring reset is
clearing.

Meeting requests
================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - DFE slots for one chain in one cycle
     - outside the contract; the lowest slot's word is taken and the
       others are dropped with the overflow flag set, each dropped word
       still advancing W
   * - SRAM read and write in one cycle
     - cannot happen: phase 0 reads, phases 1 to 3 write
   * - ring update while samples flow
     - coefficients apply at the next sample boundary; buffer settings
       apply in one cycle on all chains
   * - flag clear while a flag sets
     - clear wins while it is applied; the flag sets on the first event
       after ``flag_clear`` returns to 0
   * - ``run`` falls mid-burst
     - words still in flight are discarded without a flag, and all counts
       and FIFOs are held clear
   * - overflow
     - for a word up to 511 samples ahead of the next read index, the
       word is dropped, W advances and one sample reads stale; the
       specification's Writes section gives larger breaches
   * - underflow
     - zeros are fed with the flag set; after 256 samples behind, the
       chain is starved until ``run`` falls
   * - ``ring_update`` while busy
     - ignored

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - First transfer taken
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - DFE input registers, spine, buffers (counts, FIFOs, flags), tile
       data paths and working registers, ``ser_data`` (held quiet)
     - working registers return to their reset values, with ``run`` at
       0. An update whose handshake a core reset meets is, in each
       segment on its own, applied after the reset or cleared by it, so
       ``run`` can be 1 after a core reset. A request still pending at
       the release loads the working registers at edge e0+5 in the top
       and e0+9 in the tiles. After a core reset, software writes the
       ring with ``run`` at 0 before it starts a new run, and
       ``ring_update`` may come 8 ``ring_clk`` cycles after the release.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - loads the shift bits and the shadows with the Reset column of
       the register tables (status bits 0), and clears the ring-side
       handshake and the tiles' status synchronizers
     - a shift, update or capture is taken from the second ``ring_clk``
       edge after the first edge that samples ``ring_rst_n`` high; the
       core's working registers are unchanged

``core_rst_n`` and ``ring_rst_n`` may change at any time relative to
their clocks, and each is sampled by its synchronizer, since no ASAP7 scan
flop has an asynchronous reset. The clock must run while a reset is
asserted. If edge e0 is the first ``core_clk`` edge that samples
``core_rst_n`` high, every core register of the top leaves reset after
edge e0+4 and the next cycle is phase 0. The tiles register the reset
once more at their boundary and leave reset after edge e0+5. They
follow the frame strobe, so their data path is unaffected, and their
request synchronizers are cleared by the core reset and refill after it.
After the release, ``ser_data`` shows the model's cycle 0 of every chain
after edge e0+29. If a0 is the first edge that samples ``core_rst_n``
low, the top's core registers take the reset at edge a0+5 and the
tiles' at a0+6, and ``ser_data`` is quiet after edge a0+5 until the
first sample reaches the output register after the release.

For the ring, the synchronizer has two stages and the first transfer is
taken at the 2nd edge after the first ``ring_clk`` edge that samples
``ring_rst_n`` high (e0 of the ring). The tiles' status synchronizers
(two in release 1.0, four in release 1.1, one per status bit) leave
reset with the rest of the ring side, so a capture at ring edge e0+2 or
e0+3 reads their flags as 0 and a capture from edge e0+4 on reads a flag
that is still set in the core.
The top's synchronizers of the buffer flags and of the acknowledge have
no ring reset, because the flags and the acknowledge belong to the core
side. A capture after a ring reset alone reads the buffer flags as the
core holds them. The request is held low for the whole ring reset, so
the core drops the acknowledge within three ``core_clk`` cycles and its
synchronizer reads low two ``ring_clk`` edges later, before the ring
leaves reset.

In release 1.1 the ring reset loads tile bits 102 to 105 with 0, and the
core reset clears the clip flags and the stages' clamp registers. The new
registers sit in stages that the core reset already clears and in the
ring's existing synchronizer chain, so the minimum reset lengths above
hold for both releases.

With ``test_mode`` at 1 only the synchronizers' stages drop out of these
counts. ``ser_data`` then follows the model up to edge a0+1, is quiet
after edge a0+2, and shows the model's cycle 0 after edge e0+26. The
ring clears its shift bits at edge a0 and takes its first transfer at
edge e0.

When the two resets overlap, as at power-on, ``core_rst_n`` must be
released at the same time as ``ring_rst_n`` or later. Otherwise the core
could see a request that the ring reset has not yet cleared and copy a
shadow of arbitrary content.

Latency
=======

L, the number of ``core_clk`` edges from the edge at which a chain's SRAM
takes the phase 0 read of frame m to the edge after which ``ser_data``
shows the model's output for cycle 4m, is 24 on every chain. Of these, 21
lie in the tile: its own ``ser_data`` shows cycle 4m after the 21st edge
after the edge that samples ``dfe_valid`` high with sample m. The other
three are the buffer's sample register, that sampling edge and the top's
output register.
