=============================
Flat timing across the levels
=============================

The top's sign-off times each tile by its Liberty view, so it sees
neither the paths inside a tile under the top's clock tree nor the part
of a crossing path that lies inside a tile. ``make flat-timing`` covers
both. It links the top's and the tile's final netlists from the two
sign-off runs, with all eight tiles as instances of the tile's own
netlist, reads the top's SPEF and the tile's SPEF once under each
instance, and applies the top's SDC of each mode with clocks
propagated, one corner loaded a session (``flow/common/flat_timing.tcl``,
command lines in ``tools/flat.mk``). It fails on any negative setup or
hold slack, on a loaded net without parasitics and on a missing input.

First run
=========

The run took the routed top of commit ``da91481`` and the routed tile of
`route_first.rst`_:

.. code-block:: text

   make flat-timing FLAT_TOP_SIGNOFF=build/signoff_top_e FLAT_TILE_SIGNOFF=build/signoff/dstx_tile

The tile's run is its full sign-off (SIGNOFF PASS). The top's run was
limited to the power and drop checks, so it had exported the layout and
netlist but extracted the typical corner only. The target extracted the
slow and fast corners itself from that run's ``layout/final.odb`` with
the kit's rules and via resistances (``flow/common/extract.tcl``). ASAP7
has one rule set, and our extraction matches sign-off's typical SPEF
line for line below the header. The same held for the tile.

Every mode passes at every corner, with no failing end:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, worst
     - Setup TNS
     - Hold, worst
     - Hold TNS
   * - func
     - SS
     - +46.9 ps
     - 0
     - +33.8 ps
     - 0
   * - func
     - TT
     - +219.3 ps
     - 0
     - +19.3 ps
     - 0
   * - func
     - FF
     - +272.3 ps
     - 0
     - +8.7 ps
     - 0
   * - shift
     - SS
     - +214.5 ps
     - 0
     - +33.8 ps
     - 0
   * - shift
     - TT
     - +443.0 ps
     - 0
     - +19.3 ps
     - 0
   * - shift
     - FF
     - +574.0 ps
     - 0
     - +8.7 ps
     - 0

The report splits each worst slack by where the path starts and ends.
In the functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Inside the top
     - Inside a tile
     - Between levels
   * - setup at SS
     - +89.2 ps
     - +46.9 ps
     - +143.3 ps
   * - setup at TT
     - +219.3 ps
     - +342.3 ps
     - +382.8 ps
   * - hold at TT
     - +21.5 ps
     - +19.3 ps
     - +59.8 ps
   * - hold at FF
     - +8.7 ps
     - +9.9 ps
     - +34.1 ps

The slowest path is the tile's own half-band product
(``g_rail[1].u_hb2.pair_q[0][13]`` to ``product_q[0][32]``), at the same
46.9 ps as in the tile's sign-off. The worst hold at FF is a scan path in
the top's staging FIFO. The tightest crossings, one line for each port
of the tile:

.. code-block:: text

   Worst setup paths across a tile boundary (func, SS)
      143.3 ps  ring_rst_n -> u_tile[7]/u_ring.shadow_q[44]$_DFFE_PP_/D  (input at u_tile[7]/ring_rst_n)
      328.6 ps  core_rst_chain_n[7]$_DFF_P_/QN -> u_tile[7]/core_reset_q$_DFF_P_/D  (input at u_tile[7]/core_rst_n)
      545.2 ps  gen_chain[0].u_buffer.sample_valid$_DFF_P_/QN -> u_tile[0]/u_correct.u_feed_gate.u_icg/ENA  (input at u_tile[0]/dfe_valid)
      613.4 ps  gen_chain[4].u_buffer.sample[18]$_DFFE_PP_/QN -> u_tile[4]/u_correct.feed_q_q[2]$_SDFF_PP0_/D  (input at u_tile[4]/dfe_data[18])
      687.8 ps  u_tile[0]/ser_q[3]$_SDFF_PP0_/QN -> ser_data[3]$_DFF_P_/D  (output at u_tile[0]/ser_data[3])
   Worst hold paths across a tile boundary (func, FF)
       34.1 ps  ring_update -> u_tile[0]/u_ring.request_q$_SDFFE_PP0P_/D  (input at u_tile[0]/ring_update)
       44.1 ps  u_tile[4]/ser_q[3]$_SDFF_PP0_/QN -> ser_data[19]$_DFF_P_/D  (output at u_tile[4]/ser_data[3])
       44.6 ps  ring_capture -> u_tile[0]/u_ring.shift_q[100]$_SDFF_PP1_/D  (input at u_tile[0]/ring_capture)
       60.5 ps  gen_chain[0].u_buffer.sample[14]$_DFFE_PP_/QN -> u_tile[0]/u_correct.feed_i_q[14]$_SDFF_PP0_/D  (input at u_tile[0]/dfe_data[14])

In the shift mode the tightest hold crossing is ``scan_in[2]`` into
``u_tile[0]``'s ring chain, at 30.8 ps at FF.

What only flat timing shows
===========================

The reset bound from ``ring_rst_n`` is the tightest crossing. On an
earlier routed top, whose sign-off was complete, the top's sign-off gave
it 212.1 ps at ``u_tile[7]/ring_rst_n`` and flat timing 144.2 ps on the
same layout. The tile's view turns the path into a setup check at its
pin, and that check is taken against the tile's ring clock, whose 72 to
83 ps of insertion delay it credits. The SDC bounds the reset with
``set_max_delay -ignore_clock_latency``, which gives no such credit, so
the flat figure is the one that the constraint means. The path still
keeps 143 ps.

Differences from each level's sign-off
======================================

On that earlier top, flat timing agrees with the top's sign-off within
about 1 ps on the top's own paths, and with the tile's sign-off on the
tile's slowest path:

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Level's sign-off
     - Flat, same level
   * - top, setup at SS
     - +42.5 ps
     - +41.3 ps
   * - top, hold at SS / TT / FF
     - +41.1 / +22.9 / +9.2 ps
     - +41.1 / +22.8 / +9.1 ps
   * - tile, setup at SS
     - +46.9 ps
     - +46.9 ps
   * - tile, hold at SS / TT / FF
     - +29.2 / +16.8 / +8.5 ps
     - +33.8 / +19.4 / +9.9 ps

Holds inside the tile come out 1.4 to 4.6 ps better, because the clock
enters each tile from the top's tree rather than from the driving cell of
the tile's SDC.

Paths from the top's ports differ by more. The SDC counts the port
budgets from the mean clock arrival over the registers, and in a flat
session that mean includes the tiles' 27,200 ``core_clk`` registers
beside the top's 9,117. At SS it is 492.4 ps flat against 472.8 ps over
the top's registers alone, so every input path loses about 20 ps of
setup and every output path gains as much. At TT the worst top path,
``scan_in[27]`` to a staging FIFO scan input, has 204.1 ps flat against
219.9 ps in sign-off, with the reference at 400.7 against 385.0 ps. The
port budgets remain the top's sign-off's to judge.

The timer
=========

The check runs in the router's own timer, which joins the top's and the
tile's parasitics on every net across a tile port. A tile's ``core_clk``
input net, for example, has 0.24 fF of wire in the top's SPEF and 3.08 fF
in the tile's, and is timed as 3.32 fF. OpenSTA's ``sta`` (3.1.0) keeps
the two apart. On the earlier top it reported 413 partially annotated
drivers, the nets across the 424 tile ports, and timed ``ring_rst_n``
into ``u_tile[7]`` 15 ps faster with the tile's part of the net missing.
The same script there ran 150 s, printed its first figure and stopped on
a segmentation fault. Because the check fails on any loaded net without
parasitics, a timer that leaves the boundary nets apart cannot pass it.

Bad input
=========

``make flat-timing-scaled-tile`` scales every resistance and capacitance
of the tile's SS SPEF by 3 (``tests/cases/scale_spef.tcl``) and times the
functional mode at SS. The check fails, as it must:

.. code-block:: text

   func slow setup: worst slack -254.3 ps, TNS -320408.8 ps, 5081 failing ends
     worst:   -254.3 ps  u_tile[6]/u_mod_q.s2_q[18]$_SDFF_PP0_/QN -> u_tile[6]/u_mod_q.overload_q$_DFFE_PP_/D  (inside u_tile[6])
    -165.6 ps  ring_rst_n -> u_tile[7]/u_ring.shadow_q[44]$_DFFE_PP_/D  (input at u_tile[7]/ring_rst_n)
   FAIL func slow: setup -254.3 ps, hold +24.8 ps, 0 nets without parasitics

.. list-table::
   :header-rows: 1

   * - func, SS
     - Tile SPEF as extracted
     - Tile SPEF times 3
   * - setup, worst
     - +46.9 ps
     - -254.3 ps
   * - setup TNS
     - 0
     - -320,408.8 ps
   * - failing ends
     - 0
     - 5,081
   * - worst crossing (``ring_rst_n`` into ``u_tile[7]``)
     - +143.3 ps
     - -165.6 ps
   * - verdict
     - PASS
     - FAIL

Without the top's sign-off run in its default folder, ``make
flat-timing`` stops before any timing:

.. code-block:: text

   flat timing: no build/signoff/dstx_top/layout/final.v; run that level's sign-off first

Run time
========

On 8 threads, one session after another: about 6 s a session, 35 s for
all six, and half a minute more for the top's own extraction.

Not checked
===========

The top's sign-off had not timed this layout when we ran, so the top's
own figures for it are missing from the comparison, which uses the
earlier top. The flat run judges setup and hold only: recovery, removal,
pulse width and the slew, capacitance and fanout limits stay with each
level's sign-off, as do the port budgets. The run must be repeated on
the two levels' final sign-off runs in their default folders.

.. _route_first.rst: route_first.rst
