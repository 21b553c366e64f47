// Vertex position and level choice for corner, edge and interior vertices.
module dms_edge_canon
  import dms_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [1:0]       in_kind,
  input  logic [1:0]       in_which,
  input  logic [6:0]       in_index,
  input  logic [15:0]      in_s,
  input  logic [15:0]      in_t,
  input  logic [3:0][15:0] corner_u,
  input  logic [3:0][15:0] corner_v,
  input  logic [3:0][6:0]  factor,
  input  logic [3:0]       order,
  output logic             out_valid,
  output logic [15:0]      out_u,
  output logic [15:0]      out_v,
  output logic [1:0]       out_level_kind,
  output logic [1:0]       out_level_index
);

  // ARITHMETIC HELPERS
  // Products are summed modulo 2^33 in rows of radix-4 partial products.
  localparam int ROW_BITS = 33;
  localparam int ROWS = 9;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [ROWS-1:0][ROW_BITS-1:0] rows_t;
  typedef logic [8:0][2:0] digits_t;          // each digit {negative, two, one}
  typedef logic [1:0][ROW_BITS-1:0] pair_t;    // {carry, sum}

  typedef enum logic [1:0] {
    MODE_FIXED = 2'd0,
    MODE_EDGE = 2'd1,
    MODE_INTERIOR = 2'd2
  } mode_t;

  localparam logic [1:0] LEVEL_SLOT = 2'd0;
  localparam logic [1:0] LEVEL_EDGE = 2'd1;
  localparam logic [1:0] LEVEL_CORNER = 2'd2;

  function automatic logic [127:0][15:0] reciprocal_table();
    logic [127:0][15:0] table_value;
    table_value[0] = '0;
    for (int f = 1; f < 128; f++) begin
      table_value[f] = 16'((65536 + f - 1) / f);
    end
    return table_value;
  endfunction

  // Entry f is ceil(65536 / f); the 17-bit entry for f = 1 is never used,
  // because every index on such an edge is one of its endpoints.
  localparam logic [127:0][15:0] RECIPROCAL = reciprocal_table();

  // The multiplier is below 2^17, so the top digit is never negative.
  function automatic digits_t recode(input logic [16:0] multiplier);
    logic [18:0] bits;
    digits_t digits;
    bits = {1'b0, multiplier, 1'b0};
    for (int j = 0; j < 9; j++) begin
      digits[j][2] = bits[2*j+2];
      digits[j][1] = (bits[2*j+2 -: 3] == 3'b100) || (bits[2*j+2 -: 3] == 3'b011);
      digits[j][0] = bits[2*j+1] ^ bits[2*j];
    end
    return digits;
  endfunction

  // Rows of digits * multiplicand, sign extension folded into constant bits
  // and each negation carried in the next row.
  function automatic rows_t product_rows(input digits_t digits, input logic [16:0] multiplicand);
    rows_t rows;
    logic [17:0] magnitude;
    logic [17:0] partial;
    for (int j = 0; j < 9; j++) begin
      if (digits[j][0]) begin
        magnitude = {multiplicand[16], multiplicand};
      end else if (digits[j][1]) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      partial = magnitude ^ {18{digits[j][2]}};
      if (j == 0) begin
        rows[j] = ROW_BITS'({~partial[17], partial[17], partial});
      end else begin
        rows[j] = ROW_BITS'({1'b1, ~partial[17], partial[16:0]}) << (2 * j);
        rows[j][2*j-2] = digits[j-1][2];
      end
    end
    return rows;
  endfunction

  function automatic pair_t add3(input row_t a, input row_t b, input row_t c);
    pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Nine partial product rows to carry and sum in four levels of full adders
  function automatic pair_t compress(input rows_t rows);
    pair_t first;
    pair_t second;
    pair_t third;
    pair_t fourth;
    pair_t fifth;
    pair_t sixth;
    pair_t seventh;
    first = add3(rows[0], rows[1], rows[2]);
    second = add3(rows[3], rows[4], rows[5]);
    third = add3(rows[6], rows[7], rows[8]);
    fourth = add3(first[0], first[1], second[0]);
    fifth = add3(second[1], third[0], third[1]);
    sixth = add3(fourth[0], fourth[1], fifth[0]);
    seventh = add3(sixth[0], sixth[1], fifth[1]);
    return seventh;
  endfunction

  // Carry out of the low 16 bits of a carry-save pair
  function automatic logic low_carry(input pair_t pair);
    return pair[0][15:0] > ~pair[1][15:0];
  endfunction

  // VERTEX DECODE AND OUTER PRODUCTS (CYCLE 4)
  logic [2:0] stage_valid;
  logic       is_interior;
  logic       is_edge;
  logic [6:0] edge_factor;
  logic       edge_order;
  logic [1:0] next_corner;
  logic [1:0] first_corner;
  logic [1:0] second_corner;
  logic       index_zero;
  logic       index_reached;
  logic       at_first;
  logic       at_second;
  logic [1:0] anchor_corner;
  logic [6:0] edge_step;
  logic [15:0] s_limited;
  logic [15:0] t_limited;
  digits_t    s_digits;
  mode_t      mode;
  logic [1:0] level_kind;
  logic [1:0] level_index;
  logic [1:0][15:0] anchor;
  logic [1:0][16:0] span;
  logic [1:0][1:0][16:0] lerp_span;
  logic [1:0][16:0] corner_gap;
  pair_t      lerp_pair [2][2];

  assign is_interior = (in_kind == KIND_INTERIOR) || (in_kind == 2'd3);
  assign is_edge = (in_kind == KIND_EDGE);
  assign edge_factor = factor[in_which];
  assign edge_order = order[in_which];
  assign next_corner = in_which + 2'd1;
  assign first_corner = edge_order ? next_corner : in_which;
  assign second_corner = edge_order ? in_which : next_corner;

  // Endpoint P at i' = 0 and Q at i' = f
  assign index_zero = (in_index == 7'd0) || (edge_factor == 7'd0);
  assign index_reached = (in_index >= edge_factor);
  assign at_first = edge_order ? index_reached : index_zero;
  assign at_second = edge_order ? index_zero : index_reached;
  assign edge_step = edge_order ? edge_factor - in_index : in_index;

  always_comb begin
    if (is_interior) begin
      mode = MODE_INTERIOR;
      level_kind = LEVEL_SLOT;
      level_index = 2'd0;
      anchor_corner = 2'd0;
    end else if (!is_edge) begin
      mode = MODE_FIXED;
      level_kind = LEVEL_CORNER;
      level_index = in_which;
      anchor_corner = in_which;
    end else if (at_first) begin
      mode = MODE_FIXED;
      level_kind = LEVEL_CORNER;
      level_index = first_corner;
      anchor_corner = first_corner;
    end else if (at_second) begin
      mode = MODE_FIXED;
      level_kind = LEVEL_CORNER;
      level_index = second_corner;
      anchor_corner = second_corner;
    end else begin
      mode = MODE_EDGE;
      level_kind = LEVEL_EDGE;
      level_index = in_which;
      anchor_corner = first_corner;
    end
  end

  // Domain coordinates
  assign s_limited = (in_s > 16'h8000) ? 16'h8000 : in_s;
  assign t_limited = (in_t > 16'h8000) ? 16'h8000 : in_t;
  assign s_digits = recode({s_limited, 1'b0});

  // Anchor corner and edge span per coordinate
  assign anchor[0] = corner_u[anchor_corner];
  assign anchor[1] = corner_v[anchor_corner];
  assign span[0] = {1'b0, corner_u[second_corner]} - {1'b0, corner_u[first_corner]};
  assign span[1] = {1'b0, corner_v[second_corner]} - {1'b0, corner_v[first_corner]};

  // Outer products s * (c1 - c0) and s * (c2 - c3), kept in carry-save form
  assign lerp_span[0][0] = {1'b0, corner_u[1]} - {1'b0, corner_u[0]};
  assign lerp_span[0][1] = {1'b0, corner_u[2]} - {1'b0, corner_u[3]};
  assign lerp_span[1][0] = {1'b0, corner_v[1]} - {1'b0, corner_v[0]};
  assign lerp_span[1][1] = {1'b0, corner_v[2]} - {1'b0, corner_v[3]};
  assign corner_gap[0] = {1'b0, corner_u[3]} - {1'b0, corner_u[0]};
  assign corner_gap[1] = {1'b0, corner_v[3]} - {1'b0, corner_v[0]};

  for (genvar axis = 0; axis < 2; axis++) begin : g_outer
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign lerp_pair[axis][side] = compress(product_rows(s_digits, lerp_span[axis][side]));
    end
  end

  pair_t        outer_pair [2][2];
  mode_t        mode_1;
  logic [1:0]   level_kind_1;
  logic [1:0]   level_index_1;
  logic [16:0]  t_double_1;
  logic [6:0]   edge_step_1;
  logic [15:0]  reciprocal_1;
  logic [1:0][15:0] anchor_1;
  logic [1:0][16:0] span_1;
  logic [1:0][16:0] corner_gap_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      outer_pair <= lerp_pair;
      mode_1 <= mode;
      level_kind_1 <= level_kind;
      level_index_1 <= level_index;
      t_double_1 <= {t_limited, 1'b0};
      edge_step_1 <= edge_step;
      reciprocal_1 <= RECIPROCAL[edge_factor];
      anchor_1 <= anchor;
      span_1 <= span;
      corner_gap_1 <= corner_gap;
    end
  end

  // OUTER LERPS AND EDGE WEIGHT (CYCLE 5)
  logic [1:0][15:0] near_lerp;
  logic [1:0][16:0] lerp_difference;
  logic [15:0]      edge_weight;
  digits_t          inner_digits;
  logic [1:0][16:0] inner_multiplicand;
  logic [1:0][15:0] inner_addend;

  // a0 = c0 + hi(s * (c1 - c0)) and a1 - a0 = (c3 - c0) + hi(s * (c2 - c3)) - hi(s * (c1 - c0)).
  // Each high half comes straight from its carry-save pair and the carry out of its low half,
  // so a1 - a0 needs one carry chain. The interior anchor is c0.
  for (genvar axis = 0; axis < 2; axis++) begin : g_difference
    logic near_carry;
    logic far_carry;
    assign near_carry = low_carry(outer_pair[axis][0]);
    assign far_carry = low_carry(outer_pair[axis][1]);
    assign near_lerp[axis] = anchor_1[axis] + outer_pair[axis][0][0][31:16]
                           + outer_pair[axis][0][1][31:16] + 16'(near_carry);
    assign lerp_difference[axis] = corner_gap_1[axis]
                                 + outer_pair[axis][1][0][32:16] + outer_pair[axis][1][1][32:16]
                                 + ~outer_pair[axis][0][0][32:16] + ~outer_pair[axis][0][1][32:16]
                                 + 17'(far_carry) + 17'(!near_carry) + 17'd1;
  end

  // w = i' * r stays below 2^16 whenever 0 < i' < f
  assign edge_weight = 16'(edge_step_1 * reciprocal_1);

  always_comb begin
    case (mode_1)
      MODE_INTERIOR: begin
        inner_digits = recode(t_double_1);
        inner_multiplicand = lerp_difference;
        inner_addend = near_lerp;
      end
      MODE_EDGE: begin
        inner_digits = recode({1'b0, edge_weight});
        inner_multiplicand = span_1;
        inner_addend = anchor_1;
      end
      default: begin
        inner_digits = '0;
        inner_multiplicand = span_1;
        inner_addend = anchor_1;
      end
    endcase
  end

  digits_t          inner_digits_2;
  logic [1:0][16:0] inner_multiplicand_2;
  logic [1:0][15:0] inner_addend_2;
  logic [1:0]       level_kind_2;
  logic [1:0]       level_index_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      inner_digits_2 <= inner_digits;
      inner_multiplicand_2 <= inner_multiplicand;
      inner_addend_2 <= inner_addend;
      level_kind_2 <= level_kind_1;
      level_index_2 <= level_index_1;
    end
  end

  // INNER LERP OR EDGE POSITION (CYCLE 6)
  // One multiplier serves a0 + ((2t * (a1 - a0)) >> 16), P + ((w * (Q - P)) >> 16),
  // and a corner, which has all digits zero.
  logic [1:0][15:0] position;

  for (genvar axis = 0; axis < 2; axis++) begin : g_inner
    rows_t rows;
    assign rows = product_rows(inner_digits_2, inner_multiplicand_2[axis]);
    assign position[axis] = 16'((rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5]
                               + rows[6] + rows[7] + rows[8] + (row_t'(inner_addend_2[axis]) << 16))
                              >> 16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      out_u <= position[0];
      out_v <= position[1];
      out_level_kind <= level_kind_2;
      out_level_index <= level_index_2;
    end
  end

  assign out_valid = stage_valid[2];

endmodule
