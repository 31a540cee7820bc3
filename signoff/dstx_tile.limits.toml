# dstx_tile: one transmit chain, hardened and placed eight times in dstx_top.
# Port budgets of the tile follow the top's floorplan and stand in the tile's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000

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

# Outline at the specified 58% utilization of the frozen RTL (50.9 x 99.9 um), with 1% for the row and site grid.
[[goal]]
figure = "die_area_um2"
max = 5140
