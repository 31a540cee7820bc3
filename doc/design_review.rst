=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only
the requirements and the plan, and a second reading of the plan later
added five cases (SR-1 to SR-5). A reading of the landed design at
closure added six more (CR-1 to CR-6). ECO 1 (the clip flags of release
1.1) had a review of its own, which added ECO-1 and ECO-2, and so did
the 1105.92 MHz speed grade, which added SG-1 to SG-5, the spare
cells of release 1.3, which added SP-1 to SP-3, ECO 2 (the idle
pattern of release 1.4), which added E2-1 to E2-3, and the power
recovery of release 1.5, which added LP-1 to LP-7. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and
the bench run or layout run that covers it. Bench runs are named by their
``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The kit's SRAM model ORs each write into the old word and drives X
       while ``ce_in`` is low, so the second pass through a buffer reads
       word n OR word n+256.
     - high
     - Our own overwrite model stands as the macro's model at every level,
       and read data is registered in the cycle after the phase 0 read.
     - ``workload`` (over 256 samples through every buffer)
   * - DR-2
     - Every start reads entries never written, and the underflow flag
       could not be cleared.
     - high
     - Zeros without a flag while the read index is negative, 10-bit
       counts, underflow only after prefill, ``flag_clear`` in the top's
       segment.
     - ``start``
   * - DR-3
     - A second run without a core reset starts from stale counts, and a
       drop left its chain one sample ahead.
     - medium
     - The fall of ``run`` clears the strobe counter, both counts, the
       FIFO and the starved state; a dropped word still advances W.
     - ``restart``
   * - DR-4
     - A coefficient update lands between the four products of one sample
       and mixes two sets.
     - medium
     - A new set is used from the first sample whose ``dfe_valid`` the
       tile samples at or after the apply edge.
     - ``coef_update``
   * - DR-5
     - Clock-gated registers never see the synchronous reset.
     - high
     - Every clock gate opens while its local reset is asserted; the core
       reset's minimum length covers it.
     - ``core_reset``, four-state reset simulation
   * - DR-6
     - A toggle handshake makes a reset of one domain depend on the number
       of earlier updates.
     - high
     - Four-phase request and acknowledge whose reset value means no
       update.
     - ``ring_reset``, ``core_reset``
   * - DR-7
     - No port has a defined first cycle after its reset.
     - medium
     - The interface specification gives each reset's first transfer; the
       DFE input registers are released through the same stages as the
       buffers.
     - ``ring_reset``, ``core_reset``
   * - DR-8
     - A linear clock trunk puts tap 7 300 ps after tap 0.
     - high
     - A balanced tree from the middle of the band, tile views written
       without a driving cell on the clock.
     - skew script on the routed top (not run yet)
   * - DR-9
     - The modulator loop as first written misses the slow corner unless it
       is SLVT.
     - medium
     - One carry-save sum and one carry-propagate add per state and
       decision, clamping once a cycle, LVT and SLVT from the first
       synthesis.
     - placed timing of the tile, slice report
   * - SR-1
     - Words of a chain still in the spine when ``run`` falls set its
       write count after the clear, so the next run starts one sample
       late on that chain only.
     - high
     - Words are discarded and all counts held clear while ``run`` is 0;
       the DFE's first word waits for the stated latest apply cycle.
     - ``restart``
   * - SR-2
     - During a long underflow the 10-bit counts wrap after 768 reads and
       old samples are sent again as valid data.
     - high
     - A chain 256 samples behind is starved and feeds zeros until ``run``
       falls.
     - ``test_mode`` (every chain starved past 1024 reads)
   * - SR-3
     - A DFE block of 64 words to one chain outruns the SRAM's three
       writes per frame and overflows a 4-word staging FIFO.
     - high
     - The bus contract admits n/4 + 48 words in any n cycles, and the
       staging FIFO holds 20 words.
     - ``workload`` (64-word blocks)
   * - SR-4
     - The plan turns the SRAMs by a quarter, which ASAP7's fin direction
       does not allow.
     - high
     - The SRAMs stand upright in the south row, with each buffer's logic
       west of its SRAM.
     - top floorplan check
   * - SR-5
     - A word counted as written while still in the staging FIFO passes
       the underflow check and the read returns an old sample.
     - high
     - The underflow check uses the committed count, which advances only
       when a word reaches the SRAM.
     - ``start``
   * - CR-1
     - ``scan_en`` is never timed. Both sign-off modes held it constant
       and the flow put a false path on it, so its tree to some 37,000
       scan-enable and clock-gate test pins was sized for slew alone, and
       a slow tree would corrupt the first shift or capture edge.
     - medium
     - In ``shift`` it is a free input under the 3 ns shift port budget,
       with hold checked at the registers of both clocks. The flows of
       both levels time it as in ``shift`` and repair its tree, and the
       tile's views carry its arcs.
     - routed reports of both levels, flat timing, sign-off in ``shift``
       (`release.rst <../runs/release.rst>`_)
   * - CR-2
     - Flat timing had not run on the final top, and hold inside a tile
       is usually a few ps worse when timed flat.
     - medium
     - Flat timing runs in every ``make signoff`` on the layouts just
       signed off, in both modes at SS, TT and FF.
     - flat timing (`release.rst <../runs/release.rst>`_)
   * - CR-3
     - The README claimed both levels signed off while an own check had
       not run on the final layouts, and the pending list was empty.
     - medium
     - Each own check that has not passed on the final layouts stands in
       the pending list under its key with its figure, until one clean
       ``make signoff`` passes.
     - the clean rebuild (`release.rst <../runs/release.rst>`_)
   * - CR-4
     - The README's layout picture pointed to a file that did not exist.
     - low
     - The picture is made by the picture target from the clean rebuild.
     - the clean rebuild
   * - CR-5
     - The top's routing kept no stated reserve, and the band's M6 over
       the SRAMs had been the tightest place.
     - low
     - The used share of every layer's tracks in the band and over the
       SRAMs is measured on the routed top, and a band layer over 90%
       fails the check.
     - track usage (`release.rst <../runs/release.rst>`_)
   * - CR-6
     - A clock-gate enable stuck at 1 survived the mutants.
     - low
     - The bench counts each clock gate's enabled cycles over a window of
       the workload and compares them with its stage's sample rate.
     - ``workload`` with ``+gate_rates``, mutants at both levels
       (`bench_gates.rst <../runs/bench_gates.rst>`_)
   * - ECO-1
     - Copying the flags' fan-in cones from a new synthesis copies the
       stages' adder trees as well, thousands of cells behind held
       registers, and pushes the tile well past 58%.
     - high
     - Each clamp is taken from the release netlist's own range test at
       the stage's output register, found by simulating that register's
       input cone, and loaded into one new flop beside the stage. The
       flags take these bits a cycle later. New logic is one gate per
       clamp (the range test's two nets with the stage's clear) and the
       flags' own gates.
     - the ECO tile's goals on cells added, removed, resized and moved,
       and its equivalence with the resynthesized patched RTL and with
       the patched RTL (`eco1.rst <../runs/eco1.rst>`_)
   * - ECO-2
     - Without rewiring shift bit 103, the new bits drive nothing, a sweep
       removes them, and the ECO tile keeps a 914-bit ring.
     - medium
     - The ECO script moves bit 103's serial input from ``ring_sdi`` to
       bit 104, feeds bit 105 from ``ring_sdi``, and removes no cell.
     - equivalence at ``ring_sdo`` in the ECO tile's sign-off, and the
       ``clip`` run, which reads all 930 bits after a capture with known
       flags
   * - SG-1
     - The grade keeps release 1.1's outline while its cells grow, so the
       tile's 58% utilization could rise to about 61.5% before any
       upsizing.
     - high
     - The outline is release 1.1's and fixed, not sized from the grade's
       netlist. Threshold swaps, which keep each cell's footprint, come
       first, and area that sizing, buffering and hold repair add is won
       back by downsizing cells with slack. Utilization stays within the
       floorplan check's band (58%, -2/+4 points).
     - the floorplan check on the grade's placed tile, and sign-off's
       goal on the die area (`f1106.rst <../runs/f1106.rst>`_)
   * - SG-2
     - Taken from the ideal clock edge, the 355 ps output budget of
       ``ser_data`` leaves 524 ps for launch latency, clock-to-output and
       route, about 300 ps of which is the top's insertion delay.
     - none
     - The port budgets count from the mean clock arrival at the top's
       registers, as in the release, so the insertion delay is not in the
       port path.
     - sign-off's port budget check and flat timing at 904.22 ps
       (`f1106.rst <../runs/f1106.rst>`_)
   * - SG-3
     - A pipeline stage between the SRAM read and ``ser_data`` makes
       L = 25, cannot be proven equal to release 1.1's RTL and changes
       what the array's beam calibration assumes.
     - medium
     - No stage is added anywhere. The grade is synthesized from release
       1.1's RTL and its registers hold release 1.1's values cycle for
       cycle.
     - equivalence of each grade netlist with release 1.1's RTL in both
       grade levels' sign-off and of the placed tile in CI, and the
       latency check (`f1106.rst <../runs/f1106.rst>`_)
   * - SG-4
     - The bench has only run at the release's 19.66 core cycles per ring
       cycle, so the reset and ring transfer tests never see the grade's
       22.12.
     - medium
     - The grade's configurations run the bench at the grade's core period
       (``+period_ns=0.90422``), and every figure of the grade's SDC that
       follows from the period is taken from 904.22 ps.
     - every bench run of both grade configurations, the reset, ring
       update, coefficient update and clip runs included
       (`f1106.rst <../runs/f1106.rst>`_)
   * - SG-5
     - Power that scales with the clock and the planned cell growth give
       about 84 mW and a top drop of 1.49% against 1.5%, which leaves
       almost nothing for the leakage of LVT and SLVT cells.
     - low
     - The drop is computed on the first grade layout with its threshold
       mix, and the top's M8 and M9 straps are strengthened within the
       outline and bump map if it is above 1.4%.
     - sign-off's drop check on both grade levels, and total and leakage
       power at TT for both grades (`f1106.rst <../runs/f1106.rst>`_)
   * - SP-1
     - Forty groups in one row at mid-height leave cells of the top's
       46 um band up to 29 um from a group, since a 15 um diamond covers
       at most 450 um2 and the band holds about 19,300 um2 of rows.
     - medium
     - The count follows from the 15 um rule. The tile keeps its grid of
       5 by 8 groups. The top's groups stand on staggered rows 19 um
       apart through the band and the west region, at most 20 um apart
       along each stretch between the SRAM halos and at both ends of it,
       because the halos cut the band into 42 um stretches.
     - the spare check's worst distance on both placed and routed levels,
       and the tile's floorplan check with the spares in
       (`spare.rst <../runs/spare.rst>`_)
   * - SP-2
     - With one flop a group, the four groups that take a ``ring_clk``
       flop would leave the ring's core-side registers 18 to 30 um from
       the nearest ``core_clk`` spare flop.
     - low
     - Every group keeps its ``core_clk`` flop, and the four groups
       nearest the ring registers hold a second one on ``ring_clk``.
     - the spare check's distance from each register to a spare flop of
       its own clock (`spare.rst <../runs/spare.rst>`_)
   * - SP-3
     - A spare flop tied like a spare gate captures 0 on every shift and
       breaks its chain, and a QN-to-SI hop that repair may not buffer
       fails hold at FF.
     - low
     - The flop's D is on the tie, SE on ``scan_en``, SI and QN on a
       chain of its clock and CLK on the ungated tree. Repair buffers its
       chain hops like any other, and the spare check accepts exactly
       these connections.
     - scan shift through every chain of both routed levels, and hold in
       ``shift`` at FF in both levels' sign-off
       (`spare.rst <../runs/spare.rst>`_)
   * - E2-1
     - The router cannot be held to M1 to M4 on the routed database: with
       its top layer lowered it stops at the old guides, and left at M6
       or M7 it also moves neighbouring wires and clock trunks.
     - high
     - The changed nets are routed in a scratch session read from the
       patched DEF, in which every other net is held as special wiring
       with its own shapes and the global router's layers end at M4, and
       their wiring is spliced into the patched DEF and from there into
       the database. A changed net keeps the wiring it had where it still
       serves, so the detailed router's top layer stays the flow's.
     - sign-off's ``frozen`` check on M5 to M9 and V4 to V9 and the
       ``nets_rerouted`` goal at both levels (`eco2.rst <../runs/eco2.rst>`_)
   * - E2-2
     - A changed clear or reset net that has wiring on M5 or above loses
       it when it is routed again in full on M1 to M4.
     - medium
     - The script lists every changed net with the layers of its wiring
       before the ECO. No net that loses a pin may have wiring on M5 or
       above, so where the D net has, the new logic goes in ahead of the
       D net's driver (the tile) or becomes the D net's driver (the top).
       A clear net with such wiring only gains pins: it is held whole, and
       each new pin is joined to its nearest old pin by a short branch.
     - the script's net report in the ECO's record, and the ``frozen``
       check (`eco2.rst <../runs/eco2.rst>`_)
   * - E2-3
     - The plan left the old D driver with an open output while the new
       OR reads it.
     - low
     - The old D logic's output feeds the new logic alone: the data net
       feeds only the spare inverter (or NOR2), and the register's D net
       is driven by the new logic or passes it through its old buffer.
     - equivalence with the patched RTL's synthesis and the patched RTL
       at both levels, and the spare check's used list
       (`eco2.rst <../runs/eco2.rst>`_)
   * - LP-1
     - The bench was named as the locked bench with ECO 2's patches
       alone. That bench shifts a 914-bit ring with 104-bit tile segments
       while the RTL's ring is 930 bits, so every field lands 16 bits off
       and the workload fails.
     - high
     - Release 1.5's bench is the locked bench with ECO 1's and then
       ECO 2's bench and test patches, the copy in ``build/eco2/src``,
       which both configurations name.
     - the bench on the RTL and on both netlists in the sign-off runs of
       ``dstx_tile-lp`` and ``dstx_top-lp`` (`lp.rst <../runs/lp.rst>`_)
   * - LP-2
     - Recovering slack down to zero leaves a later metal-only fix on the
       spares, which cannot resize a cell, without the margin it needs.
     - medium
     - Only slack above 60 ps at SS is spent, the loop's cells and the
       reset and clear trees are held, and the count of setup endpoints
       under 60 ps must not exceed release 1.4's. The top's repair aims
       120 ps past the clock to keep it.
     - ``make lp-reserve`` on both releases' sign-off runs
       (`lp.rst <../runs/lp.rst>`_)
   * - LP-3
     - A gate moved to its registers leaves its input wire switching
       every cycle, slower clock pins cost the loop its slack, and a
       tree judged by its own figure can raise the level's power.
     - medium
     - Every tree option is judged by the level's whole power on release
       1.4's activity, hold buffers in. The clock gates were placed
       at their registers and at the tree's branch point, and stand at
       the branch point, which cost least. The slice registers get
       leaves of their own that keep release 1.4's clock slew.
     - the power breakdown of both releases from sign-off's activity and
       the slice report's loop slack (`lp.rst <../runs/lp.rst>`_)
   * - LP-4
     - A fresh pin placement that moves a lane's pins one track passes
       every listed item while the abutting serializer's pins no longer
       meet.
     - medium
     - A project check compares every top pin's layer, shape, position
       and orientation with release 1.4's, and fails on a copy with one
       pin moved one track.
     - ``make lp-pins`` and ``make lp-pins-bad-input``
       (`lp.rst <../runs/lp.rst>`_)
   * - LP-5
     - A fresh top spare grid at 22.5 um pitch leaves points 15.25 um
       from every group.
     - low
     - Release 1.3's insertion runs as it stands at both levels.
     - the spare check on release 1.5's routed levels
       (`lp.rst <../runs/lp.rst>`_)
   * - LP-6
     - With more skew, a fix that feeds a spare flop from a register in
       another cluster cannot be held at FF by the group's own cells.
     - medium
     - The spare arrival check reports at FF the worst clock-arrival
       difference between each spare flop and the registers within 15
       um, and fails when release 1.5's exceeds release 1.4's by more
       than one spare BUFx4 at FF (17.3 ps).
     - ``make lp-spare-arrival`` on both releases
       (`lp.rst <../runs/lp.rst>`_)
   * - LP-7
     - The tile's tree is built and checked against an ideal edge at its
       clock pins, while the top's taps deliver a slower one.
     - medium
     - The tile's tree is built with the top's worst tap slew at the
       slow corner on its clock ports, and its route reports apply the
       worst at each corner (28 and 43 ps for ``core_clk`` and
       ``ring_clk`` at SS). Flat timing reads the slew at every clock pin
       inside the tiles, in both modes at every corner.
     - the tile's route reports and the flat timing of release 1.5
       (`lp.rst <../runs/lp.rst>`_)
