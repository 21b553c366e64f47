{
  "top": "dms",
  "files": [
    "build/lite/src/rtl/dms_pkg.sv",
    "build/lite/src/rtl/dms_reset_sync.sv",
    "build/lite/src/rtl/dms_cdc_sync.sv",
    "build/lite/src/rtl/dms_clock_gate.sv",
    "build/lite/src/rtl/dms_macro_clock_gate.sv",
    "build/lite/src/rtl/dms_bank_ram.sv",
    "build/lite/src/rtl/dms_queue_ram.sv",
    "build/lite/src/rtl/dms_texel_store.sv",
    "build/lite/src/rtl/dms_apb_regs.sv",
    "build/lite/src/rtl/dms_cdc_core.sv",
    "build/lite/src/rtl/dms_desc_in.sv",
    "build/lite/src/rtl/dms_lod.sv",
    "build/lite/src/rtl/dms_slot_table.sv",
    "build/lite/src/rtl/dms_issue.sv",
    "build/lite/src/rtl/dms_tile_loader.sv",
    "build/lite/src/rtl/dms_vertex_queue.sv",
    "build/lite/src/rtl/dms_result_buf.sv",
    "build/lite/src/rtl/dms_edge_canon.sv",
    "build/lite/src/rtl/dms_addr_gen.sv",
    "build/lite/src/rtl/dms_weight_gen.sv",
    "build/lite/src/rtl/dms_row_lane.sv",
    "build/lite/src/rtl/dms_vert_filter.sv",
    "build/lite/src/rtl/dms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dms_tb",
    "files": [
      "build/lite/src/tb/dms_model_pkg.sv",
      "build/lite/src/tb/dms_stim_pkg.sv",
      "build/lite/src/tb/dms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shared_edge",
      "+test=slot_churn,status_traffic",
      "+test=core_reset,status_reset",
      "+test=apb_reset",
      "+test=malformed,status_race",
      "+test=flush",
      "+test=backpressure,fill_limit",
      "+test=apb_regs,status_phase",
      "+test=lost_patches",
      "+test=reset_stream",
      "+test=bias_stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lite/src/tb/dms_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "deriv/lite/config.mk",
    "sdc": [
      "constraints/dms_g12_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
