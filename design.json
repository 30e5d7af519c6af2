{
  "top": "paterna_ssp",
  "files": [
    "rtl/ssp_pkg.sv",
    "rtl/ssp_sync.sv",
    "rtl/ssp_reset_sync.sv",
    "rtl/ssp_clock_gate.sv",
    "rtl/ssp_sram_256x64.sv",
    "rtl/ssp_sram_64x64.sv",
    "rtl/paterna_ssp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "rx_a_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "rx_b_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "tgt_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "hclk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "paterna_ssp_tb",
    "files": ["model/ssp_ref_model.sv", "tb/paterna_ssp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_limit8",
      "+test=turnaround",
      "+test=stop_restart",
      "+test=resets",
      "+test=link_errors",
      "+test=credit",
      "+test=reseq_depth",
      "+test=lane_loss",
      "+test=backend_idle",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssp_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/paterna_ssp.func.sdc"]},
  "goal": {"figure": "bench_backend_write_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
