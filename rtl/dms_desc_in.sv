// Descriptor port, beat assembly and bias hand-over ahead of slot allocation.
module dms_desc_in
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_last,
  input  logic [127:0] desc_data,

  input  logic bias_valid,
  input  logic [3:0] bias,
  output logic bias_pending,
  output logic [3:0] bias_applied,

  input  logic slot_free,
  output logic alloc_valid,
  output logic malformed_seen,

  output logic held_valid,
  output logic [7:0] held_tag,

  output logic [7:0] entry_tag,
  output logic [3:0][15:0] entry_corner_u,
  output logic [3:0][15:0] entry_corner_v,
  output logic [3:0][6:0] entry_factor,
  output logic [3:0] entry_order,
  output logic [3:0][3:0] entry_edge_level,
  output logic [3:0][3:0] entry_corner_level,
  output logic [3:0] entry_slot_level,
  output logic [15:0] entry_window_x,
  output logic [15:0] entry_window_y,
  output logic [11:0] entry_map_base,
  output logic [3:0] entry_map_size,
  output logic entry_malformed
);

  // PORT REGISTER
  logic accept;
  logic port_valid;
  logic port_last;
  logic [127:0] port_data;
  logic bias_seen;
  logic complete;

  assign desc_ready = bias_seen & ~complete & ~(port_valid & port_last);
  assign accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= accept;
      if (accept) begin
        port_last <= desc_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= desc_data;
    end
  end

  // BEAT ASSEMBLY
  logic [1:0] beat_count;                    // beats of the open descriptor, saturating
  logic beat_error;
  logic [D0_FIRST:0] beat0;
  logic [127:0] beat1;
  logic release_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      held_valid <= 1'b0;
      complete <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      if (port_valid) begin
        held_valid <= 1'b1;
        if (port_last) begin
          complete <= 1'b1;
          beat_error <= beat_count != 2'd1;
          beat_count <= 2'd0;
        end else if (beat_count != 2'd3) begin
          beat_count <= beat_count + 2'd1;
        end
      end else if (release_held) begin
        held_valid <= 1'b0;
        complete <= 1'b0;
      end
    end
  end

  // Smallest unbiased level and factor range, found as beat 0 is stored.
  // The floor is at least j when every factor is at most 2^(6-j) and every
  // corner level is at least j. A factor above 64 makes it -1.
  logic [6:0] floor_reached;
  logic signed [6:0] floor_next;
  logic signed [6:0] level_floor;
  logic factor_error;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      floor_reached[j] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        floor_reached[j] = floor_reached[j]
                           & (port_data[D0_FACTOR + 7 * k +: 7] <= 7'(1 << (6 - j)))
                           & (port_data[D0_CORNER_LEVEL + 4 * k +: 4] >= 4'(j));
      end
    end
    floor_next = -7'sd1;
    for (int j = 0; j < 7; j++) begin
      if (floor_reached[j]) begin
        floor_next = 7'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && beat_count == 2'd0) begin
      beat0 <= port_data[D0_FIRST:0];
      level_floor <= floor_next;
      factor_error <= ~floor_reached[0];
    end
  end

  // A missing beat 1 reads as zero, so beat 0 clears it.
  always_ff @(posedge clk) begin
    if (port_valid && beat_count == 2'd0) begin
      beat1 <= '0;
    end else if (port_valid && beat_count == 2'd1) begin
      beat1 <= port_data;
    end
  end

  assign held_tag = beat0[D0_TAG +: 8];

  // FIELDS
  logic first;
  logic culled;

  assign first = beat0[D0_FIRST];
  assign entry_tag = beat0[D0_TAG +: 8];
  assign entry_map_base = beat0[D0_MAP_BASE +: 12];
  assign entry_map_size = beat0[D0_MAP_SIZE +: 4];
  assign entry_order = beat0[D0_ORDER +: 4];

  always_comb begin
    culled = 1'b0;
    for (int k = 0; k < 4; k++) begin
      entry_factor[k] = beat0[D0_FACTOR + 7 * k +: 7];
      entry_corner_u[k] = beat1[32 * k +: 16];
      entry_corner_v[k] = beat1[32 * k + 16 +: 16];
      culled = culled | (entry_factor[k] == 7'd0);
    end
  end

  // LOD BIAS
  // The first bias after a core reset is the stored register value resent by
  // the APB side. It is applied at once, as no descriptor can be held before it.
  // A later one is applied as a descriptor with first set completes, whatever
  // the slots hold, because only a head vertex of a later patch can retire a
  // live slot whose last vertex was lost.
  logic [3:0] pending_value;
  logic apply_bias;
  logic lod_started;
  logic lod_done;

  assign apply_bias = complete & first & bias_pending & ~lod_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_seen <= 1'b0;
      bias_pending <= 1'b0;
      bias_applied <= 4'd0;
    end else begin
      if (bias_valid && !bias_seen) begin
        bias_seen <= 1'b1;
        bias_applied <= bias;
      end else if (apply_bias) begin
        bias_applied <= pending_value;
      end
      if (bias_valid && bias_seen) begin
        bias_pending <= 1'b1;
      end else if (apply_bias) begin
        bias_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bias_valid) begin
      pending_value <= bias;
    end
  end

  // LEVELS
  logic lod_start;
  logic lod_valid;
  logic drop;

  assign lod_start = complete & ~lod_started & ~(first & bias_pending) & ~culled;
  assign drop = complete & ~lod_started & ~(first & bias_pending) & culled;

  dms_lod u_lod (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lod_start),
    .factor(entry_factor),
    .corner_level(beat0[D0_CORNER_LEVEL +: 16]),
    .bias(bias_applied),
    .level_floor(level_floor),
    .factor_error(factor_error),
    .origin_x(beat0[D0_ORIGIN_X +: 16]),
    .origin_y(beat0[D0_ORIGIN_Y +: 16]),
    .corner_u(entry_corner_u),
    .corner_v(entry_corner_v),
    .beat_error(beat_error),
    .out_valid(lod_valid),
    .edge_level_out(entry_edge_level),
    .corner_level_out(entry_corner_level),
    .slot_level(entry_slot_level),
    .window_x(entry_window_x),
    .window_y(entry_window_y),
    .malformed(entry_malformed)
  );

  // ALLOCATION
  assign alloc_valid = complete & lod_done & slot_free;
  assign release_held = alloc_valid | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lod_started <= 1'b0;
      lod_done <= 1'b0;
      malformed_seen <= 1'b0;
    end else begin
      if (release_held) begin
        lod_started <= 1'b0;
        lod_done <= 1'b0;
      end else begin
        if (lod_start) begin
          lod_started <= 1'b1;
        end
        if (lod_valid) begin
          lod_done <= 1'b1;
        end
      end
      if (alloc_valid && entry_malformed) begin
        malformed_seen <= 1'b1;
      end
    end
  end

endmodule
