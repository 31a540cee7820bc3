=====================
Sign-off of the tile
=====================

The full sign-off command ran on the routed tile of `route_first.rst`_
(``make route-tile``, 6_final at RTL commit 538bb76 with the bench of nine
runs), as ``signoff run signoff/dstx_tile.toml -j 8``, in 15 minutes on a
loaded machine. Every check passed. Excerpt of its output:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  parasitics   3 of 3 items passed, 45 s
   PASS  electrical   13 of 13 items passed, 45 s
   PASS  slack        30 of 30 items passed, 46 s
   PASS  corners      11 of 11 items passed, 46 s
   PASS  equiv        5 of 5 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 67 s
   PASS  routing      6 of 6 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 354 s
   PASS  bench        13 of 13 items passed, 439 s
   PASS  constrained  19 of 19 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 441 s
   PASS  sdc          21 of 21 items passed, 441 s
   PASS  exceptions   3 of 3 items passed, 441 s
   PASS  power        4 of 4 items passed, 497 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  gatesim      18 of 18 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 899 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dfe_words_per_cycle=2 bench_cycles=55730 
   synth_cells=19761 die_area_um2=5087.1 core_area_um2=4766 
   cell_area_um2=2863.9 wire_length_um=62558 power_mw=3.5457 
   period_ns=1.0172 setup_slack_ns=0.046877 hold_slack_ns=0.008535 
   timed_endpoints=14480 exceptions=10 excepted_endpoints=832 
   max_delays_ns=1.0172
   SIGNOFF PASS dstx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The mutants check drew 30 mutants over all modules and 20 in control
logic and passed both bars. Its control survivors are the ring reset of
one status synchronizer, the clear and flush of three half-band delay
lines, and the frame counter's reset. Reading the RTL, the delay lines
are also flushed by the zeros that enter them during a reset of the
specified minimum length or a disable, and the frame counter is reloaded
by the frame strobe, so a run that tells these mutants apart would need a
reset shorter than the specification allows. They stay listed here as
weaknesses of the bench. The clock gate rate run that came later catches
mutant 99, which this run had set aside. The status synchronizer's reset
is not out of reach after all, and the later run ``status_reset`` catches
it, which leaves the other four (`bench_gates.rst`_).

.. _route_first.rst: route_first.rst
.. _bench_gates.rst: bench_gates.rst
