{
  "top": "dstx_tile",
  "files": [
    "build/eco2/src/rtl/dstx_coef_pkg.sv",
    "build/eco2/src/rtl/common/dstx_clock_gate.sv",
    "build/eco2/src/rtl/common/dstx_sync.sv",
    "build/eco2/src/rtl/tile/dstx_iq_correct.sv",
    "build/eco2/src/rtl/tile/dstx_halfband.sv",
    "build/eco2/src/rtl/tile/dstx_dsm.sv",
    "build/eco2/src/rtl/tile/dstx_tile_ring.sv",
    "build/eco2/src/rtl/tile/dstx_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dstx_tb",
    "files": [
      "build/eco2/src/rtl/common/dstx_reset_bypass.sv",
      "build/eco2/src/rtl/top/dstx_reset_sync.sv",
      "build/eco2/src/rtl/top/dstx_sram_256x32.sv",
      "build/eco2/src/rtl/top/dstx_staging_fifo.sv",
      "build/eco2/src/rtl/top/dstx_chain_buffer.sv",
      "build/eco2/src/rtl/top/dstx_top_ring.sv",
      "build/eco2/src/rtl/top/dstx_top.sv",
      "build/eco2/src/tb/dstx_tb_pkg.sv",
      "build/eco2/src/tb/dstx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile[0]",
    "plusargs": [
      "+test=workload",
      "+test=start",
      "+test=restart",
      "+test=coef_update",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=status_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode",
      "+test=clip",
      "+test=clip_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dstx_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare/tile/config.mk",
    "sdc": [
      "constraints/dstx_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "dfe_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
