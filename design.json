{
  "top": "quay_nms",
  "files": [
    "rtl/bit_synchronizer.v",
    "rtl/box_decoder.v",
    "rtl/box_output.v",
    "rtl/candidate_sorter.v",
    "rtl/clip_crossing_lane.v",
    "rtl/clip_denominator.v",
    "rtl/clip_multiplier.v",
    "rtl/clip_pieces.v",
    "rtl/clip_unit.v",
    "rtl/clip_vertex.v",
    "rtl/clock_gate.v",
    "rtl/half_len_table.v",
    "rtl/half_wid_table.v",
    "rtl/head_input.v",
    "rtl/peak_picker.v",
    "rtl/quay_nms.v",
    "rtl/recip_table.v",
    "rtl/regfile_64x64.v",
    "rtl/reset_synchronizer.v",
    "rtl/row_buffers.v",
    "rtl/rsqrt_table.v",
    "rtl/size_z_table.v",
    "rtl/sorter_bitmap.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/suppressor.v",
    "rtl/suppressor_overlap.v",
    "rtl/suppressor_pair_queue.v",
    "rtl/suppressor_prefilter.v",
    "rtl/voxelizer_handshake.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_sys",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quay_nms_tb",
    "files": [
      "tb/quay_nms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=malformed",
      "+test=evict",
      "+test=frames",
      "+test=geometry",
      "+test=backpressure",
      "+test=slow_sys",
      "+test=fast_sys",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=handshake",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quay_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decide_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
