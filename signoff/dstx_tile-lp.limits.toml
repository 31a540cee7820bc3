# dstx_tile-lp: the transmit chain of release 1.4, laid out afresh for lower power at the workload in release 1.1's outline.
# Port budgets of the tile follow the top's floorplan and stand in the tile's own configuration.
kind = "block"
kit = "asap7"
cells = 39600                  # ceiling: twice the corrected estimate of 19,800

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% per rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725            # 983.04 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.6]

# Release 1.1's outline (50.9 x 99.9 um), so the part drops into the same floorplan.
[[goal]]
figure = "die_area_um2"
max = 5140

# Power at the workload, TT: about 8% below release 1.4's 3.61 mW.
[[goal]]
figure = "power_mw"
max = 3.30
