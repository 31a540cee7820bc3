===================
Sign-off of the top
===================

The full sign-off command ran on the routed top of commit ``43aed1c``
(the discrete reset bypass of ``fc236c6`` in the netlist, the routed tile
of ``route_first.rst`` as its block, whose own run passed on the same
RTL), as ``signoff run signoff/dstx_top.toml --out build/signoff_top_full3
-j 8``. Every check passed but one item of ``electrical``. The reset
crossings, which failed in the run before the bypass change, pass.
Excerpt of its report (``report.json``, summarized):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   N/A   frozen
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, ring_rst_n
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   N/A   faults
   N/A   record
   setup_slack_ns=0.06044 hold_slack_ns=0.008649 clock_skew_ns=0.04742 ir_drop_pct=1.246 drc_violations=0 router_violations=0 placed_cells=26072 logic_cells=20543 all_levels_cells=178599 power_mw=70.65 utilisation_pct=56.38
   SIGNOFF FAIL

The two reset ports meet the synchronizer's first stage and the kept
bypass gate with no port buffer between, because the flow's port
buffering passes by nets that touch a cell that repair may not change.
Commit ``138cc17`` buffers every port still joined straight to logic
behind the clock tree, the reset inputs included. A full run on that
layout was under way when this record was written and its result is not
in this record, so the top stays open on ``electrical:port_buffers`` in
``signoff/pending``.
