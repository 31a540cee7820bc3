======================================================
Speed grade 1105.92 MHz: release 1.1 at the new period
======================================================

The grade runs ``core_clk`` at 904.22 ps, 113.03 ps shorter than
release 1.1's 1017.25 ps. Before any new synthesis or layout we timed
release 1.1's routed layouts with the grade's constraints, to see which
paths fail at each level and by how much. Nothing was placed or routed
again, so every figure below is release 1.1's layout at the grade's
clock.

What was timed
==============

The layouts are those of release 1.1 at commit ``563d5b8``, as its
sign-off runs ``dstx_tile-eco1`` and ``dstx_top-eco1`` exported them
(``layout/final.v``), with those runs' own parasitics
(``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``). The constraints
are the grade's, in ``constraints/f1106/``: 904.22 ps, 25 ps of setup
and 10 ps of hold uncertainty, 5% OCV, and the release's port budgets
counted from the mean clock arrival. Clocks are propagated.

Two kinds of session ran, one corner loaded in each:

- the tile alone, from its sign-off netlist and SPEF with
  ``dstx_tile_func.sdc``, at SS and FF;
- the top flat with its eight tiles, each tile instance under its own
  copy of the tile's SPEF, as in `Flat timing across the levels`_.
  These ran in both modes at all three corners for the overall
  verdict, and once more in the functional mode at SS and FF for the
  classes.

``flow/f1106/start_paths.tcl`` takes the worst path of every endpoint
and sorts it into a class by the names of its start and end (first
match wins), so each endpoint counts once, under the class of its worst
path. Port paths are seldom the worst path into their registers, so the
script also searches them on their own. Paths across a tile's ports are
taken from the flat report's own list, which gives the worst path
through each port. The whole table came from:

.. code-block:: text

   make -f Makefile -f tools/grade_start.mk grade-start \
     GRADE_START_TOP=/var/cache/dstx/release11b/build/signoff/dstx_top-eco1 \
     GRADE_START_TILE=/var/cache/dstx/release11b/build/signoff/dstx_tile-eco1

With ``tools/grade_start.mk`` included by the Makefile, this is ``make
grade-start`` with the same two variables. The outputs are in
``build/f1106/start/`` (``flat/`` and ``classes/``). The run took
1.5 minutes on 4 threads, one session at a time.

Overall
=======

Only the functional mode at SS fails:

.. code-block:: text

   FAIL func slow: setup -64.2 ps, hold +32.7 ps, 0 nets without parasitics
   PASS func typical: setup +91.4 ps, hold +18.3 ps, 0 nets without parasitics
   PASS func fast: setup +142.1 ps, hold +9.0 ps, 0 nets without parasitics
   PASS shift slow: setup +357.4 ps, hold +32.7 ps, 0 nets without parasitics
   PASS shift typical: setup +491.4 ps, hold +18.3 ps, 0 nets without parasitics
   PASS shift fast: setup +565.6 ps, hold +9.0 ps, 0 nets without parasitics

   func slow setup: worst slack -64.2 ps, TNS -32667.0 ps, 2087 failing ends
     inside the top     -64.2 ps  (top to top)
     inside a tile      -53.8 ps  (u_tile[7] to u_tile[7])
     between levels     257.0 ps  (top to u_tile[6])

These agree with the plan's estimate from the release's slacks (53.0 ps
for the tile and 64.1 ps for the top). Hold does not depend on the
period, and no hold path fails at any corner.

By path class
=============

Setup at SS against 904.22 ps, and hold at FF. "Misses by" is the share
of the worst path's delay after its startpoint that must go. The tile's
rows are one tile alone. The flat top's tiles give the same worst
slacks, with eight times the failing endpoints.

.. list-table:: Tile alone
   :header-rows: 1

   * - Class
     - Worst setup
     - Failing ends
     - TNS
     - Misses by
     - Worst hold at FF
   * - half-band 1
     - -53.8 ps
     - 59
     - -1,244.3 ps
     - 7.1% of 758 ps
     - +10.5 ps
   * - half-band 2
     - -52.9 ps
     - 32
     - -603.9 ps
     - 7.0% of 760 ps
     - +9.8 ps
   * - half-band 3
     - -39.9 ps
     - 52
     - -668.5 ps
     - 5.4% of 734 ps
     - +10.6 ps
   * - modulator loop (``u_mod_i``, ``u_mod_q`` to themselves)
     - -34.0 ps
     - 48
     - -679.1 ps
     - 4.3% of 782 ps
     - +14.1 ps
   * - modulator input (other paths into ``u_mod_i``, ``u_mod_q``)
     - -33.3 ps
     - 49
     - -607.2 ps
     - 4.3% of 775 ps
     - +13.4 ps
   * - correction (``u_correct``)
     - -17.8 ps
     - 18
     - -187.5 ps
     - 2.4% of 747 ps
     - +11.0 ps
   * - other
     - +7.8 ps
     - 0
     - 0
     -
     - +10.9 ps
   * - ring
     - +131.8 ps
     - 0
     - 0
     -
     - +7.5 ps
   * - feed ports (``dfe_data``, ``dfe_valid`` in)
     - +320.1 ps
     - 0
     - 0
     -
     - +16.2 ps
   * - lane ports (``ser_data`` out)
     - +394.9 ps
     - 0
     - 0
     -
     - +46.2 ps
   * - whole tile
     - -53.8 ps
     - 258
     - -3,990.5 ps
     -
     - +7.5 ps

.. list-table:: Top, flat with eight tiles
   :header-rows: 1

   * - Class
     - Worst setup
     - Failing ends
     - TNS
     - Misses by
     - Worst hold at FF
   * - chain buffers (``gen_chain[*].u_buffer``)
     - -64.2 ps
     - 23
     - -750.6 ps
     - 8.7% of 739 ps
     - +9.4 ps
   * - inside the tiles
     - -53.8 ps
     - 2,064
     - -31,916.3 ps
     - as the tile
     - +9.0 ps
   * - DFE input (ports to ``dfe_*_q``)
     - +9.9 ps
     - 0
     - 0
     -
     - +34.3 ps
   * - spine
     - +21.0 ps
     - 0
     - 0
     -
     - +13.6 ps
   * - other (worst: reset distribution)
     - +56.3 ps
     - 0
     - 0
     -
     - +18.9 ps
   * - ``ser_data`` output registers to ports
     - +235.1 ps
     - 0
     - 0
     -
     - +34.2 ps
   * - into a tile
     - +257.0 ps
     - 0
     - 0
     -
     - +40.4 ps
   * - ring
     - +443.3 ps
     - 0
     - 0
     -
     - +14.3 ps
   * - SRAM (into and out of ``fakeram7_256x32``)
     - +523.1 ps
     - 0
     - 0
     -
     - +18.5 ps
   * - out of a tile (``ser_q`` to ``ser_data``)
     - +591.5 ps
     - 0
     - 0
     -
     - +44.7 ps
   * - whole top
     - -64.2 ps
     - 2,087
     - -32,667.0 ps
     -
     - +9.0 ps

The worst path of each failing class, with its delay after the
startpoint split by threshold flavor (``classes/top_slow.rpt``):

.. code-block:: text

   chain buffer                    -64.2 ps  gen_chain[2].u_buffer.u_fifo.read_pointer[2]$_DFFE_PP_/QN -> gen_chain[2].u_buffer.feed_q$_DFFE_PP_/D
                                738.9 ps after the startpoint: RVT 12 cells 607.5 ps, LVT 2 cells 71.2 ps, SLVT 1 cells 53.1 ps, wires 7.1 ps
   in tile: half-band 1            -53.8 ps  u_tile[7]/g_rail[1].u_hb1.pair_q[2][0]$_SDFF_PP0_/QN -> u_tile[7]/g_rail[1].u_hb1.product_q[2][21]$_SDFF_PP0_/D
                                758.4 ps after the startpoint: RVT 15 cells 702.5 ps, LVT 2 cells 53.5 ps, SLVT 0 cells 0.0 ps, wires 2.3 ps
   in tile: half-band 2            -52.9 ps  u_tile[3]/g_rail[1].u_hb2.pair_q[0][13]$_SDFF_PP0_/QN -> u_tile[3]/g_rail[1].u_hb2.product_q[0][32]$_SDFF_PP0_/D
                                759.7 ps after the startpoint: RVT 13 cells 717.1 ps, LVT 0 cells 0.0 ps, SLVT 1 cells 39.4 ps, wires 3.3 ps
   in tile: half-band 3            -39.9 ps  u_tile[7]/g_rail[1].u_hb3.pair_q[0][8]$_SDFF_PP0_/QN -> u_tile[7]/g_rail[1].u_hb3.product_q[0][28]$_SDFF_PP0_/D
                                733.6 ps after the startpoint: RVT 13 cells 552.1 ps, LVT 5 cells 178.4 ps, SLVT 0 cells 0.0 ps, wires 3.1 ps
   in tile: modulator loop         -34.0 ps  u_tile[0]/u_mod_q.s1_q[15]$_SDFF_PP0_/QN -> u_tile[0]/u_mod_q.s3_q[2]$_SDFF_PP0_/D
                                781.9 ps after the startpoint: RVT 0 cells 0.0 ps, LVT 13 cells 472.1 ps, SLVT 10 cells 304.6 ps, wires 5.2 ps
   in tile: modulator input        -33.3 ps  u_tile[0]/g_rail[0].u_hb3.centre_q[1]$_SDFF_PP0_/QN -> u_tile[0]/u_mod_i.overload_q$_DFFE_PP_/D
                                775.4 ps after the startpoint: RVT 1 cells 38.3 ps, LVT 9 cells 300.5 ps, SLVT 15 cells 433.8 ps, wires 2.9 ps
   in tile: correction             -17.8 ps  u_tile[2]/frame_q[2]$_SDFF_PP0_/QN -> u_tile[2]/u_correct.product_low_q[24]$_SDFF_PP0_/D
                                747.1 ps after the startpoint: RVT 14 cells 593.1 ps, LVT 1 cells 47.3 ps, SLVT 3 cells 97.2 ps, wires 9.5 ps

The top's worst path carries 27.6 ps of clock. Its launch register gets
the clock at 518.2 ps and the capture register at 458.1 ps, and
pessimism removal gives back 32.5 ps (``flat/func_slow.rpt``).

Near zero but passing at SS are the DFE input (+9.9 ps, from
``dfe_data[78]``), the spine (+21.0 ps, ``spine_tag[3][3]`` into
``gen_chain[7].u_buffer.word_data_q[10]``) and, in the tile alone,
``u_correct.feed_i_q[15]`` to ``scan_out[0]`` (+7.8 ps against the scan
output's 700 ps budget). In flat timing every input path from the top's
ports reads about 20 ps lower than the top's own sign-off would, because
the mean clock arrival includes the tiles' registers
(`Flat timing across the levels`_, section "Differences from each
level's sign-off"). The tile's scan output has no path in the
functional mode at the top, where ``scan_en`` gates it.

Hold at FF passes everywhere. The tightest ends are the tile ring's scan
inputs: ``scan_in[2]`` into ``u_ring.shift_q[103]/SI`` at +7.5 ps in the
tile alone, and ``u_ring.u_acknowledge_sync.stage_q[0]`` into
``u_ring.shift_q[14]/SI`` at +9.0 ps flat, both as in the release.

The flow's own parasitics
=========================

The layout flow's routed reports and its slice report extract the tile
themselves (``6_final.spef``), and time it slower than sign-off does.
We ran the same script once by hand on the tile at SS with that SPEF of
the release's ECO tile in place of sign-off's
(``build/f1106/start/flow_spef/``):

.. list-table::
   :header-rows: 1

   * - Tile at SS, 904.22 ps
     - Sign-off SPEF
     - Flow's SPEF
   * - half-band 1
     - -53.8 ps
     - -67.1 ps
   * - half-band 2
     - -52.9 ps
     - -63.2 ps
   * - half-band 3
     - -39.9 ps
     - -50.2 ps
   * - modulator loop
     - -34.0 ps
     - -49.7 ps
   * - modulator input
     - -33.3 ps
     - -43.9 ps
   * - correction
     - -17.8 ps
     - -26.8 ps
   * - failing ends
     - 258
     - 320

The plan's 49.2 ps for the loop came from the slice report (+63.4 ps at
1017.25 ps), so it is the flow's figure. The slice report judges the
grade's loop with the flow's parasitics, so the flow must close the loop
on the larger figure. We did not look into why the two extractions
differ.

What this means for the grade
=============================

These are estimates from the release's paths and the kit's Liberty, not
timed results. At SS, at the middle of each delay table, nine common
cells (``NAND2xp5``, ``NOR2xp33``, ``XOR2xp5``, ``AND2x2``, ``INVx2``,
``BUFx2``, ``AO22x1``, ``AOI21xp5``, ``OAI21xp5``) take 0.76 to 0.81 of
their RVT delay in LVT and 0.61 to 0.69 in SLVT, which is 0.80 to 0.85
of LVT.

- Half-bands, correction and chain buffers are almost all RVT (550 to
  720 ps of RVT cells on their worst paths) and miss by 18 to 64 ps.
  LVT alone gains about 105 to 170 ps on those paths, 50 to 120 ps more
  than they miss at sign-off's parasitics, before any sizing. The chain
  buffers can also take useful skew, because 27.6 ps of their worst
  path is clock.
- The modulator loop is already LVT and SLVT (472 ps LVT and 305 ps
  SLVT on its worst path). SLVT on its whole cone gains about 70 to
  95 ps there, against a miss of 34.0 ps. With the flow's parasitics the
  worst loop path still holds one RVT cell (134.6 ps) and 530 ps of
  LVT, and gains 120 to 160 ps against a miss of 49.7 ps. SLVT on the
  cone should therefore close the loop without restructuring, with
  35 ps or more to spare.
- The modulator's other inputs are the tightest in headroom. The worst,
  from ``g_rail[0].u_hb3.centre_q[1]`` into ``u_mod_i.overload_q``, is
  already 56% SLVT by delay. Moving its 300 ps of LVT and 38 ps of RVT
  to SLVT gains only 57 to 75 ps, against a miss of 33.3 ps (sign-off)
  or 43.9 ps (flow), which leaves 13 to 42 ps before the new loads and
  hold buffers. The slice report does not count this path as the loop,
  since it does not end at an integrator, but it needs the loop's
  treatment: the saturation test computed beside the add, or sizing,
  on top of SLVT.
- The DFE input and the spine pass by 10 to 21 ps and should get LVT
  too, to keep margin for the top's wires.
- Hold passes at FF with 7.5 ps as the smallest slack, and every swap to
  LVT or SLVT shortens hold paths, so hold repair at FF will be needed as
  the plan says.

Not run
=======

The top's own sign-off timing, with the tile as its Liberty view, was
not run. The port budgets, the clock checks, recovery and removal, pulse
width and the slew, capacitance and fanout limits were not checked at
the new period. The tile alone was timed in the functional mode at SS
and FF only. Its shift mode and the typical corner were timed only
inside the flat top. The LVT and SLVT gains above are estimates from
Liberty tables, and no cell was swapped or timed in another flavor. The
flow's parasitics were compared on the tile only, in one session by
hand.

.. _Flat timing across the levels: flat_timing.rst
