# dstx_top-lp: release 1.5, release 1.4's function laid out afresh for lower power at the workload
include = ["signoff/dstx_top-lp.limits.toml", "signoff/dstx_top_bumps.toml"]
name = "dstx_top-lp"
design = "designs/dstx_top-lp.json"

[files]
synth = "build/eco2/synth/top/synth.v"
def = "build/lp/top/results/asap7/dstx_top/base/6_final.def"
gds = "build/lp/top/results/asap7/dstx_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dstx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dstx_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The workload's clock gate rate check binds a pulse counter into every gate
# cell. The main bench keeps to the ports, so this run is a bench of its own.
[[extra_bench]]
top = "dstx_tb"
files = ["build/eco2/src/tb/dstx_tb_pkg.sv", "build/eco2/src/tb/dstx_gate_monitor.sv", "build/eco2/src/tb/dstx_gate_bind.sv", "build/eco2/src/tb/dstx_tb.sv"]
plusargs = ["+test=workload +gate_rates"]

# Views of release 1.5's tile, written from its sign-off run's extraction
[[macro]]
name = "dstx_tile"
lef = "build/lp/tile/results/asap7/dstx_tile/base/dstx_tile.lef"
gds = "build/lp/tile/results/asap7/dstx_tile/base/6_final.gds"
lib = { slow = "build/lp/tile/results/asap7/dstx_tile/base/dstx_tile_slow.lib", typical = "build/lp/tile/results/asap7/dstx_tile/base/dstx_tile_typical.lib", fast = "build/lp/tile/results/asap7/dstx_tile/base/dstx_tile_fast.lib" }

# The bench allows twelve runs, so the reset runs of the clip flags form a
# bench of their own on the same top and files.
[[extra_bench]]
top = "dstx_tb"
files = [
  "build/eco2/src/tb/dstx_tb_pkg.sv",
  "build/eco2/src/tb/dstx_tb.sv"
]
plusargs = ["+test=clip_reset", "+test=clip_reset_both +seed=1", "+test=clip_reset_both +seed=2"]

# The spare cells need no entry of their own. Their gate outputs are
# left without a net, so the structure check finds no constant output,
# and the spare flops feed only scan inputs, which equivalence compares
# with scan_en at 0 as this entry holds it. Both checks pass with the
# spares in.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is sampled only by its synchronizer, three stages for core_clk and two for ring_clk"

# In shift, test_mode bypasses the synchronizers, and with scan_en free
# a capture edge takes the raw reset ports too
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the tester drives both resets as test inputs, steady around every capture edge, past the bypassed synchronizers to the top's and the tiles' reset pins; the shift SDC bounds each by the 3 ns port budget"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
stages = 3
reason = "update request of the four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
stages = 2
reason = "acknowledge of the handshake back into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["gen_chain*.u_buffer.overflow", "gen_chain*.u_buffer.underflow"]
stages = 2
reason = "sticky buffer flags into ring_clk for capture"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "the shadow holds still while the request is up, and the core copies it only in the apply cycle that the request synchroniser gives"

# ECO 2 is made in metal and via layers alone on release 1.3's routed
# top. Ports, pins, their order, the outline, every cell, macro and fill
# in its place and the clock tree stay as they were, and no wire or via
# on M5 and above moves: the changed nets are routed on M2 to M4, and a
# net with wiring up there keeps all of it.
