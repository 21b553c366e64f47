// Displacement-map sampler top level.
module dms
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic vtx_valid,
  output logic vtx_ready,
  input  logic [127:0] vtx_data,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_last,
  input  logic [127:0] desc_data,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [47:0] fill_req_data,

  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [255:0] fill_rsp_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,               // used by the scan chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  dms_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  dms_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(apb_rst_n)
  );

  // APB REGISTERS AND CROSSING
  logic bias_req;
  logic [3:0] bias_value;
  logic bias_ack;
  logic flush_req;
  logic [5:0] flush_value;
  logic flush_ack;
  logic status_toggle;
  logic [15:0] status_value;
  logic status_ack_toggle;
  logic bias_valid;
  logic [3:0] bias;
  logic flush_valid;
  logic [SLOTS-1:0] flush_mask;
  logic [15:0] status;

  dms_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .bias_req(bias_req),
    .bias_value(bias_value),
    .bias_ack(bias_ack),
    .flush_req(flush_req),
    .flush_mask(flush_value),
    .flush_ack(flush_ack),
    .status_toggle(status_toggle),
    .status_value(status_value),
    .status_ack_toggle(status_ack_toggle)
  );

  dms_cdc_core u_cdc_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .bias_req(bias_req),
    .bias_value(bias_value),
    .bias_ack(bias_ack),
    .flush_req(flush_req),
    .flush_mask(flush_value),
    .flush_ack(flush_ack),
    .status_toggle(status_toggle),
    .status_value(status_value),
    .status_ack_toggle(status_ack_toggle),
    .bias_valid(bias_valid),
    .bias(bias),
    .flush_valid(flush_valid),
    .flush(flush_mask),
    .status(status)
  );

  // DESCRIPTOR INPUT
  logic desc_ready_core;
  logic bias_pending;
  logic [3:0] bias_applied;
  logic slot_free;
  logic alloc_valid;
  logic [2:0] alloc_slot;
  logic malformed_seen;
  logic held_valid;
  logic [7:0] held_tag;
  logic [7:0] entry_tag;
  logic [3:0][15:0] entry_corner_u;
  logic [3:0][15:0] entry_corner_v;
  logic [3:0][6:0] entry_factor;
  logic [3:0] entry_order;
  logic [3:0][3:0] entry_edge_level;
  logic [3:0][3:0] entry_corner_level;
  logic [3:0] entry_slot_level;
  logic [15:0] entry_window_x;
  logic [15:0] entry_window_y;
  logic [11:0] entry_map_base;
  logic [3:0] entry_map_size;
  logic entry_malformed;

  dms_desc_in u_desc_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_core),
    .desc_last(desc_last),
    .desc_data(desc_data),
    .bias_valid(bias_valid),
    .bias(bias),
    .bias_pending(bias_pending),
    .bias_applied(bias_applied),
    .slot_free(slot_free),
    .alloc_valid(alloc_valid),
    .malformed_seen(malformed_seen),
    .held_valid(held_valid),
    .held_tag(held_tag),
    .entry_tag(entry_tag),
    .entry_corner_u(entry_corner_u),
    .entry_corner_v(entry_corner_v),
    .entry_factor(entry_factor),
    .entry_order(entry_order),
    .entry_edge_level(entry_edge_level),
    .entry_corner_level(entry_corner_level),
    .entry_slot_level(entry_slot_level),
    .entry_window_x(entry_window_x),
    .entry_window_y(entry_window_y),
    .entry_map_base(entry_map_base),
    .entry_map_size(entry_map_size),
    .entry_malformed(entry_malformed)
  );

  // SLOT TABLE
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0][7:0] slot_tag;
  logic [SLOTS-1:0] retire;
  logic drain_valid;
  logic [2:0] drain_slot;
  logic wr_valid;
  logic [2:0] wr_slot;
  logic [SLOTS-1:0] outstanding_zero;
  logic [SLOTS-1:0] fetchable;
  logic [SLOTS-1:0] request_start;
  logic [SLOTS-1:0][3:0][15:0] slot_corner_u;
  logic [SLOTS-1:0][3:0][15:0] slot_corner_v;
  logic [SLOTS-1:0][3:0][6:0] slot_factor;
  logic [SLOTS-1:0][3:0] slot_order;
  logic [SLOTS-1:0] slot_malformed;
  logic [SLOTS-1:0][3:0] slot_level;
  logic [SLOTS-1:0][15:0] slot_window_x;
  logic [SLOTS-1:0][15:0] slot_window_y;
  logic [SLOTS-1:0][11:0] slot_map_base;
  logic [SLOTS-1:0][3:0] slot_map_size;
  logic field_read;
  logic [2:0] field_slot;
  logic [2:0] address_slot;
  logic [3:0] address_slot_level;
  logic [3:0][3:0] address_edge_level;
  logic [3:0][3:0] address_corner_level;
  logic [15:0] address_window_x;
  logic [15:0] address_window_y;

  dms_slot_table u_slot_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .slot_free(slot_free),
    .alloc_slot(alloc_slot),
    .entry_tag(entry_tag),
    .entry_corner_u(entry_corner_u),
    .entry_corner_v(entry_corner_v),
    .entry_factor(entry_factor),
    .entry_order(entry_order),
    .entry_edge_level(entry_edge_level),
    .entry_corner_level(entry_corner_level),
    .entry_slot_level(entry_slot_level),
    .entry_window_x(entry_window_x),
    .entry_window_y(entry_window_y),
    .entry_map_base(entry_map_base),
    .entry_map_size(entry_map_size),
    .entry_malformed(entry_malformed),
    .live(live),
    .resident(resident),
    .older(older),
    .slot_tag(slot_tag),
    .retire(retire),
    .drain_valid(drain_valid),
    .drain_slot(drain_slot),
    .flush_valid(flush_valid),
    .flush_mask(flush_mask),
    .written_valid(wr_valid),
    .written_slot(wr_slot),
    .outstanding_zero(outstanding_zero),
    .fetchable(fetchable),
    .request_start(request_start),
    .slot_corner_u(slot_corner_u),
    .slot_corner_v(slot_corner_v),
    .slot_factor(slot_factor),
    .slot_order(slot_order),
    .slot_malformed(slot_malformed),
    .slot_level(slot_level),
    .slot_window_x(slot_window_x),
    .slot_window_y(slot_window_y),
    .slot_map_base(slot_map_base),
    .slot_map_size(slot_map_size),
    .read_valid(field_read),
    .read_slot(field_slot),
    .read_slot_level(address_slot_level),
    .read_edge_level(address_edge_level),
    .read_corner_level(address_corner_level),
    .read_window_x(address_window_x),
    .read_window_y(address_window_y)
  );

  // TILE LOADER
  logic fill_req_valid_core;
  logic fill_rsp_ready_core;
  logic orphan_seen;
  logic fill_pending;
  logic fill_take;
  logic write_go;
  logic wr_parity;
  logic [7:0] wr_addr;
  logic [3:0][63:0] wr_data;

  dms_tile_loader u_tile_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_start(request_start),
    .fetchable(fetchable),
    .older(older),
    .slot_level(slot_level),
    .slot_window_x(slot_window_x),
    .slot_window_y(slot_window_y),
    .slot_map_base(slot_map_base),
    .slot_map_size(slot_map_size),
    .outstanding_zero(outstanding_zero),
    .orphan_seen(orphan_seen),
    .fill_req_valid(fill_req_valid_core),
    .fill_req_ready(fill_req_ready),
    .fill_req_data(fill_req_data),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready_core),
    .fill_rsp_data(fill_rsp_data),
    .fill_pending(fill_pending),
    .fill_take(fill_take),
    .write_go(write_go),
    .wr_valid(wr_valid),
    .wr_parity(wr_parity),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_slot(wr_slot)
  );

  // VERTEX QUEUE
  logic vtx_ready_core;
  logic queue_valid;
  logic [V_LAST:0] queue_data;
  logic queue_take;

  dms_vertex_queue u_vertex_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready_core),
    .vtx_data(vtx_data),
    .out_valid(queue_valid),
    .out_data(queue_data),
    .out_take(queue_take)
  );

  // ISSUE
  logic credit_return;
  logic op_valid;
  logic [1:0] op_kind;
  logic [1:0] op_which;
  logic [6:0] op_index;
  logic [15:0] op_s;
  logic [15:0] op_t;
  logic [3:0][15:0] op_corner_u;
  logic [3:0][15:0] op_corner_v;
  logic [3:0][6:0] op_factor;
  logic [3:0] op_order;
  logic [3:0] sampled_level;
  logic lane_valid;
  logic filter_valid;
  logic [15:0] height;
  logic result_valid;
  logic [R_LOST:0] result_data;
  logic lost_seen;
  logic no_slot_seen;

  dms_issue u_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .queue_valid(queue_valid),
    .queue_data(queue_data),
    .queue_take(queue_take),
    .slot_tag(slot_tag),
    .live(live),
    .resident(resident),
    .older(older),
    .held_valid(held_valid),
    .held_tag(held_tag),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .retire(retire),
    .drain_valid(drain_valid),
    .drain_slot(drain_slot),
    .slot_corner_u(slot_corner_u),
    .slot_corner_v(slot_corner_v),
    .slot_factor(slot_factor),
    .slot_order(slot_order),
    .slot_malformed(slot_malformed),
    .fill_pending(fill_pending),
    .fill_take(fill_take),
    .credit_return(credit_return),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_which(op_which),
    .op_index(op_index),
    .op_s(op_s),
    .op_t(op_t),
    .op_corner_u(op_corner_u),
    .op_corner_v(op_corner_v),
    .op_factor(op_factor),
    .op_order(op_order),
    .field_read(field_read),
    .field_slot(field_slot),
    .address_slot(address_slot),
    .sampled_level(sampled_level),
    .write_go(write_go),
    .lane_valid(lane_valid),
    .filter_valid(filter_valid),
    .height(height),
    .result_valid(result_valid),
    .result_data(result_data),
    .lost_seen(lost_seen),
    .no_slot_seen(no_slot_seen)
  );

  // CANONICALIZER
  logic canon_valid;
  logic [15:0] canon_u;
  logic [15:0] canon_v;
  logic [1:0] canon_level_kind;
  logic [1:0] canon_level_index;

  dms_edge_canon u_edge_canon (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(op_valid),
    .in_kind(op_kind),
    .in_which(op_which),
    .in_index(op_index),
    .in_s(op_s),
    .in_t(op_t),
    .corner_u(op_corner_u),
    .corner_v(op_corner_v),
    .factor(op_factor),
    .order(op_order),
    .out_valid(canon_valid),
    .out_u(canon_u),
    .out_v(canon_v),
    .out_level_kind(canon_level_kind),
    .out_level_index(canon_level_index)
  );

  // ADDRESS GENERATION
  logic frac_valid;
  logic [5:0] frac_x;
  logic [5:0] frac_y;
  logic rd_valid;
  logic [7:0][7:0] rd_addr;
  logic [3:0][3:0][2:0] texel_sel;
  logic [3:0][1:0] row_lane;

  dms_addr_gen u_addr_gen (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(canon_valid),
    .in_u(canon_u),
    .in_v(canon_v),
    .in_level_kind(canon_level_kind),
    .in_level_index(canon_level_index),
    .in_slot(address_slot),
    .slot_level(address_slot_level),
    .edge_level(address_edge_level),
    .corner_level(address_corner_level),
    .origin_x(address_window_x),
    .origin_y(address_window_y),
    .level(sampled_level),
    .frac_valid(frac_valid),
    .frac_x(frac_x),
    .frac_y(frac_y),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .texel_sel(texel_sel),
    .row_lane(row_lane)
  );

  // WEIGHTS
  booth_t [3:0] weight_x;
  booth_t [3:0] weight_y;

  dms_weight_gen u_weight_gen (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(frac_valid),
    .frac_x(frac_x),
    .frac_y(frac_y),
    .weight_x(weight_x),
    .weight_y(weight_y)
  );

  // TEXEL STORE
  logic [BANKS-1:0][63:0] rd_data;

  dms_texel_store u_texel_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .wr_valid(wr_valid),
    .wr_parity(wr_parity),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_data(rd_data)
  );

  // ROW LANES
  logic [LANES-1:0][19:0] row_sum;

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    dms_row_lane u_row_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_valid(lane_valid),
      .word_even(rd_data[2 * r]),
      .word_odd(rd_data[2 * r + 1]),
      .texel_sel(texel_sel[r]),
      .weight(weight_x),
      .row_sum(row_sum[r])
    );
  end

  // VERTICAL FILTER
  logic filter_out_valid;

  dms_vert_filter u_vert_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(filter_valid),
    .row_sum(row_sum),
    .row_lane(row_lane),
    .weight(weight_y),
    .out_valid(filter_out_valid),
    .height(height)
  );

  // Judged only after an edge in reset, as in dms_row_lane.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  sideband_matches_filter : assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    filter_out_valid == (result_valid && !result_data[R_NO_SLOT]));

  // RESULTS
  logic res_valid_core;

  dms_result_buf u_result_buf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_data(result_data),
    .res_valid(res_valid_core),
    .res_ready(res_ready),
    .res_data(res_data),
    .credit_return(credit_return)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= {bias_applied, live, no_slot_seen, malformed_seen, orphan_seen, lost_seen,
                 bias_pending, 1'b0};
    end
  end

  // PORTS HELD QUIET IN CORE RESET
  // The synchronizer asserts core_rst_n at once, ahead of the synchronous register resets.
  assign vtx_ready = vtx_ready_core & core_rst_n;
  assign desc_ready = desc_ready_core & core_rst_n;
  assign fill_rsp_ready = fill_rsp_ready_core & core_rst_n;
  assign fill_req_valid = fill_req_valid_core & core_rst_n;
  assign res_valid = res_valid_core & core_rst_n;

endmodule
