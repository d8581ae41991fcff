{
  "top": "cloudbank_cs",
  "files": [
    "rtl/lib/cs_clock_gate.sv",
    "rtl/lib/cs_and_gate.sv",
    "rtl/lib/cs_sync.sv",
    "rtl/lib/cs_reset_sync.sv",
    "rtl/lib/cs_sram_256x64.sv",
    "rtl/lib/cs_sram_64x21.sv",
    "rtl/tile/cs_weight.sv",
    "rtl/tile/cs_dist_unit.sv",
    "rtl/tile/cs_dist_array.sv",
    "rtl/tile/cs_min_tree.sv",
    "rtl/tile/cs_subtract.sv",
    "rtl/tile/cs_cand_regs.sv",
    "rtl/tile/cs_ghost_regs.sv",
    "rtl/tile/cs_tile_ctrl.sv",
    "rtl/tile/cs_tile.sv",
    "rtl/top/cs_link_rx.sv",
    "rtl/top/cs_event_ctrl.sv",
    "rtl/top/cs_median.sv",
    "rtl/top/cs_row_ctrl.sv",
    "rtl/top/cs_link_tx.sv",
    "rtl/top/cs_ahb_slave.sv",
    "rtl/top/cs_cdc_bridge.sv",
    "rtl/top/cs_regs.sv",
    "rtl/top/cloudbank_cs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cloudbank_cs_tb",
    "files": ["tb/cloudbank_cs_tb_pkg.sv", "tb/cloudbank_cs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=vectors", "+test=reset_skew", "+test=overflow", "+test=grid", "+test=framing", "+test=ahb_reset", "+test=resets", "+test=stalls", "+test=configs", "+test=idle"]
  },
  "spec": "doc/spec.rst",
  "model": "model/cs_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x21", "cs_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cloudbank_cs/config.mk", "sdc": ["constraints/cloudbank_cs_func.sdc"]},
  "goal": {"figure": "bench_latency_max_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
