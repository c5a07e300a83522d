{
  "top": "lzc_lane",
  "files": [
    "rtl/lzc_byte_crossbar.sv",
    "rtl/lzc_clock_gate.sv",
    "rtl/lzc_compressor.sv",
    "rtl/lzc_decompressor.sv",
    "rtl/lzc_gated_register.sv",
    "rtl/lzc_lane.sv",
    "rtl/lzc_lane_compress_ctrl.sv",
    "rtl/lzc_lane_decompress_ctrl.sv",
    "rtl/lzc_lane_packed_out_ctrl.sv",
    "rtl/lzc_lane_raw_out_ctrl.sv",
    "rtl/lzc_packer.sv",
    "rtl/lzc_port_stage.sv",
    "rtl/lzc_slot_table.sv",
    "rtl/lzc_source_resolver.sv",
    "rtl/lzc_sram_64x256.sv",
    "rtl/lzc_token_queue.sv",
    "rtl/lzc_unpack_shifter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lzc_lane_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "tb/lzc_ref_pkg.sv",
      "tb/lzc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=compress",
      "+test=decompress",
      "+test=hazards",
      "+test=stream +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lzc_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
