======================================================
Placement with regions, mixer registers and repair
======================================================

The first placement (`place_first.rst`_) put the tile's blocks where
the floorplan wants them, except the mixer's output registers, which sat
beside the modulators 77 um from the ``ser_data`` pins. At the top the
placer spread chain buffer 7 from x = 224 to 550 um and the top's ring
segment over the band as far as x = 332 um, so neither the chain buffers
nor the west region held their logic. Three changes followed, run on
the same netlists (first synthesis, ``HB1_TAPS`` 23):

- The slice script also fixes the four registers that drive ``ser_data``
  in the second row under the tile's output pins.
- ``flow/top/regions.tcl`` gives chain buffer k, its reset register
  ``core_rst_chain_n[k]`` and lane k's output registers a region in the
  band between SRAM k-1 and SRAM k, and the DFE input registers, reset
  synchronizers and ring segment a region over the west region. The
  chain regions leave the band's upper 12 um to the spine and the
  settings' first stage, because the placer keeps all other cells out of
  a region.
- ``flow/common/place_repair.tcl`` repairs setup on the legal placement
  and legalizes again, at both levels.

A run with the regions but before the per-chain reset registers joined
them left ``core_rst_chain_n[7]`` in the west region and failed by
297 ps at chain buffer 7 (a 400 um wire in one cycle). With that fixed
and before the repair, the top's worst own path was a FIFO read mux of
chain buffer 7 at -155 ps, where an OAI22xp33 drove 10 fF in 271 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - tile setup at SS, worst
     - +85.8 ps
     - +53.6 ps
   * - tile modulator loop setup
     - +91.0 ps
     - +55.4 ps
   * - tile hold at FF, worst (ideal clocks)
     - -1.4 ps
     - -1.5 ps
   * - tile SLVT share
     - 3.2%
     - 1.5%
   * - mixer registers, y
     - 70 to 84 um
     - 1.4 um
   * - top setup at SS, worst
     - -297.9 ps
     - -10.3 ps
   * - top TNS at SS
     - -1366.7 ps
     - -10.3 ps
   * - top failing ends
     - 11
     - 1
   * - chain buffer 7, x
     - 224 to 550 um
     - 505 to 550 um
   * - top ring segment, x
     - 36 to 332 um
     - 60 to 86 um

The repair spends the tile's spare slack on 1,307 swaps to slower
flavors, so its worst path drops to +53.6 ps (5.3% of the period) and
SLVT falls to 1.5%. At the top it clears every own path and the scan
ports. The one end left is the ring reset into tile 7:

.. code-block:: text

   u_tile[7]/ring_rst_n (dstx_tile)      391.09  401.35  -10.26 (VIOLATED)

The tile's view asks for about 600 ps of the 1017 ps bound on
``ring_rst_n``, because the reset enters the tile's segment without a
register, and the port is 560 um west of tile 7.

Each level's flow took 20 to 30 s, and each ``make place-*`` about 30 s
with its DEFs, reports and views. The floorplan check passes on the
tile and fails at the top on the two core chains of 4,554 and 4,555
flops only; the RTL has since given the top four core chains and 29
scan ports, which the next run must show.

The early sign-off run on each placed DEF (``signoff run ... --early``,
output under the build folder) passed lock, placement (taps), sdc,
constrained and exceptions on the tile. On the top it failed sdc only,
because the constraints now name ``scan_in[27]`` and ``scan_in[28]``,
which this run's netlist does not have yet. Clock tree, routing and
extraction were not run.

.. _place_first.rst: place_first.rst
