{
  "top": "paterna_ssp",
  "files": [
    "rtl/ssp_pkg.sv",
    "rtl/paterna_ssp.sv",
    "rtl/ssp_async_fifo.sv",
    "rtl/ssp_backend_port.sv",
    "rtl/ssp_bank_arbiter.sv",
    "rtl/ssp_buffer_queue.sv",
    "rtl/ssp_clock_gate.sv",
    "rtl/ssp_connection.sv",
    "rtl/ssp_core_registers.sv",
    "rtl/ssp_crc32.sv",
    "rtl/ssp_data_buffer.sv",
    "rtl/ssp_elastic_buffer.sv",
    "rtl/ssp_frame_assembly.sv",
    "rtl/ssp_frame_build.sv",
    "rtl/ssp_frame_response_table.sv",
    "rtl/ssp_link.sv",
    "rtl/ssp_page_allocator.sv",
    "rtl/ssp_register_file.sv",
    "rtl/ssp_resequencer.sv",
    "rtl/ssp_reset_sync.sv",
    "rtl/ssp_resets.sv",
    "rtl/ssp_rx_framer.sv",
    "rtl/ssp_rx_front.sv",
    "rtl/ssp_scrambler.sv",
    "rtl/ssp_sram_256x64.sv",
    "rtl/ssp_sram_64x64.sv",
    "rtl/ssp_sync.sv",
    "rtl/ssp_tag_engine.sv",
    "rtl/ssp_tag_order.sv",
    "rtl/ssp_tag_wait_queue.sv",
    "rtl/ssp_target_port.sv",
    "rtl/ssp_transport.sv",
    "rtl/ssp_tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "rx_a_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "rx_b_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "tgt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paterna_ssp_tb",
    "files": [
      "model/ssp_ref_model.sv",
      "tb/paterna_ssp_tb.sv"
    ],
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
      "+test=registers",
      "+test=link_rules_close"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssp_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/paterna_ssp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_backend_write_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
