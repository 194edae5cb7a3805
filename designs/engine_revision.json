{
  "top": "enc_engine",
  "files": [
    "build/eco/revision/src/rtl/enc_axil_port.v",
    "build/eco/revision/src/rtl/enc_dispatch.v",
    "build/eco/revision/src/rtl/enc_merge.v",
    "build/eco/revision/src/rtl/enc_regs.v",
    "build/eco/revision/src/rtl/enc_revision.v",
    "build/eco/revision/src/rtl/enc_reset_sync.v",
    "build/eco/revision/src/rtl/enc_clock_gate.v",
    "build/eco/revision/src/rtl/enc_memory_clock_gate.v",
    "build/eco/revision/src/rtl/enc_sram_256x64.v",
    "build/eco/revision/src/rtl/enc_code_table.v",
    "build/eco/revision/src/rtl/enc_huffman_coder.v",
    "build/eco/revision/src/rtl/enc_packer.v",
    "build/eco/revision/src/rtl/enc_rans_coder.v",
    "build/eco/revision/src/rtl/enc_lane.v",
    "build/eco/revision/src/rtl/enc_segments.v",
    "build/eco/revision/src/rtl/enc_link_out.v",
    "build/eco/revision/src/rtl/enc_output_buffer.v",
    "build/eco/revision/src/rtl/enc_table_copy.v",
    "build/eco/revision/src/rtl/enc_back.v",
    "build/eco/revision/src/rtl/enc_build_sorter.v",
    "build/eco/revision/src/rtl/enc_build_census.v",
    "build/eco/revision/src/rtl/enc_build_compact.v",
    "build/eco/revision/src/rtl/enc_build_frequency.v",
    "build/eco/revision/src/rtl/enc_build_leaf_reader.v",
    "build/eco/revision/src/rtl/enc_build_leaf_level.v",
    "build/eco/revision/src/rtl/enc_build_level.v",
    "build/eco/revision/src/rtl/enc_build_root_level.v",
    "build/eco/revision/src/rtl/enc_build_merge.v",
    "build/eco/revision/src/rtl/enc_build_sum.v",
    "build/eco/revision/src/rtl/enc_build_reciprocal.v",
    "build/eco/revision/src/rtl/enc_build_table.v",
    "build/eco/revision/src/rtl/enc_build_threshold.v",
    "build/eco/revision/src/rtl/enc_builder.v",
    "build/eco/revision/src/rtl/enc_count_feed.v",
    "build/eco/revision/src/rtl/enc_regfile_64x64.v",
    "build/eco/revision/src/rtl/enc_histogram.v",
    "build/eco/revision/src/rtl/enc_input_buffer.v",
    "build/eco/revision/src/rtl/enc_link_in.v",
    "build/eco/revision/src/rtl/enc_slice_ctrl.v",
    "build/eco/revision/src/rtl/enc_slice.v",
    "build/eco/revision/src/rtl/enc_slice_gate.v",
    "build/eco/revision/src/rtl/enc_spine_segment.v",
    "build/eco/revision/src/rtl/enc_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axil_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "enc_engine_tb",
    "files": [
      "build/eco/revision/src/tb/enc_engine_tb.sv",
      "build/eco/revision/src/tb/enc_sram_models.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "enc_slice",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
