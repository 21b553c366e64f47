// Horizontal filter of one footprint row, with texel select and four Booth products in one carry-save tree.
module dms_row_lane
  import dms_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [63:0]     word_even,
  input  logic [63:0]     word_odd,
  input  logic [3:0][2:0] texel_sel,
  input  booth_t [3:0]    weight,
  output logic [19:0]     row_sum
);

  localparam int TAPS = 4;
  localparam int TEXEL_BITS = 16;
  localparam int ROW_BITS = 20;
  localparam int SUM_BITS = 28;                 // the sum of a_j * T_j is below 2^28
  localparam int ROWS = TAPS * DIGITS + 1;      // Booth rows and the sign constant
  localparam int FIRST_LEVELS = 7;              // 3:2 levels in cycle 11

  typedef logic [ROWS-1:0][SUM_BITS-1:0] rows_t;

  // Rows left after some 3:2 levels
  function automatic int tree_rows(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    for (int level = 0; level < ROWS; level++) begin
      if (tree_rows(level) > 2) begin
        depth = level + 1;
      end
    end
    return depth;
  endfunction

  localparam int TREE_LEVELS = tree_depth();
  localparam int CUT_ROWS = tree_rows(FIRST_LEVELS);

  // One 3:2 level over the first count rows
  function automatic rows_t reduce(input rows_t rows, input int count);
    rows_t result;
    int groups;
    groups = count / 3;
    result = '0;
    for (int g = 0; g < ROWS / 3; g++) begin
      if (g < groups) begin
        result[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        result[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2])
                         | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
    end
    for (int k = 0; k < ROWS; k++) begin
      if (k >= 3 * groups && k < count) begin
        result[k-groups] = rows[k];
      end
    end
    return result;
  endfunction

  // Booth rows of one product. Row r holds {~negative, magnitude ^ negative} at 4^r, which is
  // its signed value plus 2^17 * 4^r, taken back by SIGN_FIX, less its negative bit, which row
  // r+1 carries in its free low bits. Digit 6 of a 12-bit unsigned weight is 0 or +1 and needs no sign.
  function automatic logic [DIGITS-1:0][SUM_BITS-1:0] booth_rows(input booth_t digits,
                                                                 input logic [TEXEL_BITS-1:0] texel);
    logic [DIGITS-1:0][SUM_BITS-1:0] rows;
    logic [TEXEL_BITS:0] magnitude;
    logic [TEXEL_BITS:0] pattern;
    for (int r = 0; r < DIGITS; r++) begin
      magnitude = ({(TEXEL_BITS+1){digits[r][0]}} & {1'b0, texel})
                | ({(TEXEL_BITS+1){digits[r][1]}} & {texel, 1'b0});
      pattern = magnitude ^ {(TEXEL_BITS+1){digits[r][2]}};
      if (r < DIGITS - 1) begin
        rows[r] = SUM_BITS'({~digits[r][2], pattern}) << (2 * r);
      end else begin
        rows[r] = SUM_BITS'(magnitude) << (2 * r);
      end
    end
    for (int r = 1; r < DIGITS; r++) begin
      rows[r][2*r-2] = digits[r-1][2];
    end
    return rows;
  endfunction

  function automatic logic [SUM_BITS-1:0] sign_fix();
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int r = 0; r < DIGITS - 1; r++) begin
      total = total - (SUM_BITS'(TAPS) << (2 * r + TEXEL_BITS + 1));
    end
    return total;
  endfunction

  localparam logic [SUM_BITS-1:0] SIGN_FIX = sign_fix();

  // STAGE VALIDS
  logic [2:0] stage_valid;                      // cycles 11 to 13

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  // TEXEL SELECT
  logic [TAPS-1:0][TEXEL_BITS-1:0] selected;
  logic [TAPS-1:0][TEXEL_BITS-1:0] texel;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      if (texel_sel[j][2]) begin
        selected[j] = word_odd[TEXEL_BITS*texel_sel[j][1:0] +: TEXEL_BITS];
      end else begin
        selected[j] = word_even[TEXEL_BITS*texel_sel[j][1:0] +: TEXEL_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      texel <= selected;
    end
  end

  // PARTIAL PRODUCTS AND FIRST LEVELS
  rows_t leaves;
  rows_t first_tree;
  logic [CUT_ROWS-1:0][SUM_BITS-1:0] partial;

  always_comb begin
    leaves = '0;
    for (int j = 0; j < TAPS; j++) begin
      leaves[j*DIGITS +: DIGITS] = booth_rows(weight[j], texel[j]);
    end
    leaves[ROWS-1] = SIGN_FIX;
    first_tree = leaves;
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_tree = reduce(first_tree, tree_rows(level));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      partial <= (CUT_ROWS*SUM_BITS)'(first_tree);
    end
  end

  // LAST LEVELS AND CARRY-PROPAGATE ADD
  rows_t second_tree;
  logic [SUM_BITS-1:0] total;
  logic [ROW_BITS-1:0] row;

  always_comb begin
    second_tree = rows_t'(partial);
    for (int level = FIRST_LEVELS; level < TREE_LEVELS; level++) begin
      second_tree = reduce(second_tree, tree_rows(level));
    end
    total = second_tree[0] + second_tree[1];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      row <= ROW_BITS'(total >> 8);
    end
  end

  // FLIGHT REGISTER
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      row_sum <= row;
    end
  end

  // SIGN-FREE TOP DIGIT
  // Judged from the edge after the first one in reset, since a run started
  // from random values has random valids until then. Only the assertion
  // reads reset_seen, so synthesis removes it with its start value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && stage_valid[0]) begin
      for (int j = 0; j < TAPS; j++) begin
        assert (!weight[j][DIGITS-1][2]);
      end
    end
  end

endmodule
