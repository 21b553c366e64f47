// Biased levels, finest level, window origin and malformed checks of a completed descriptor.
module dms_lod
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [3:0][6:0] factor,
  input  logic [3:0][3:0] corner_level,
  input  logic [3:0] bias,
  input  logic signed [6:0] level_floor,     // finest level before the bias
  input  logic factor_error,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [3:0][15:0] corner_u,
  input  logic [3:0][15:0] corner_v,
  input  logic beat_error,

  output logic out_valid,
  output logic [3:0][3:0] edge_level_out,
  output logic [3:0][3:0] corner_level_out,
  output logic [3:0] slot_level,
  output logic [15:0] window_x,
  output logic [15:0] window_y,
  output logic malformed
);

  // STAGE 1: LEVELS AND FINEST LEVEL
  // Clamping is monotonic, so L is the clamped sum of the bias and the smallest
  // unbiased level, which the descriptor stage finds when beat 0 arrives.
  logic signed [6:0] bias_wide;
  logic [3:0][3:0] edge_level_next;
  logic [3:0][3:0] corner_level_next;

  assign bias_wide = 7'(signed'(bias));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      edge_level_next[k] = clamp_level(7'sd6 - signed'({4'd0, factor_log2(factor[k])}) + bias_wide);
      corner_level_next[k] = clamp_level(signed'({3'd0, corner_level[k]}) + bias_wide);
    end
  end

  logic stage1_valid;
  logic [3:0][3:0] edge_level_q;
  logic [3:0][3:0] corner_level_q;
  logic [3:0] finest_q;
  logic early_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      edge_level_q <= edge_level_next;
      corner_level_q <= corner_level_next;
      finest_q <= clamp_level(level_floor + bias_wide);
      early_error_q <= factor_error | beat_error;
    end
  end

  // STAGE 2: SHIFTS TO THE FINEST LEVEL
  // The descriptor stage holds origin and corners until allocation, so this
  // stage reads them directly. With O_L = 8B, d = (c >> L) - 64 O_L equals
  // 512 (H - B) + R, where H and R are the bits of c >> L above and below
  // bit 9, so the window test needs H - B and two compares on R.
  logic signed [15:0] shifted_x;
  logic signed [15:0] shifted_y;
  logic [7:0][15:0] coordinate;              // u and v of each corner
  logic [15:0] align_mask;
  logic level_error;

  assign shifted_x = $signed(origin_x) >>> finest_q;
  assign shifted_y = $signed(origin_y) >>> finest_q;
  assign align_mask = ~(16'hFFFF << ({1'b0, finest_q} + 5'd3));

  always_comb begin
    level_error = 1'b0;
    for (int k = 0; k < 4; k++) begin
      coordinate[2 * k] = corner_u[k] >> finest_q;
      coordinate[2 * k + 1] = corner_v[k] >> finest_q;
      level_error = level_error | ({1'b0, edge_level_q[k]} > {1'b0, finest_q} + 5'd1);
      level_error = level_error | ({1'b0, corner_level_q[k]} > {1'b0, finest_q} + 5'd1);
    end
  end

  logic stage2_valid;
  logic [3:0][3:0] edge_level_2;
  logic [3:0][3:0] corner_level_2;
  logic [3:0] finest_2;
  logic [15:0] window_x_2;
  logic [15:0] window_y_2;
  logic [7:0][6:0] high_2;
  logic [7:0] low_far_2;                     // R >= 192
  logic [7:0] low_near_2;                    // R < 320
  logic early_error_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      edge_level_2 <= edge_level_q;
      corner_level_2 <= corner_level_q;
      finest_2 <= finest_q;
      window_x_2 <= shifted_x & 16'hFFF8;
      window_y_2 <= shifted_y & 16'hFFF8;
      for (int k = 0; k < 8; k++) begin
        high_2[k] <= coordinate[k][15:9];
        low_far_2[k] <= coordinate[k][8:0] >= 9'd192;
        low_near_2[k] <= coordinate[k][8:0] < 9'd320;
      end
      early_error_2 <= early_error_q | level_error | (|((origin_x | origin_y) & align_mask));
    end
  end

  // STAGE 3: WINDOW CHECKS
  logic corner_error;
  logic signed [13:0] blocks;

  always_comb begin
    corner_error = 1'b0;
    blocks = '0;
    for (int k = 0; k < 8; k++) begin
      blocks = signed'({7'd0, high_2[k]}) - 14'(signed'(k % 2 == 0 ? window_x_2[15:3] : window_y_2[15:3]));
      corner_error = corner_error
                     | !((blocks == 14'sd0 && low_far_2[k]) || blocks == 14'sd1 || blocks == 14'sd2
                         || (blocks == 14'sd3 && low_near_2[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      edge_level_out <= edge_level_2;
      corner_level_out <= corner_level_2;
      slot_level <= finest_2;
      window_x <= window_x_2;
      window_y <= window_y_2;
      malformed <= early_error_2 | corner_error;
    end
  end

endmodule
