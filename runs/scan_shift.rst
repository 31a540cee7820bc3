====================================
Scan shift through the placed chains
====================================

Both levels carry full scan from the placement on: every flop is
swapped for its SDFH twin after the floorplan and the chains are
stitched by location after the first global placement. ``make
scan-shift`` proves the stitched chains by simulation. It writes the
netlist of each level's ``3_place.odb`` (taps left out), and shifts
every scan port of it in the four-state simulator with
``tests/scan_shift_tb.sv``. The databases are those of
`place_taps31.rst`_, built from the RTL and flow scripts as of commit
3f09731.

The bench holds ``scan_en`` and ``test_mode`` at 1 and runs
``core_clk`` and ``ring_clk`` from one 10 ns clock. The resets stay
released, because no scan flop has a reset and the clock gates are open
while ``scan_en`` is 1. Every scan port gets its own random pattern of
its chain's length plus 64 bits, all at once, and the bench shifts until
each pattern has come out in full. After rising edge e a port must show
pattern bit e minus the chain's length, inverted when the chain holds an
odd number of flops, since ASAP7's SDFH has only QN. A chain that is
one flop shorter or longer, cut, crossed with another or inverted once
too often fails on about half its bits.

Chain lengths are taken from the stitch report in the flow's log, and
the target first checks that a level's own chains hold every SDFH cell
of its netlist. At the top the tiles are simulated from the tile's own
placed netlist, so the 24 tile chains are shifted through the top's
``scan_en`` gates and all eight tile copies. The cells are the kit's
Verilog models, with LVT and SLVT copies made from the RVT files by
renaming. The kit's ICG model needed no change: 2,790 of the tile's
3,613 scan flops and 6,934 of the top's 9,294 are clocked through a
clock gate, and all of them shifted.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Scan ports
     - Scan flops (netlist, stitch report)
     - Edges shifted
     - Bits wrong
     - Simulation
   * - dstx_tile
     - 3
     - 3,613, 3,613
     - 3,464
     - 0
     - 1 s
   * - dstx_top
     - 29
     - 9,294, 9,294
     - 4,620
     - 0
     - 3 s

The whole target took 4.6 s, netlists and models included.

.. list-table:: Chains and their polarity
   :header-rows: 1

   * - Ports
     - Clock
     - Flops
     - Polarity at the port
   * - tile 0, 1 and top 3k, 3k+1
     - ``core_clk``
     - 1,700
     - true
   * - tile 2 and top 3k+2
     - ``ring_clk``
     - 213
     - inverted
   * - top 24, 25, 26
     - ``core_clk``
     - 2,277
     - inverted
   * - top 27
     - ``core_clk``
     - 2,278
     - true
   * - top 28
     - ``ring_clk``
     - 185
     - inverted

Every chain showed the polarity that its flop count predicts. The top's
log ends::

  CHAIN 27 length 2278 polarity true, expected true: 0 of 2342 bits wrong, 0 unknown
  CHAIN 28 length 185 polarity inverted, expected inverted: 0 of 249 bits wrong, 0 unknown
  SCAN SHIFT 29 chains, 4620 edges at 10.0 ns, seed 1, 0 failing
  SCAN SHIFT PASS

Damaged netlists
================

Two damaged copies were run through the same target, each in its own
folder under ``build/scan_shift/``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Tile
     - Top
   * - cut
     - tile netlist with the SI pin of ``u_ring.working_q[26]`` tied to 0
     - chain 1 fails, 887 of 1,764 bits wrong
     - chains 1, 4, 7, ..., 22 fail (tile chain 1 in all eight tiles)
   * - swap
     - top netlist with ``scan_in[24]`` and ``scan_in[25]`` exchanged
     - passes
     - chains 24 and 25 fail, 1,219 of 2,341 bits wrong each

The commands were::

  make -k scan-shift SCAN_OUT=build/scan_shift/cut \
    SCAN_TILE_NETLIST=build/scan_shift/cut/dstx_tile_cut.v
  make -k scan-shift SCAN_OUT=build/scan_shift/swap \
    SCAN_TOP_NETLIST=build/scan_shift/swap/dstx_top_swap.v

Both ended with an error from make and wrote no ``pass`` file for the
damaged level. The two swapped chains have the same length and
polarity, so only the patterns told them apart.

What is not checked
===================

The bench checks shift only. Capture, the chains' timing at 100 MHz and
the clock tree are not simulated, because the cell models run without
delays. The routed netlist has not been run yet.

.. _place_taps31.rst: place_taps31.rst
