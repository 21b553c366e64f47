// Level, window footprint, bank addresses and texel selects of a vertex.
module dms_addr_gen
  import dms_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [15:0]         in_u,
  input  logic [15:0]         in_v,
  input  logic [1:0]          in_level_kind,
  input  logic [1:0]          in_level_index,
  input  logic [2:0]          in_slot,
  input  logic [3:0]          slot_level,
  input  logic [3:0][3:0]     edge_level,
  input  logic [3:0][3:0]     corner_level,
  input  logic [15:0]         origin_x,
  input  logic [15:0]         origin_y,
  output logic [3:0]          level,
  output logic                frac_valid,
  output logic [5:0]          frac_x,
  output logic [5:0]          frac_y,
  output logic                rd_valid,
  output logic [7:0][7:0]     rd_addr,
  output logic [3:0][3:0][2:0] texel_sel,
  output logic [3:0][1:0]     row_lane
);

  // Footprint start relative to the window at L or at L+1, from bits 15:5 of c >> L
  function automatic logic [16:0] footprint_start(input logic [10:0] shifted, input logic fine,
                                                  input logic [15:0] origin);
    logic [9:0]  texel;
    logic        upper_half;
    logic [16:0] window_origin;
    texel = fine ? shifted[10:1] : {1'b0, shifted[10:2]};
    upper_half = fine ? shifted[0] : shifted[1];
    window_origin = fine ? {origin[15], origin} : {{2{origin[15]}}, origin[15:1]};
    return 17'(texel) + 17'(upper_half) - 17'd2 - window_origin;
  endfunction

  // Sampling point fraction (p - 32) & 63, from bits 6:0 of c >> L
  function automatic logic [5:0] fraction(input logic [6:0] shifted, input logic fine);
    return fine ? {~shifted[5], shifted[4:0]} : {~shifted[6], shifted[5:1]};
  endfunction

  // Footprint texel limited to the window
  function automatic logic [4:0] limit(input logic [16:0] start, input logic [2:0] offset,
                                       input logic fine);
    logic signed [17:0] position;
    logic signed [17:0] last;
    position = $signed({start[16], start}) + $signed({15'd0, offset});
    last = fine ? 18'sd31 : 18'sd15;
    if (position < 0) begin
      return 5'd0;
    end else if (position > last) begin
      return 5'(last);
    end else begin
      return position[4:0];
    end
  endfunction

  // LEVEL AND FOOTPRINT START (CYCLE 7)
  logic [3:0]  vertex_level;
  logic        fine_window;
  logic [15:0] u_shifted;
  logic [15:0] v_shifted;

  always_comb begin
    case (in_level_kind)
      2'd1: vertex_level = edge_level[in_level_index];
      2'd2: vertex_level = corner_level[in_level_index];
      default: vertex_level = slot_level;
    endcase
  end

  // Only the windows at L and L+1 exist. No descriptor gives a level below L,
  // and such a level would be sampled at L.
  assign fine_window = (vertex_level <= slot_level);
  assign u_shifted = in_u >> slot_level;
  assign v_shifted = in_v >> slot_level;

  logic [4:0]  valid_pipe;                 // cycles 9 to 13
  logic        fine_8;
  logic [7:0]  slot_base_8;
  logic [16:0] x_start_8;
  logic [16:0] y_start_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frac_valid <= 1'b0;
    end else begin
      frac_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      level <= fine_window ? slot_level : slot_level + 4'd1;
      fine_8 <= fine_window;
      slot_base_8 <= 8'(in_slot) * 8'(SLOT_WORDS);
      frac_x <= fraction(u_shifted[6:0], fine_window);
      frac_y <= fraction(v_shifted[6:0], fine_window);
      x_start_8 <= footprint_start(u_shifted[15:5], fine_window, origin_x);
      y_start_8 <= footprint_start(v_shifted[15:5], fine_window, origin_y);
    end
  end

  // BANK ADDRESSES AND SELECTS (CYCLE 8)
  logic [3:0][4:0] column;
  logic [3:0][4:0] row;
  logic [3:0][4:0] lane_row;
  logic [7:0][7:0] bank_address;

  for (genvar j = 0; j < 4; j++) begin : g_footprint
    assign column[j] = limit(x_start_8, 3'(j), fine_8);
    assign row[j] = limit(y_start_8, 3'(j), fine_8);
  end

  // Lane r takes the footprint row y0 + ((r - y0) mod 4). Where the limits
  // leave no footprint row for the lane, the row read is still in the window.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_row[lane] = limit(y_start_8, {1'b0, 2'(lane) - y_start_8[1:0]}, fine_8);

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic [1:0] word_pair;
      logic [7:0] offset;
      // The footprint spans at most two words, one of each parity.
      assign word_pair = (column[0][2] == 1'(parity)) ? column[0][4:3] : column[3][4:3];
      assign offset = fine_8 ? {3'd0, lane_row[lane][4:2], word_pair}
                             : 8'(FINE_WORDS) + {5'd0, lane_row[lane][3:2], word_pair[0]};
      assign bank_address[2*lane+parity] = slot_base_8 + offset;
    end
  end

  logic [3:0][2:0]      column_select;
  logic [4:0][3:0][1:0] row_lane_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], frac_valid};
    end
  end

  assign rd_valid = valid_pipe[0];

  always_ff @(posedge clk) begin
    if (frac_valid) begin
      rd_addr <= bank_address;
      for (int j = 0; j < 4; j++) begin
        column_select[j] <= column[j][2:0];
        row_lane_delay[0][j] <= row[j][1:0];
      end
    end
  end

  // SELECT AND ROW LANE DELAY
  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      texel_sel <= {4{column_select}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 5; k++) begin
      if (valid_pipe[k-1]) begin
        row_lane_delay[k] <= row_lane_delay[k-1];
      end
    end
    if (valid_pipe[4]) begin
      row_lane <= row_lane_delay[4];
    end
  end

endmodule
