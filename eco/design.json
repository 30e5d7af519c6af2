{
  "top": "paterna_ssp",
  "files": [
    "build/eco/src/rtl/ssp_pkg.sv",
    "build/eco/src/rtl/paterna_ssp.sv",
    "build/eco/src/rtl/ssp_async_fifo.sv",
    "build/eco/src/rtl/ssp_backend_port.sv",
    "build/eco/src/rtl/ssp_bank_arbiter.sv",
    "build/eco/src/rtl/ssp_buffer_queue.sv",
    "build/eco/src/rtl/ssp_clock_gate.sv",
    "build/eco/src/rtl/ssp_connection.sv",
    "build/eco/src/rtl/ssp_core_registers.sv",
    "build/eco/src/rtl/ssp_crc32.sv",
    "build/eco/src/rtl/ssp_data_buffer.sv",
    "build/eco/src/rtl/ssp_elastic_buffer.sv",
    "build/eco/src/rtl/ssp_frame_assembly.sv",
    "build/eco/src/rtl/ssp_frame_build.sv",
    "build/eco/src/rtl/ssp_frame_response_table.sv",
    "build/eco/src/rtl/ssp_link.sv",
    "build/eco/src/rtl/ssp_page_allocator.sv",
    "build/eco/src/rtl/ssp_register_file.sv",
    "build/eco/src/rtl/ssp_resequencer.sv",
    "build/eco/src/rtl/ssp_reset_sync.sv",
    "build/eco/src/rtl/ssp_resets.sv",
    "build/eco/src/rtl/ssp_rx_framer.sv",
    "build/eco/src/rtl/ssp_rx_front.sv",
    "build/eco/src/rtl/ssp_scrambler.sv",
    "build/eco/src/rtl/ssp_sram_256x64.sv",
    "build/eco/src/rtl/ssp_sram_64x64.sv",
    "build/eco/src/rtl/ssp_sync.sv",
    "build/eco/src/rtl/ssp_tag_engine.sv",
    "build/eco/src/rtl/ssp_tag_order.sv",
    "build/eco/src/rtl/ssp_tag_wait_queue.sv",
    "build/eco/src/rtl/ssp_target_port.sv",
    "build/eco/src/rtl/ssp_transport.sv",
    "build/eco/src/rtl/ssp_tx_framer.sv"
  ],
  "inc": [
    "build/eco/src"
  ],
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
      "build/eco/src/model/ssp_ref_model.sv",
      "build/eco/src/tb/paterna_ssp_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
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
  "model": "build/eco/src/model/ssp_ref_model.sv",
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
