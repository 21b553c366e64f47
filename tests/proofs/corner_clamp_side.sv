// Descriptor stage, slot table and address generation as dms connects them.
module corner_clamp_side
  import dms_pkg::*;
#(
  parameter int OBSERVED_BITS = 1544
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic desc_valid,
  input  logic desc_last,
  input  logic [127:0] desc_data,
  input  logic bias_valid,
  input  logic [3:0] bias,
  input  logic [SLOTS-1:0] retire,
  input  logic drain_valid,
  input  logic [2:0] drain_slot,
  input  logic flush_valid,
  input  logic [SLOTS-1:0] flush_mask,
  input  logic written_valid,
  input  logic [2:0] written_slot,
  input  logic [SLOTS-1:0] outstanding_zero,
  input  logic field_read,
  input  logic [2:0] field_slot,
  input  logic canon_valid,
  input  logic [15:0] canon_u,
  input  logic [15:0] canon_v,
  input  logic [1:0] canon_level_kind,
  input  logic [1:0] canon_level_index,
  input  logic [2:0] address_slot,

  output logic [OBSERVED_BITS-1:0] observed
);

  // OUTPUTS OF THE THREE UNITS
  logic desc_ready;
  logic bias_pending;
  logic [3:0] bias_applied;
  logic alloc_valid;
  logic malformed_seen;
  logic held_valid;
  logic [7:0] held_tag;
  logic [2:0] alloc_slot;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0][7:0] slot_tag;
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
  logic [3:0] sampled_level;
  logic frac_valid;
  logic [5:0] frac_x;
  logic [5:0] frac_y;
  logic rd_valid;
  logic [7:0][7:0] rd_addr;
  logic [3:0][3:0][2:0] texel_sel;
  logic [3:0][1:0] row_lane;

  assign observed = {desc_ready, bias_pending, bias_applied, alloc_valid, malformed_seen,
                     held_valid, held_tag, alloc_slot, live, resident, older, slot_tag, fetchable,
                     request_start, slot_corner_u, slot_corner_v, slot_factor, slot_order,
                     slot_malformed, slot_level, slot_window_x, slot_window_y, slot_map_base,
                     slot_map_size, sampled_level, frac_valid, frac_x, frac_y, rd_valid, rd_addr,
                     texel_sel, row_lane};

  logic slot_free;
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
  logic [3:0] address_slot_level;
  logic [3:0][3:0] address_edge_level;
  logic [3:0][3:0] address_corner_level;
  logic [15:0] address_window_x;
  logic [15:0] address_window_y;

  dms_desc_in u_desc_in (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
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

  dms_slot_table u_slot_table (
    .clk(clk),
    .rst_n(rst_n),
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
    .written_valid(written_valid),
    .written_slot(written_slot),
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

  dms_addr_gen u_addr_gen (
    .clk(clk),
    .rst_n(rst_n),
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

endmodule
