// Vertical filter that weights the four row sums in one carry-save tree and rounds the height.
module dms_vert_filter
  import dms_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [3:0][19:0]     row_sum,
  input  logic [3:0][1:0]      row_lane,
  input  booth_t [3:0]         weight,
  output logic                 out_valid,
  output logic [15:0]          height
);

  localparam int TAPS = 4;
  localparam int ROW_BITS = 20;
  localparam int HEIGHT_BITS = 16;
  localparam int SUM_BITS = 32;                 // the rounded sum is below 2^32
  localparam int ROWS = TAPS * DIGITS + 1;      // Booth rows and the sign and round constant
  localparam int FIRST_LEVELS = 6;              // 3:2 levels in cycle 14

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
  // its signed value plus 2^21 * 4^r, taken back by SIGN_AND_ROUND, less its negative bit, which row
  // r+1 carries in its free low bits. Digit 6 of a 12-bit unsigned weight is 0 or +1 and needs no sign.
  function automatic logic [DIGITS-1:0][SUM_BITS-1:0] booth_rows(input booth_t digits,
                                                                 input logic [ROW_BITS-1:0] multiplicand);
    logic [DIGITS-1:0][SUM_BITS-1:0] rows;
    logic [ROW_BITS:0] magnitude;
    logic [ROW_BITS:0] pattern;
    for (int r = 0; r < DIGITS; r++) begin
      magnitude = ({(ROW_BITS+1){digits[r][0]}} & {1'b0, multiplicand})
                | ({(ROW_BITS+1){digits[r][1]}} & {multiplicand, 1'b0});
      pattern = magnitude ^ {(ROW_BITS+1){digits[r][2]}};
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

  // Sign constant of the Booth rows plus the rounding half, 2^15
  function automatic logic [SUM_BITS-1:0] sign_and_round();
    logic [SUM_BITS-1:0] total;
    total = SUM_BITS'(1) << (SUM_BITS - HEIGHT_BITS - 1);
    for (int r = 0; r < DIGITS - 1; r++) begin
      total = total - (SUM_BITS'(TAPS) << (2 * r + ROW_BITS + 1));
    end
    return total;
  endfunction

  localparam logic [SUM_BITS-1:0] SIGN_AND_ROUND = sign_and_round();

  // STAGE VALIDS
  logic [1:0] stage_valid;                      // cycles 15 and 16

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], in_valid};
      out_valid <= stage_valid[1];
    end
  end

  // ROW SELECT, PARTIAL PRODUCTS AND FIRST LEVELS
  logic [TAPS-1:0][ROW_BITS-1:0] chosen;
  rows_t leaves;
  rows_t first_tree;
  logic [CUT_ROWS-1:0][SUM_BITS-1:0] partial;

  always_comb begin
    leaves = '0;
    for (int k = 0; k < TAPS; k++) begin
      chosen[k] = row_sum[row_lane[k]];
      leaves[k*DIGITS +: DIGITS] = booth_rows(weight[k], chosen[k]);
    end
    leaves[ROWS-1] = SIGN_AND_ROUND;
    first_tree = leaves;
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_tree = reduce(first_tree, tree_rows(level));
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      partial <= (CUT_ROWS*SUM_BITS)'(first_tree);
    end
  end

  // LAST LEVELS
  rows_t second_tree;
  logic [1:0][SUM_BITS-1:0] pair;

  always_comb begin
    second_tree = rows_t'(partial);
    for (int level = FIRST_LEVELS; level < TREE_LEVELS; level++) begin
      second_tree = reduce(second_tree, tree_rows(level));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      pair <= (2*SUM_BITS)'(second_tree);
    end
  end

  // ROUND
  logic [SUM_BITS-1:0] total;

  assign total = pair[0] + pair[1];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      height <= HEIGHT_BITS'(total >> (SUM_BITS - HEIGHT_BITS));
    end
  end

  // SIGN-FREE TOP DIGIT
  // Judged only after an edge in reset, as in dms_row_lane.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && in_valid) begin
      for (int k = 0; k < TAPS; k++) begin
        assert (!weight[k][DIGITS-1][2]);
      end
    end
  end

endmodule
