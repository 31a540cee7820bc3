==============
Hand-off views
==============

``make views`` gathers what chip integration takes from us into one
folder, ``build/views``: the GDS of both levels, two netlists of each
(with and without fill, taps and decaps), the tile's LEF and its
Liberty at slow, typical and fast, the SPEF of both levels at each
corner as sign-off extracted it, a self-contained SDC of each level and
mode, the pin order of both levels, the slice script with its report
and a ``MANIFEST``. ``make views-check`` then holds the views against
each other and writes ``build/views/check.rpt``. The command lines are
in ``tools/views.mk`` and the targets are described in
``tools/README.rst``.

The figures below come from a development run on the layouts that
existed while both levels were being laid out again. The views of the
release build, and their check, which passed, are recorded in
`release.rst <release.rst>`_.

Inputs
======

The routed databases were copied, as they stood, into
``build/views_dev/snapshot/`` before the next layout of the top
replaced them, and ``VIEWS_TILE_RESULTS``, ``VIEWS_TILE_REPORTS`` and
``VIEWS_TOP_RESULTS`` pointed there. The routed tile was new and had no
full sign-off yet (its GDS hash begins ``dc529d72``). The routed top is
the one that ``build/signoff_top_full4`` signed off (SIGNOFF PASS), with
the same GDS and DEF by their hashes.

The tile's sign-off run ``build/signoff_tile_full`` (SIGNOFF OPEN, on
mutants) judged an earlier routed tile: its ``report.json`` lists a
different ``6_final.gds`` and ``6_final.def`` from the tile we copied.
Its SPEF does not fit the tile's netlist, so we ran the views twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Tile parasitics
     - Flat timing
     - Views
   * - A
     - ``build/signoff_tile_full``
     - ``build/views_dev/flat_full``
     - ``build/views``
   * - B
     - ``build/views_dev/signoff_tile``, a run of
       ``signoff run signoff/dstx_tile.toml --only parasitics`` on the
       copied tile
     - ``build/views_dev/flat``
     - ``build/views_dev/views``

Both used ``build/signoff_top_full4`` for the top. The flat timing
reports were made for each pair with ``make flat-timing`` and
``FLAT_OUT`` set. Run A is, for example::

  make views views-check VIEWS_TILE_SIGNOFF=build/signoff_tile_full \
    VIEWS_TOP_SIGNOFF=build/signoff_top_full4 VIEWS_FLAT=build/views_dev/flat_full \
    VIEWS_TILE_RESULTS=build/views_dev/snapshot/tile/results \
    VIEWS_TILE_REPORTS=build/views_dev/snapshot/tile/reports \
    VIEWS_TOP_RESULTS=build/views_dev/snapshot/top/results

``make views`` took 11 s and ``make views-check`` 8 to 9 s on 8
threads.

The views
=========

The top's netlist without physical cells holds the same lines as
sign-off's ``layout/final.v`` of the same layout. Only the order of the
SRAMs' pin connections differs. The LVS netlists keep every physical
cell (19,574 fill, tap and decap cells in the tile, 100,803 in the top)
and carry ``VDD`` and ``VSS``.

Each SDC is written by ``write_sdc`` after the project's SDC has found
the mean clock arrival on the routed layout at the slow corner, so
every port budget names its reference pin and the file sources nothing:

.. code-block:: text

   set_input_delay 460.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {gen_chain[1].u_buffer.u_fifo.gen_entry[2].entry[25]$_DFF_P_/CLK}] [get_ports {dfe_data[0]}]

The pin tables list the tile's 53 signal pins, all on M5 along the
south edge, and the top's 245, of which 176 are on M5 along the south
edge and 69 on M4 along the west edge.

The ``MANIFEST`` gives each file's source, size and hash, the sign-off
runs' verdicts and which of their inputs are the views' own. No view
holds SRAM timing: the SRAM's Liberty is typical only, and the top's
figures at SS and FF below rest on it, so they are estimates.

The check
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Run A
     - Run B
   * - flat timing, nets without parasitics (6 sessions)
     - 0, PASS
     - 0, PASS
   * - ``dstx_top.v`` with its SPEF, loaded drivers missing
     - 0, PASS
     - 0, PASS
   * - ``dstx_tile.v`` with its SPEF, loaded drivers missing
     - 552, FAIL
     - 0, PASS
   * - tile Liberty against flat, setup at SS and TT
     - PASS
     - PASS
   * - tile Liberty against flat, hold at TT and FF
     - FAIL, 7 paths over 2 ps, up to 3.8 ps apart
     - PASS, at most 1.3 ps apart
   * - tile LEF pins against GDS labels
     - 55 and 55, PASS
     - 55 and 55, PASS
   * - pin tables against the committed order
     - PASS
     - PASS
   * - sign-off runs judged these views
     - FAIL, both levels
     - FAIL, both levels
   * - verdict
     - FAIL
     - FAIL

Run A fails where it should. The 552 drivers without parasitics are the
nets that the new tile's repair renamed or added, and the tile's new
Liberty sits up to 3.8 ps from flat timing of the old tile on hold.
Run B fails on the sign-off items alone: the views are not exactly
what the two sign-off runs judged. Both shift SDCs changed after these
runs (commits ``8f46e5b`` and ``aa1b9b6``), the top's run timed the
tile by the earlier tile's Liberty, and a partial run records no GDS.

Tile ports
==========

For each port of the tile the check takes the worst path through any of
the eight copies and compares its slack in flat timing with its slack
in a session of the top's netlist, SPEF and func SDC with the tile as
its Liberty. Run B, func:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Setup SS, flat / Liberty (ps)
     - Hold FF, flat / Liberty (ps)
   * - ``core_rst_n``
     - core_clk
     - 378.4 / 377.6
     - 93.1 / 93.2
   * - ``dfe_valid``
     - core_clk
     - 529.9 / 526.1
     - 64.7 / 64.4
   * - ``dfe_data``
     - core_clk
     - 616.6 / 616.7
     - 58.9 / 57.9
   * - ``ser_data``
     - core_clk
     - 689.7 / 686.7
     - 49.1 / 50.1
   * - ``ring_rst_n``
     - ring_clk
     - 17997.2 / 17984.4
     - 144.9 / 145.0
   * - ``ring_sdi``
     - ring_clk
     - 18987.5 / 18978.1
     - 53.8 / 53.7
   * - ``ring_sdo``
     - ring_clk
     - not compared
     - 78.1 / 79.1

A difference between the Liberty and flat timing is a modelling error,
which is what the clock uncertainty stands for, so each path may differ
by a fifth of the uncertainty that the specification gives its clock
and check (``VIEWS_SHARE``, read from the func SDC). That is 5 ps for
setup on ``core_clk``, 2 ps for every hold and 120 ps for setup on
``ring_clk``. One fixed figure would not fit both clocks: the Liberty
is 12.8 ps pessimistic at SS on the long ``ring_rst_n`` route into
``u_tile[7]``, a path with 18 ns of slack on a clock that keeps 600 ps
of uncertainty, while ``core_clk`` paths agree within 3.8 ps.

Paths that start or end at a top port are listed and not compared
(``ring_update``, ``ring_capture``, ``ring_shift``, and ``ring_sdo`` in
setup). Their budgets count from the mean clock arrival over the
registers that a session times, which in flat timing includes the
tiles' registers (see `flat_timing.rst`_), so they differ by the shift
of that reference. Here that was 10 to 34 ps, and the Liberty gave less
hold slack than flat timing on each of them (for example 26.9 ps
against 40.8 ps at FF on ``ring_capture``).

Bad input
=========

``make views-check-renamed-pin`` renames ``ring_sdi`` in a copy of the
tile's LEF and runs the judge on the views with that copy. The check
fails on the pins, and the target passes:

.. code-block:: text

   FAIL pins/lef_gds: 55 LEF pins, 55 GDS labels; only in the LEF: ['ring_sdx'], only in the GDS: ['ring_sdi']
   FAIL

Run A shows the other kind: the tile's SPEF of another layout leaves
552 drivers without parasitics and fails the annotation items. Without
one of the sign-off run's SPEF files ``make views`` stops:

.. code-block:: text

   make: *** No rule to make target '.../parasitics/FF.spef', needed by 'build/views_missing/dstx_top_fast.spef'.  Stop.

Not checked
===========

Neither LVS netlist has been through LVS, and neither logic netlist
through simulation or the equivalence check. The shift SDCs are read
back after writing but not timed by the check, and the tile's SDCs are
not timed at all. The labels of the GDS are compared with the LEF by
name only, not by layer or place. The top's GDS holds the tile's layout
from its own merge, which is not compared with the tile's GDS.

Flat timing of this top fails the shift mode at every corner (hold
-24.1 ps at SS, ``scan_en`` into ``u_ring_reset_sync.u_sync.stage_q[1]``),
because the shift SDC it now reads is newer than that layout. This is
not part of the views check, which takes only the parasitic count from
those reports.

.. _flat_timing.rst: flat_timing.rst
