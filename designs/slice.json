{
  "top": "enc_slice",
  "files": [
    "rtl/enc_clock_gate.v",
    "rtl/enc_memory_clock_gate.v",
    "rtl/enc_sram_256x64.v",
    "rtl/enc_code_table.v",
    "rtl/enc_huffman_coder.v",
    "rtl/enc_packer.v",
    "rtl/enc_rans_coder.v",
    "rtl/enc_lane.v",
    "rtl/enc_segments.v",
    "rtl/enc_link_out.v",
    "rtl/enc_output_buffer.v",
    "rtl/enc_table_copy.v",
    "rtl/enc_back.v",
    "rtl/enc_build_sorter.v",
    "rtl/enc_build_census.v",
    "rtl/enc_build_compact.v",
    "rtl/enc_build_frequency.v",
    "rtl/enc_build_leaf_reader.v",
    "rtl/enc_build_leaf_level.v",
    "rtl/enc_build_level.v",
    "rtl/enc_build_root_level.v",
    "rtl/enc_build_merge.v",
    "rtl/enc_build_sum.v",
    "rtl/enc_build_reciprocal.v",
    "rtl/enc_build_table.v",
    "rtl/enc_build_threshold.v",
    "rtl/enc_builder.v",
    "rtl/enc_count_feed.v",
    "rtl/enc_regfile_64x64.v",
    "rtl/enc_histogram.v",
    "rtl/enc_input_buffer.v",
    "rtl/enc_link_in.v",
    "rtl/enc_slice_ctrl.v",
    "rtl/enc_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "enc_engine_tb",
    "files": [
      "rtl/enc_axil_port.v",
      "rtl/enc_dispatch.v",
      "rtl/enc_merge.v",
      "rtl/enc_regs.v",
      "rtl/enc_revision.v",
      "rtl/enc_reset_sync.v",
      "rtl/enc_slice_gate.v",
      "rtl/enc_spine_segment.v",
      "rtl/enc_engine.v",
      "tb/enc_engine_tb.sv",
      "tb/enc_sram_models.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.gen_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_slice",
      "+test=one_slice",
      "+test=mixed",
      "+test=backpressure",
      "+test=mask_mode",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=registers",
      "+test=merge",
      "+test=keep_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/enc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
