==================================
Clock tree and routing of the top
==================================

The placed top of `place_taps31.rst`_, with the routed tile's views of
`route_first.rst`_, was taken to GDS with ``make route-top``: our own
clock trunks and trees, the leaf trees, timing repair behind the tree,
global and detailed routing, repair on the extracted routes, fill, the
GDS merge with the tile's layout, the routed reports and the skew check
across the hierarchy. The settings stand in ``flow/top/route.mk``.

Clock tree
==========

Both clocks are built the same way by ``flow/top/clock_tree.tcl``. The
port drives an entry buffer at the west edge, and three trunk buffers
take the clock unloaded along the band, eight rows under the tree, to
the root halfway between the first and the last tile's clock pin. From
the root a binary tree of ``BUFx12f_ASAP7_75t_L`` halves the row twice,
with 126 um and 63 um branches, down to one tap under each tile's clock
pin. A fourth branch hangs on the trunk's last net beside the root and
runs back to the west region in four stages. The upper levels are
routed on M6 and M7.

A tap drives its tile's clock pin and two delay chains of
``BUFx4f_ASAP7_75t_L``: one to the leaf net of its column's plain
registers and one to the net of its column's clock gates. The tree
builder gets these 16 leaf and gate nets, the ring's two and the 163
nets behind the clock gates, and nothing above them. The chains hold
each group back so that it reaches its registers when the tile's
registers see the clock, by the tile's insertion delay from its Liberty
view (141.1 ps for ``core_clk``, 77.1 ps for ``ring_clk`` at SS). After
the leaf trees stand, ``flow/top/clock_finish.tcl`` measures every
group's mean arrival at SS and pads the early ones by whole stages in
two rounds. All tiles of a clock get the same pads, so the taps stay as
the tree balanced them. The SRAMs' clock pins are kept off the tree
until then and hang on the leaf net of their column nearest to the pin.

The first tree put the band's ungated registers 45 ps and the gated
ones 150 ps behind the tiles' registers, because the clock gates sat on
the same leaf nets as the registers and the trees behind the gates were
built apart. With the gates on nets of their own, taken off the chain
earlier, and the trim, the groups lie within 47 ps of each other.

Arrival at each tap (the tile's clock pin), routed, in the signed-off
constraints (the clock port driven by ``BUFx4``), from the routed
reports:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Mismatch
   * - ``core_clk``, SS (ps)
     - 380.0
     - 376.6
     - 379.8
     - 378.5
     - 368.7
     - 365.9
     - 366.0
     - 364.1
     - 15.9
   * - ``core_clk``, FF (ps)
     - 238.6
     - 235.6
     - 239.1
     - 237.1
     - 231.3
     - 228.9
     - 229.7
     - 227.6
     - 11.4
   * - ``ring_clk``, SS (ps)
     - 461.3
     - 453.7
     - 450.3
     - 454.2
     - 437.7
     - 441.2
     - 434.3
     - 437.4
     - 27.0
   * - ``ring_clk``, FF (ps)
     - 280.8
     - 278.2
     - 274.4
     - 278.2
     - 265.5
     - 268.8
     - 263.4
     - 266.3
     - 17.4

The core taps match within 15.9 ps at SS and 11.4 ps at FF, against a
budget of 20 ps. Across runs the figure lay between 11 and 16 ps at SS,
and the east half is always the earlier one although the tree is
symmetric in place and length: the west half's branch nets carry about
a third more capacitance (20.9 fF against 15.6 fF for the first level),
from the spine's wires, which are densest at the west end. Routing the
tree at double width and spacing did not change that. The ring's taps
match within 27.0 ps at SS, which its 20 ns period does not notice.

Skew across the hierarchy
=========================

``make skew-top`` (``flow/top/skew.tcl``) takes the late arrival at SS
of every register clock pin of the top from its routed database and
SPEF, and adds to each tile's clock pin the arrivals inside the routed
tile, timed alone from its own database and SPEF with the slew that the
top gives the pin.

.. code-block:: text

   PASS core_clk: 9117 top registers 475.9 to 529.6 ps, 8 x 3400 tile registers 156.3 to 166.6 ps after the pin; skew 53.7 ps across the hierarchy (limit 100), 10.3 ps inside the tile (limit 80)
   PASS ring_clk: 185 top registers 499.8 to 514.0 ps, 8 x 213 tile registers 89.5 to 99.2 ps after the pin; skew 42.1 ps across the hierarchy (limit 100), 9.6 ps inside the tile (limit 80)

``make skew-top-late-tap`` runs the check on a copy of the routed top
with six ``BUFx4f`` cells in front of ``u_tile[5]/core_clk``
(``tests/cases/skew_late_tap.tcl``), and the check fails it as it
should: ``FAIL core_clk: ... skew 147.2 ps across the hierarchy (limit
100)``.

Sign-off's clocks check passes: every port register lies within
19.5 ps of its clock's mean arrival (limit 50.9 ps, 5% of the
period).

Routing and repair
==================

Repair on the global routes first buffered 14,908 nets (RSZ-9972, nets
into or over blocks that need sharper edges) and put the band into
overflow, for crosstalk that no limit asks for. Repair now stops at the
clock tree (``SKIP_INCREMENTAL_REPAIR``) and starts again on the
extracted routes for setup and hold alone (``flow/top/route_repair.tcl``).
With its slew and load repair on, the same step buffered about 2,000
nets for crosstalk and lost 8 ps of setup. Long nets across the band
get their buffers behind the tree instead (``repair_design
-max_wire_length 150`` with 40% of the slew limit in hand): without
that the far tiles' ``scan_in`` pins saw up to 1061 ps of slew against
320 ps, and with 30% in hand one routed net still ended 40 ps over.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Overflow
   * - repair on the global routes
     - +85.6 ps
     - met
     - 59, then 1,500 tracks with the repair's buffers
   * - repair behind the tree alone
     - -23.4 ps
     - -12.2 ps, 60 ends
     - 59
   * - and repair on the extracted routes
     - +15.8 ps
     - +9.2 ps
     - 85

The band's spine strip and the M6 tracks over the SRAMs, the band's only
east-west layer there, were the tightest places. Three changes cleared
the overflow. The west region stops 20 um short of the first channel
(``TOP_WEST_OPEN``), so the spine's first stages and chain buffer 0's
logic can spread there, which took the overflow from 85 to 4; the
SRAMs' own straps leave M6 over them freer; and the global router keeps
back 10% of the tracks (M6 none) instead of the platform's 25%. The
detailed router closes the band with no violation at every try.

The first sign-off run found 187 clock nets without parasitics: a
buffer that shares its name with its net makes the SPEF reader take the
buffer's pins for nodes of the net. The tree's buffers are now named
``NAME_buffer``. It also found 22 scan outputs without a port buffer,
because ``scan_en`` holds them constant in ``func`` and port buffering
passes them by, and after the reset bypass became discrete gates that
repair must keep, the two reset inputs too. The flow now buffers every
port that still meets logic, behind the tree.

Power grid
==========

M1 and M2 rails, M5 straps every 2.7 um, M8 straps of 2.0 um and M9
straps of 1.6 um every 5.4 um per net. The M8 straps lie in the gaps
between the tiles' M6 supply pairs, one net a gap in turn. Over each
tile, M7 straps of 0.544 um cross its M6 pins and the M8 straps. Cuts
from M5 up stand 0.114 um apart, and those between M6 and M7 0.078 um.
The SRAMs get 0.504 um M5 straps across their M4 rails, joined up to M8.

The first grid joined the tiles' M6 pins straight to M9. Those stacks
drew M7 pads as wide as an M9 strap and V6 cuts 34 nm apart, and
sign-off's DRC found 232 markers of M7.W.2 (an M7 shape at most 640 nm
wide across) and 2,244 of V6.S.1-2-3 (45 nm between V6 cuts), all over
the tiles. With the M7 straps both are gone.

The grid is fed from a micro-bump array of 40 um pitch, VDD and VSS in
a checkerboard, so each rail's bumps stand 57 um apart on the
diagonals. That pitch is usual for micro-bumps on a stacked die. Each
bump is modelled by a feed point on every M9 strap of its net under a
16 um pad (``flow/top/bumps.py``, ``signoff/dstx_top_bumps.toml``).

.. list-table:: Static drop at the workload's power (70.6 mW with the tiles and SRAMs)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - M5 straps every 5.4 um, 0.12 um over the SRAMs
     - 3.30%
     - 2.67%
     - SRAMs, whose current came up through 2-cut stacks
   * - M5 every 2.7 um, 0.504 um over the SRAMs
     - 1.62%
     - under 1.5%
     - clock buffers piled at a row's end beside an SRAM's halo
   * - clock buffers kept 4 um off the row ends
     - 1.50%
     - 1.11%
     - the row's end beside SRAM 2
   * - clock buffers kept 10 um off the row ends
     - 1.35%
     - 1.11%
     - a leaf buffer near SRAM 2; SRAM 7
   * - M7 straps over the tiles (final)
     - 1.14%
     - 1.25%
     - SRAM 5 on VDD, SRAM 7 on VSS

The drop rests on the SRAM's 1.5 mW of the specification and its
typical-only view, so it is an estimate.

Results
=======

Final run, on the netlist with the reset synchronizers' bypass of
discrete gates, from sign-off (parasitics extracted afresh, each corner
in its own session). Hold at FF is 3.9 ps above the 10 ps of hold
uncertainty; the flow's own report reads +7.4 ps there.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - setup at SS, worst
     - +37.5 ps
     - +259.3 ps
   * - hold at FF, worst
     - +3.9 ps
     - +3.9 ps
   * - clock skew, clock slew (sign-off)
     - 51.7 ps, 56.0 ps
     -
   * - global route overflow
     - 0
     -
   * - router and sign-off DRC
     - 0 and 0
     -
   * - placed cells, cell area
     - 26,085, 5003.5 um2
     -
   * - hold buffers, behind the tree and on the routes
     - 1552 and 229
     -

Sign-off ends ``SIGNOFF PASS dstx_top: 29 passed``, with frozen,
antenna, rebuilt, faults and record not applicable, on the tile's own
passing run (``levels``). Its DRC ran on 180 of the die's 900 windows
of 10 um, as the command samples a die this size, and the SRAMs are
black boxes with no layout, since the kit ships none for them.

One ``make route-top`` takes about 1.5 minutes on 8 threads: the clock
tree and repair 12 s, global routing 3 s, detailed routing with repair
28 s, the GDS merge 9 s, then the reports and the skew check. A whole
sign-off run of the top takes 28 minutes, 26 of them in DRC and the
mutants, which run side by side.

.. _place_taps31.rst: place_taps31.rst
.. _route_first.rst: route_first.rst
