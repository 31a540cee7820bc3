==============================
Scorodite-DSTX specification
==============================

Scorodite-DSTX is the transmit front end of an 8T8R small cell. Eight
identical chains each take signed 16-bit I/Q baseband at 245.76 MS/s and
turn it into a delta-sigma bit stream of 4 bits per cycle at 983.04 MHz
(3.93216 Gb/s), with the carrier at a quarter of the bit rate. The block
is built on ASAP7 in two levels. ``dstx_tile`` is one chain, hardened once
and placed eight times. ``dstx_top`` holds the DFE input, the feeder
spine, the eight chain buffers with their ``fakeram7_256x32`` SRAMs, the
top's segment of the configuration ring, the reset synchronizers and the
output registers.

The ports and registers are specified in the interface specification.
This document covers the arithmetic, the timing of the data flow, the
floorplan, the clocks and the sizes derived from them.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``core_clk``
     - 983.04 MHz (1017.25 ps)
     - 100 MHz
     - data path, buffers, tiles
   * - ``ring_clk``
     - 50 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - configuration ring

The 1105.92 MHz speed grade (release 1.2) runs ``core_clk`` at 904.22 ps
in ``func``, 36 times 30.72 MHz, and is otherwise this design. Every rate
then scales with the clock: 276.48 MS/s in and 4.42368 Gb/s out per
chain. The data flow, the resets and the handshakes below are stated in
cycles of their clocks, so they hold for both parts, and the ring and the
shift clock keep their rates.

Setup uncertainty is 25 ps on ``core_clk`` and 0.6 ns on ``ring_clk``,
hold uncertainty 10 ps on both. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold also at FF. In ``shift`` both clocks run at
10 ns, ``test_mode`` is 1, and ``scan_en`` is an input timed under the
3 ns shift port budget from ``core_clk``, with hold at the registers of
both clocks, because the tester drives it between shift and capture
edges. In ``func`` both are 0.

Every path is single-cycle. Stages that run at a fraction of the clock
rate are clock-gated by their sample enables instead of being given
multicycle paths. The only exceptions are the bounded crossings between
``core_clk`` and ``ring_clk`` and the asynchronous reset inputs.

Data flow
=========

The global frame
----------------

Every core-domain unit works in a frame of four ``core_clk`` cycles.
Phase 0 to 3 of the frame are counted from the release of the core reset
(the first cycle out of reset is phase 0). A chain moves one baseband
sample per frame, read from its buffer in phase 0.

.. list-table:: Rates per rail
   :header-rows: 1

   * - Stage
     - Level
     - In
     - Out
     - Width out
   * - chain buffer
     - top
     - 1 word per accepted slot
     - 1 sample per frame
     - 16 + 16
   * - IQ correction
     - tile
     - 1 per frame
     - 1 per frame
     - 18
   * - HB1 (``HB1_TAPS`` taps)
     - tile
     - 1 per frame
     - 2 per frame
     - 18
   * - HB2 (11 taps)
     - tile
     - 2 per frame
     - 4 per frame
     - 18
   * - HB3 (7 taps)
     - tile
     - 4 per frame
     - 8 per frame
     - 18
   * - modulator
     - tile
     - 2 per cycle
     - 2 decisions per cycle
     - 1 + 1
   * - mixer and output register
     - tile, then top
     - 
     - 4 bits per cycle
     - 4

IQ correction
-------------

For each sample (I, Q) the tile forms

.. code-block:: text

   I' = sat18((a*I + b*Q + (dI << 12) + 2048) >>> 12)
   Q' = sat18((c*I + d*Q + (dQ << 12) + 2048) >>> 12)

where ``a``, ``b``, ``c`` and ``d`` are signed 16-bit coefficients with 14
fraction bits (16384 is 1.0), ``dI`` and ``dQ`` are signed 18-bit offsets
in output LSBs, ``>>>`` is an arithmetic shift (floor), and ``sat18``
clamps to -131072..131071. Adding 2048 before the shift rounds half up.
With a = 1.0 the output is the input times 4, so 16-bit full scale maps to
18-bit full scale. The four products are formed in the four cycles of a
frame on one 16x16 multiplier, in the order a*I, b*Q, c*I, d*Q.

A coefficient set that the ring delivers is applied at a sample boundary,
so every sample is computed with one complete set. A set is used from
the first sample whose ``dfe_valid`` the tile samples at or after the
apply edge (the edge that loads the tile's working registers), and
``enable`` and ``status_clear`` likewise.

Half-band interpolators
-----------------------

Each stage interpolates by two. Its taps are 16-bit signed integers
with 15 fraction bits and the interpolation gain of 2 folded in, so the
centre tap is exactly 1 and the other phase has K symmetric pairs
``c[1]`` to ``c[K]`` at distances 1, 3, 5, ... from the centre. For an
input sequence x, input n gives two outputs, in this order:

.. code-block:: text

   y[2n]   = x[n-K]
   y[2n+1] = sat18((sum over j = 1..K of c[j] * (x[n-K+j] + x[n-K+1-j]) + 2^14) >>> 15)

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps
     - K
   * - HB1
     - ``HB1_TAPS``: 19, 23, 27 or 31, and 31 in every release
     - (``HB1_TAPS`` + 1) / 4
   * - HB2
     - 11
     - 3
   * - HB3
     - 7
     - 2

The coefficients come from a Kaiser-windowed design in the model's
generator, which writes them into the RTL's coefficient package. Every
stage starts from zero history after a core reset.

Modulator
---------

Each rail has a third-order lowpass modulator: three delaying
integrators with unit gains between them and 1-bit feedback into each.
The feedback constants are powers of two, ``F1 = 2^17``, ``F2 = 2^20``
and ``F3 = 2^22``, which places the noise transfer function's poles for
an out-of-band gain of about 1.8. With these constants the loop also
leaves an overload as soon as its input returns into range. The first
choice, ``F2 = 2^19`` and ``F3 = 2^21``, clamped from 0.68 of full scale
and could stay in a clamping limit cycle after an overload until reset. With a decision v of +1 or -1 and input
u, one step is

.. code-block:: text

   v   = +1 if s3 >= 0 else -1
   s1' = s1 + u  - v*F1
   s2' = s2 + s1 - v*F2
   s3' = s3 + s2 - v*F3

Two steps run per cycle. With the registered state (s1, s2, s3) and the
cycle's two inputs u0 then u1:

.. code-block:: text

   v0  = +1 if s3 >= 0 else -1
   t3  = s3 + s2 - v0*F3
   v1  = +1 if t3 >= 0 else -1
   n1  = s1 + u0 + u1 - (v0 + v1)*F1
   n2  = s2 + 2*s1 + u0 - v0*(F1 + F2) - v1*F2
   n3  = s3 + 2*s2 + s1 - v0*(F2 + F3) - v1*F3

The registers are 21, 24 and 25 bits wide (s1, s2, s3). The sums are
formed two bits wider than their register and never clamped. Once a
cycle, at the register input, each of n1, n2 and n3 is clamped to its
register's range, and any clamp sets the rail's sticky overload flag.
A constant input within 0.75 of 18-bit full scale (the magnitude of u
at most 98304) never clamps. A signal with large steps can clamp below
that level, and the overload flag reports it. The workload keeps the
corrected signal within 0.7 of full scale.

Mixer
-----

In cycle c the two rails give decisions (vI0, vI1) and (vQ0, vQ1). The
lane's four bits, first in time first, are

.. code-block:: text

   bit 0 = vI0,  bit 1 = vQ0,  bit 2 = not vI1,  bit 3 = not vQ1

where a decision of +1 is bit value 1. Lane k is ``ser_data[4k+3:4k]``,
with bit 0 at ``ser_data[4k]``.

Sample timing and latency
-------------------------

The model runs a chain from its reset with the sequence of samples that
the chain's buffer feeds it, one per frame. Frame m's sample produces the
HB3 outputs 8m to 8m+7, and cycle j of frame m (j = 0..3) feeds the
modulator with HB3 outputs 8m+2j and 8m+2j+1. The model's output for cycle
4m+j is the lane's four bits of that cycle.

``ser_data`` shows the model's output for cycle 4m+j exactly L cycles
after the SRAM of the chain takes the read of frame m's sample in phase 0
(the read's rising edge counts as 0, and the value is seen after edge
4m+j+L). L is the same on every chain and at most 32. It is fixed by the
RTL and recorded in the interface specification. The model has no
pipeline latency of its own, so the filters' group delay lies inside the
model.

Chain buffer
============

Each chain has a buffer of one ``fakeram7_256x32`` (word = Q in bits
31:16, I in bits 15:0), a staging FIFO of 20 words, a 10-bit write count
W and a 10-bit committed count C.

Writes
------

A word for chain k is accepted when the chain is enabled and ``run`` is
applied. It takes sample index W, and W advances by one. It goes into the
staging FIFO, which writes the SRAM at address index mod 256 in phases 1,
2 and 3. The committed count C is the index of the oldest accepted word
that is not yet in the SRAM (W when the FIFO is empty).

A word that finds the FIFO full, or whose index is 256 to 511 ahead of
the next read index (max(r, 0), see below), is dropped. It still advances
W, so later samples keep their alignment, and it sets the chain's sticky
overflow flag. The one dropped sample reads back as the SRAM's old word.
A breach that takes W 512 or more samples past the next read index
leaves the chain's samples undefined until ``run`` falls, because the
10-bit counts are compared modulo 1024.

While ``run`` is 0, or the chain is disabled, words for that chain are
discarded without a flag, and W, C and the FIFO are held clear.

Reads
-----

When ``run`` rises, the strobe counter starts at the next phase 0 with
strobe 0. At strobe m, chain k reads index r = m - P - delay_k, with
prefill P = 64 and delay_k from 0 to 127.

.. list-table::
   :header-rows: 1

   * - Condition at the read
     - Sample fed to the tile
     - Flag
   * - r < 0 (prefill)
     - zero
     - none
   * - 0 <= r < C
     - the SRAM word at r mod 256
     - none
   * - r >= C
     - zero
     - underflow (sticky)
   * - r >= C + 256 once (starved)
     - zero until ``run`` falls
     - underflow (sticky)

A chain whose read index has run 256 samples ahead of C is starved: it
feeds zeros until ``run`` falls, so the 10-bit counts can never wrap into
a false full buffer. A chain that falls behind by less than that resumes
as soon as its samples are committed.

A disabled chain feeds zeros without a flag while the strobe counter
runs on. A starved chain still counts its words in W but drops them
without an overflow flag, and each of its reads sets the underflow flag
again, so the flag returns after ``flag_clear`` as long as the chain
stays starved. The delays and chain enables must stay constant
while ``run`` is 1, since the specification gives no timing for a change
in mid-run.

When ``run`` falls, the strobe counter, W, C, the FIFO and the starved
state of every chain are cleared and held clear. Every run therefore starts
at address 0, and the DFE starts every run at sample 0.

Bus contract
------------

The DFE keeps to these rules, in which a word's time is the ``core_clk``
edge that samples it at the pins. The read edge of strobe s is the edge
at which the chain's SRAM takes that strobe's read, at the end of its
phase 0 cycle.

* Slots in one cycle carry distinct chains, and each chain's words come
  in sample order starting at sample 0.
* A chain's first word may be sampled from the 6th ``core_clk`` edge
  after the ring edge that takes the ``ring_update`` setting ``run``.
  The interface specification, section Handshake, gives the edges at
  which ``run`` reaches the buffers.
* In any window of n consecutive cycles a chain receives at most
  n/4 + 48 words. This admits a block of 64 words back to back. The FIFO's
  backlog is then at most 17 words, within its 20.
* Sample m of chain k is sampled no later than 27 + floor(k/2) edges
  before the read edge of strobe m + P + delay_k, so it is committed when
  it is read. This covers the input register, the spine stages up to the
  chain, the word register and the wait behind the largest backlog that
  the rate rule allows. With an empty FIFO, 6 + floor(k/2) edges are
  enough.
* The DFE's lead (samples sent minus strobes elapsed) is at most 64, so
  the occupancy P + 127 + 64 = 255 fits the 256 entries.

The buffer flags a breach that loses a word (overflow) or reads a sample
before it is committed (underflow).

Configuration ring
==================

The ring runs from ``ring_sdi`` through the top's segment, tiles 0 to 7
and out at ``ring_sdo``. Each segment has shift bits and a ring-domain
shadow. ``ring_update`` copies the shift bits into the shadow and starts
a four-phase handshake into ``core_clk`` (request synchronized by three
stages, acknowledge back by two). The core side copies the stable shadow
into its working registers when it sees the request, then acknowledges.
The request's reset value means no update. ``ring_capture`` loads every
shift bit from its shadow and every status bit from the flags, which are
synchronized into ``ring_clk`` by two stages.

Resets
======

``core_rst_n`` and ``ring_rst_n`` assert asynchronously at the top's
ports and are released through synchronizers, three stages for
``core_clk`` and two for ``ring_clk``. The synchronized core reset reaches
the DFE input registers, every chain buffer and every tile through the
same number of register stages and is synchronous inside them. Every
clock-gate wrapper opens while its local reset is asserted, so gated
registers are cleared too. In ``shift`` the synchronizers are bypassed
by ``test_mode``.

Minimum reset lengths are 16 ``core_clk`` cycles for ``core_rst_n`` and 4
``ring_clk`` cycles for ``ring_rst_n``. The exact first transfer after
each release is given in the interface specification.

Clip flags (release 1.1)
========================

Release 1.1 (ECO 1) adds one sticky clip flag per rail, ``clip_i`` and
``clip_q``, so that software can tell clipping in the filters from a clean
drive of the modulators. Release 1.0 has no clip flags, and its ring has
914 bits. The data path, throughput, latency L and ``ser_data`` are the
same in both releases.

Clamps
------

A clamp is a result whose rounded value lies outside -131072..131071
before saturation. A result that rounds to exactly 131071 or -131072 is
no clamp. Each rail has four clamp points:

* the correction's result of the rail (I' for ``clip_i``, Q' for ``clip_q``)
* the HB1 odd output
* the HB2 odd output (two per sample)
* the HB3 odd output (four per sample)

The centre outputs are delayed inputs and never clamp. Each clamp point
registers its clamp beside the stage's output register, and the flag takes
these bits one cycle later.

Setting and clearing
--------------------

Both flags live in ``core_clk``. A flag is set by any clamp of its rail
and stays set until it is cleared. The core reset clears it, and the
``status_clear`` bit holds it clear, together with the overload flags, in
the window of every frame taken with that bit at 1. The window of frame m
is the four cycles in which frame m's HB3 outputs enter the modulators.
Because the correction and the first two half-bands work ahead of HB3,
the clamps that a window takes belong to different samples.

.. list-table:: Clamps taken in the window of frame m
   :header-rows: 1

   * - Stage
     - Sample judged in window m
     - First sample reported when ``status_clear`` falls
     - Last sample reported when ``status_clear`` rises
   * - correction (both rails)
     - m+3 and m+4
     - N+3
     - K+3
   * - HB1
     - m+2
     - N+2
     - K+1
   * - HB2
     - m+1
     - N+1
     - K
   * - HB3
     - m
     - N
     - K-1

Here N is the first frame taken with ``status_clear`` at 0 after a clear,
and K is the first frame taken with it at 1. The correction's result of a
sample is judged in two windows and is reported when either of them is
open. As an example, when frame 100 is the first frame taken with
``status_clear`` at 1, a correction clamp of sample 103 still sets the
flag in the window of frame 99, and the window of frame 100 clears it
again. A clamp reported this close to the start of a clear therefore
shows for a single window only and need not be seen by a capture.

With samples every frame, as the top feeds them, the flags follow this
table exactly. A clamp register holds its value until its stage loads
again, and HB3 runs every cycle, so a tile fed outside this schedule can
also set a flag between frames. In a frame taken with ``enable`` at 0 the
correction still computes, and can clamp, while the half-bands are
flushed and do not.

In the tile, the flags after the window of frame m hold from the 24th to
the 25th ``core_clk`` edge after the start of the cycle in which the tile
takes sample m. The tile's own ``ser_data`` then shows the model's cycle
4m + 2. The reference model gives the flags window by window.

Reset and capture
-----------------

The core reset clears the flags and every clamp register. Each flag
crosses into ``ring_clk`` through a two-stage synchronizer, exactly like
the overload flags, and ``ring_capture`` loads the synchronized value into
its status bit. The ring reset clears these synchronizers and status bits
102 to 105, and leaves the core-side flags alone, so a capture after a ring
reset alone reads a flag that is still set in the core. The bit positions
are given in the interface specification.

Idle pattern on a quiet lane (release 1.4)
==========================================

A lane is quiet while it carries no modulator output. That is the case
during a core reset and after it until the first sample's bits reach the
output register, and in the four cycles of every frame that the tile
takes with ``enable`` at 0. Up to release 1.3 a quiet lane reads 0.
Release 1.4 (ECO 2) sends the idle pattern 1, 0, 1, 0 in time instead,
so lane k has ``ser_data`` bits 4k and 4k+2 at 1 and bits 4k+1 and 4k+3
at 0, and the tile's ``ser_data`` reads 0101.

We made this change because the serializers that abut the top's south
edge are AC-coupled. A long run of zeros walks their baseline, and the
first bits after a reset or an enable then start from a DC step. A bit
sequence of period two has no DC and all its energy in one line at half
the bit rate, 1.966 GHz. That is twice the carrier and outside the
transmit band, so a quiet lane sends nothing at 983.04 MHz and the
serializers keep their baseline.

The pattern starts and ends on exactly the edges on which the lane read 0
before. Throughput, latency L, the ring, the flags and every other output
are those of release 1.3, and ``ser_data`` is unspecified while
``scan_en`` is 1.
A lane whose buffer feeds zeros is not quiet, since its modulators still
run, so a chain disabled at the top with its tile enabled shows the
modulators' output for zero input, as before. The reference model gives
the pattern in frames taken with ``enable`` at 0, and the interface
specification gives the edges.

Floorplan
=========

The SRAMs stand upright (8.36 x 42 um, pins on their west edge), because
ASAP7's fins fix the bit-cell orientation and the macro may not be turned
by a quarter. They form a row along the top's south edge, one under each
tile, with each buffer's logic in the gap west of its SRAM.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Basis
   * - tile
     - about 2:1, tall, 58% utilization
     - cell area of the first synthesis
   * - channel between tiles
     - 12 um
     - at most 12 um
   * - top
     - about 4:1, long side south
     - eight tiles and a west region

Sizes are derived from the first synthesis and recorded in the run
records. The plan estimated about 26,000 cells for the tile and 14,000
for the top's own logic. The estimate is corrected to the synthesized
counts: 19,761 tile cells at ``HB1_TAPS`` 31, the longest allowed filter,
and about 20,500 top cells, of which the 20-word staging FIFOs take
6,720 flops. The outlines follow from these counts at the utilization
above: the tile is at most 5,140 um2 (50.9 x 99.9 um) and the top at most
88,800 um2 (593.0 x 148.2 um).
