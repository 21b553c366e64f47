{
  "top": "dms",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_cdc_sync.sv",
    "rtl/dms_clock_gate.sv",
    "rtl/dms_bank_ram.sv",
    "rtl/dms_queue_ram.sv",
    "rtl/dms_texel_store.sv",
    "rtl/dms_apb_regs.sv",
    "rtl/dms_cdc_core.sv",
    "rtl/dms_desc_in.sv",
    "rtl/dms_lod.sv",
    "rtl/dms_slot_table.sv",
    "rtl/dms_issue.sv",
    "rtl/dms_tile_loader.sv",
    "rtl/dms_vertex_queue.sv",
    "rtl/dms_result_buf.sv",
    "rtl/dms_edge_canon.sv",
    "rtl/dms_addr_gen.sv",
    "rtl/dms_weight_gen.sv",
    "rtl/dms_row_lane.sv",
    "rtl/dms_vert_filter.sv",
    "rtl/dms.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dms_tb",
    "files": ["tb/dms_model_pkg.sv", "tb/dms_stim_pkg.sv", "tb/dms_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shared_edge",
      "+test=slot_churn",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=malformed",
      "+test=flush",
      "+test=backpressure",
      "+test=apb_regs",
      "+test=lost_patches",
      "+test=reset_stream",
      "+test=bias_stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dms_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dms_func.sdc"]},
  "goal": {"figure": "resident_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
