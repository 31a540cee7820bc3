# dstx_tile-lp: release 1.5, release 1.4's function laid out afresh for lower power at the workload
include = "signoff/dstx_tile-lp.limits.toml"
name = "dstx_tile-lp"
design = "designs/dstx_tile-lp.json"

[files]
synth = "build/eco2/synth/tile/synth.v"
def = "build/lp/tile/results/asap7/dstx_tile/base/6_final.def"
gds = "build/lp/tile/results/asap7/dstx_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dstx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dstx_tile_shift.sdc"]

# Port budgets
# The tile abuts the top's band. Its feed comes from the chain buffer's
# register right below, about 140 ps of clock-to-output and 50 ps of wire
# at the slow corner, and its lane goes to the top's output register
# beside it, about 50 ps of wire and 30 ps of setup. Each side gets 300 ps
# of the 1017 ps period, so the tile keeps about 690 ps for its first and
# last stage. Ring, scan and test ports cross the band from the top's west
# pins without a register, so they get the top's budget and 1.5 ns of
# route to the farthest tile (350 ps for the scan outputs at core_clk).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The testbench drives the whole top, so the buffer SRAM runs there on
# the overwrite model.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The workload's clock gate rate check binds a pulse counter into every gate
# cell. The main bench keeps to the ports, so this run is a bench of its own,
# on the same top as the main bench.
[[extra_bench]]
top = "dstx_tb"
files = [
  "build/eco2/src/rtl/common/dstx_reset_bypass.sv",
  "build/eco2/src/rtl/top/dstx_reset_sync.sv",
  "build/eco2/src/rtl/top/dstx_sram_256x32.sv",
  "build/eco2/src/rtl/top/dstx_staging_fifo.sv",
  "build/eco2/src/rtl/top/dstx_chain_buffer.sv",
  "build/eco2/src/rtl/top/dstx_top_ring.sv",
  "build/eco2/src/rtl/top/dstx_top.sv",
  "build/eco2/src/tb/dstx_tb_pkg.sv",
  "build/eco2/src/tb/dstx_gate_monitor.sv",
  "build/eco2/src/tb/dstx_gate_bind.sv",
  "build/eco2/src/tb/dstx_tb.sv"
]
plusargs = ["+test=workload +gate_rates"]

# The bench allows twelve runs, so the reset runs of the clip flags form a
# bench of their own on the same top and files.
[[extra_bench]]
top = "dstx_tb"
files = [
  "build/eco2/src/rtl/common/dstx_reset_bypass.sv",
  "build/eco2/src/rtl/top/dstx_reset_sync.sv",
  "build/eco2/src/rtl/top/dstx_sram_256x32.sv",
  "build/eco2/src/rtl/top/dstx_staging_fifo.sv",
  "build/eco2/src/rtl/top/dstx_chain_buffer.sv",
  "build/eco2/src/rtl/top/dstx_top_ring.sv",
  "build/eco2/src/rtl/top/dstx_top.sv",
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

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
stages = 3
gated_by = ["core_reset_q"]
reason = "update request of the four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge_q"]
stages = 2
reason = "acknowledge of the handshake back into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mod_i.overload_q", "u_mod_q.overload_q"]
stages = 2
reason = "sticky overload flags into ring_clk for capture"

[[crossing]]
scheme = "synchroniser"
from = ["clip_i_q", "clip_q_q"]
stages = 2
reason = "sticky clip flags into ring_clk for capture"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q"]
reason = "the shadow holds still while the request is up, and the core copies it only in the apply cycle that the request synchroniser gives"
