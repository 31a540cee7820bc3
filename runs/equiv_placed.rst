===========================================
Equivalence of the placed tile with its RTL
===========================================

CI places the tile and must then prove the last netlist of that flow
equal to the RTL. ``make equiv-tile-placed`` does this on
``3_place.odb``, the database of the HB1_TAPS 31 run in
`place_taps31.rst`_ (tile RTL as of commit f8c7a3f). The router writes
the netlist with ``flow/common/write_netlist.tcl``, which leaves out every
cell of a physical LEF class. At this stage that is 906 tap cells
(``TAPCELL_ASAP7_75t_R``), and fill and decap cells will be left out the
same way once they are placed. To try that, 18,622 fill and decap
cells of all three flavors were placed into a scratch copy of the
database, and the netlist written from it was byte for byte the one
written without them. The scan flops are swapped and the three chains
stitched in this database.

The check compares the netlist with a reference written from the tile's
RTL, at the slow-corner libraries of all three flavors. ``scan_en`` is
held at 0, and ``scan_out`` is removed from the reference and from the
compared copy of the netlist, where it becomes an internal wire. Both
clocks are listed, and crossings and glitches on clocks and resets are
not checked. Registers may be merged or moved, and the reference may
power up in any state.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed netlist
     - Damaged copy
   * - verdict
     - equivalent (exit 0)
     - not equivalent (exit 1)
   * - outputs compared
     - 5 (``ring_sdo``, ``ser_data``)
     - first difference at ``ser_data[0]``
   * - registers on each side
     - 3637
     - 3637
   * - check time (8 threads)
     - 35 s, 1.2 GB
     - 20 s
   * - whole target
     - 36 s
     - 21 s

The damaged copy is the placed netlist with the D pin of
``u_mod_i.s1_q[10]`` moved from its own net to the net that feeds
``u_mod_i.s1_q[11]``, a one-line change made with ``awk`` in
``build/equiv_placed/bad_d/``. It was run through the same target::

  make equiv-tile-placed EQUIV_PLACED=build/equiv_placed/bad_d \
    PLACED_NETLIST=build/equiv_placed/bad_d/dstx_tile_bad_d.v

The check found a difference at ``ser_data[0]`` and make stopped with
an error, so no ``pass`` file was written.

What is not checked
===================

The scan chains themselves are outside the comparison, because
``scan_en`` is held at 0 and ``scan_out`` is removed. A mis-stitched
chain has to be found by the scan shift simulation. The check also
assumes no glitch on the clocks and resets and leaves the crossings
between ``core_clk`` and ``ring_clk`` to the sign-off crossing check.
The top has no such check yet.

.. _place_taps31.rst: place_taps31.rst
