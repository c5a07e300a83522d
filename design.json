{
  "top": "lzc_top",
  "files": [
    "rtl/lzc_ahb_regs.sv",
    "rtl/lzc_byte_crossbar.sv",
    "rtl/lzc_clock_gate.sv",
    "rtl/lzc_compressor.sv",
    "rtl/lzc_counters.sv",
    "rtl/lzc_decompressor.sv",
    "rtl/lzc_dispatcher.sv",
    "rtl/lzc_gated_register.sv",
    "rtl/lzc_host_arbiter.sv",
    "rtl/lzc_host_collector.sv",
    "rtl/lzc_input_buffer.sv",
    "rtl/lzc_lane.sv",
    "rtl/lzc_lane_compress_ctrl.sv",
    "rtl/lzc_lane_decompress_ctrl.sv",
    "rtl/lzc_lane_packed_out_ctrl.sv",
    "rtl/lzc_lane_raw_out_ctrl.sv",
    "rtl/lzc_mem_collector.sv",
    "rtl/lzc_output_buffer.sv",
    "rtl/lzc_packer.sv",
    "rtl/lzc_port_stage.sv",
    "rtl/lzc_reset_sync.sv",
    "rtl/lzc_slot_table.sv",
    "rtl/lzc_source_resolver.sv",
    "rtl/lzc_sram_64x256.sv",
    "rtl/lzc_sync_2ff.sv",
    "rtl/lzc_token_queue.sv",
    "rtl/lzc_top.sv",
    "rtl/lzc_unpack_shifter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lzc_top_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "tb/lzc_ref_pkg.sv",
      "tb/lzc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=4",
      "+test=ahb_reset +seed=5",
      "+test=control +seed=6",
      "+test=malformed",
      "+test=back_to_back +seed=9",
      "+test=extremes",
      "+test=reset_beats +seed=7",
      "+test=read_after_write +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzc_model.py",
  "macros": [
    "fakeram7_64x256",
    "lzc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lzc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compress_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
