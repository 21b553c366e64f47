// Cubic B-spline weights of both footprint axes, recoded into radix-4 signed digits.
module dms_weight_gen
  import dms_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [5:0]   frac_x,
  input  logic [5:0]   frac_y,
  output booth_t [3:0] weight_x,
  output booth_t [3:0] weight_y
);

  localparam int AXES = 2;
  localparam int TAPS = 4;

  // 683 as 2^9 + 2^7 + 2^5 + 2^3 + 2^1 + 2^0
  function automatic logic [28:0] times_683(input logic [18:0] value);
    logic [28:0] wide;
    wide = 29'(value);
    return (wide << 9) + (wide << 7) + (wide << 5) + (wide << 3) + (wide << 1) + wide;
  endfunction

  // Radix-4 recoding of an unsigned weight
  function automatic booth_t booth_recode(input logic [WEIGHT_BITS-1:0] value);
    logic [2*DIGITS:0] padded;
    logic [2:0] group;
    booth_t digits;
    padded = {(2*DIGITS-WEIGHT_BITS)'(0), value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      group = padded[2*i +: 3];
      digits[i][2] = group[2] & ~(group[1] & group[0]);
      digits[i][1] = (group == 3'b100) || (group == 3'b011);
      digits[i][0] = group[1] ^ group[0];
    end
    return digits;
  endfunction

  // STAGE VALIDS
  logic [4:0] stage_valid;                      // cycles 9 to 13

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
    end
  end

  // Delay the y fraction rather than its weights, which takes 18 register bits in place of 252.
  logic [2:0][5:0] frac_y_delay;                // cycles 9 to 11

  always_ff @(posedge clk) begin
    if (in_valid) begin
      frac_y_delay[0] <= frac_y;
    end
    if (stage_valid[0]) begin
      frac_y_delay[1] <= frac_y_delay[0];
    end
    if (stage_valid[1]) begin
      frac_y_delay[2] <= frac_y_delay[1];
    end
  end

  // AXIS INPUTS
  logic [AXES-1:0][5:0] fraction;
  logic [AXES-1:0][6:0] complement;             // G = 64 - F
  logic [AXES-1:0][2:0] load;                   // cube, product and weight registers

  assign fraction[0] = frac_x;
  assign fraction[1] = frac_y_delay[2];
  assign load[0] = {stage_valid[1], stage_valid[0], in_valid};
  assign load[1] = {stage_valid[4], stage_valid[3], stage_valid[2]};

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      complement[axis] = 7'd64 - 7'(fraction[axis]);
    end
  end

  // CUBES
  logic [AXES-1:0][17:0] fraction_cube;
  logic [AXES-1:0][18:0] complement_cube;
  logic [AXES-1:0][17:0] middle;                // F * (4096 + F * G), below 2^18

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (load[axis][0]) begin
        fraction_cube[axis] <= 18'(fraction[axis]) * 18'(fraction[axis]) * 18'(fraction[axis]);
        complement_cube[axis] <= 19'(complement[axis]) * 19'(complement[axis]) * 19'(complement[axis]);
        middle[axis] <= 18'(fraction[axis]) * (18'd4096 + 18'(fraction[axis]) * 18'(complement[axis]));
      end
    end
  end

  // CONSTANT PRODUCTS
  // Weight 2 is taken as 683 + floor(2049 * middle / 2^18), which is exact because
  // -3F^3 + 192F^2 + 12288F = 3 * middle, 3 * 683 = 2^11 + 1 and 262144 * 683 / 2^18 = 683.
  logic [AXES-1:0][28:0] scaled_complement;
  logic [AXES-1:0][28:0] scaled_fraction;
  logic [AXES-1:0][29:0] scaled_middle;
  logic [AXES-1:0][9:0]  tap_0;                 // at most 683
  logic [AXES-1:0][11:0] tap_2;
  logic [AXES-1:0][9:0]  tap_3;                 // at most 651

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      scaled_complement[axis] = times_683(complement_cube[axis]);
      scaled_fraction[axis] = times_683(19'(fraction_cube[axis]));
      scaled_middle[axis] = (30'(middle[axis]) << 11) + 30'(middle[axis]);
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (load[axis][1]) begin
        tap_0[axis] <= 10'(scaled_complement[axis] >> 18);
        tap_2[axis] <= 12'd683 + 12'(scaled_middle[axis] >> 18);
        tap_3[axis] <= 10'(scaled_fraction[axis] >> 18);
      end
    end
  end

  // WEIGHT 1 AND RECODING
  logic [AXES-1:0][WEIGHT_BITS-1:0] tap_1;
  booth_t [AXES-1:0][TAPS-1:0] recoded;

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      tap_1[axis] = WEIGHT_BITS'(13'd4096 - 13'(tap_0[axis]) - 13'(tap_2[axis]) - 13'(tap_3[axis]));
      recoded[axis][0] = booth_recode(WEIGHT_BITS'(tap_0[axis]));
      recoded[axis][1] = booth_recode(tap_1[axis]);
      recoded[axis][2] = booth_recode(tap_2[axis]);
      recoded[axis][3] = booth_recode(WEIGHT_BITS'(tap_3[axis]));
    end
  end

  // RECODED WEIGHTS
  booth_t [AXES-1:0][TAPS-1:0] weight;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (load[axis][2]) begin
        weight[axis] <= recoded[axis];
      end
    end
  end

  assign weight_x = weight[0];
  assign weight_y = weight[1];

endmodule
