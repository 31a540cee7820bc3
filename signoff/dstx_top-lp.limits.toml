# dstx_top-lp: the top of release 1.4 with eight dstx_tile-lp tiles, laid out afresh for lower power at the workload in release 1.1's outline.
kind = "block"
kit = "asap7"
cells = 41000                  # ceiling: twice the corrected estimate of 20,500 for the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% per rail; the tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x32 = 1.5 }   # the specification's SRAM power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725            # 983.04 MHz, 32 times 30.72 MHz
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

# Functional ports: the DFE bus comes across a channel, and the serializers abut the south edge.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: every port against the 10 ns test clocks.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_dfe_words_per_cycle"   # words that reach the outputs bit-exactly, per cycle of the workload's sending window
min = 2.0

# Release 1.1's outline (593.0 x 148.2 um at 4:1), so the part drops into the same floorplan.
[[goal]]
figure = "die_area_um2"
max = 88800

# Power at the workload, TT, eight tiles and SRAMs included: release 1.4's 71.68 mW less 0.31 mW in each tile and about 0.7 mW of the top's own.
[[goal]]
figure = "power_mw"
max = 69.0
