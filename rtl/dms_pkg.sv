// Shared sizes, record fields and helper functions of the displacement-map sampler.
package dms_pkg;

  // SIZING
  localparam int LANES = 4;                  // filter row lanes, 2 to 4
  localparam int ROW_PASSES = (4 + LANES - 1) / LANES;
  localparam int SLOTS = 6;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int SLOT_WORDS = 40;            // words of one slot in each bank
  localparam int FINE_WORDS = 32;            // of which the 32x32 window at L
  localparam int QUEUE_DEPTH = 128;
  localparam int RESULT_DEPTH = 24;
  localparam int TRACKER_DEPTH = 32;
  localparam int FILLS_PER_SLOT = 80;
  localparam int FINE_FILLS = 64;
  localparam int MAX_LEVEL = 14;

  // DESCRIPTOR BEAT 0
  localparam int D0_TAG = 0;                 // [7:0]
  localparam int D0_ORIGIN_X = 8;            // [23:8] signed level-0 texels
  localparam int D0_ORIGIN_Y = 24;           // [39:24]
  localparam int D0_MAP_BASE = 40;           // [51:40]
  localparam int D0_MAP_SIZE = 52;           // [55:52] log2 of the level-0 map side
  localparam int D0_FACTOR = 56;             // [83:56] four 7-bit edge factors
  localparam int D0_ORDER = 84;              // [87:84] endpoint order bit of each edge
  localparam int D0_CORNER_LEVEL = 88;       // [103:88] four 4-bit corner levels
  localparam int D0_FIRST = 104;             // first patch of a stream

  // DESCRIPTOR BEAT 1: corner c has u at [32c+15:32c], v at [32c+31:32c+16], Q10.6

  // VERTEX RECORD
  localparam int V_TAG = 0;                  // [7:0]
  localparam int V_ID = 8;                   // [23:8]
  localparam int V_S = 24;                   // [39:24] Q1.15
  localparam int V_T = 40;                   // [55:40] Q1.15
  localparam int V_KIND = 56;                // [57:56]
  localparam int V_WHICH = 58;               // [59:58]
  localparam int V_INDEX = 60;               // [66:60]
  localparam int V_LAST = 67;

  localparam logic [1:0] KIND_INTERIOR = 2'd0;
  localparam logic [1:0] KIND_EDGE = 2'd1;
  localparam logic [1:0] KIND_CORNER = 2'd2;

  // RESULT RECORD
  localparam int R_ID = 0;                   // [15:0]
  localparam int R_HEIGHT = 16;              // [31:16]
  localparam int R_LEVEL = 32;               // [35:32]
  localparam int R_MALFORMED = 36;
  localparam int R_NO_SLOT = 37;
  localparam int R_LOST = 38;

  // FILL REQUEST
  localparam int F_BLOCK_X = 0;              // [13:0] signed, 4-texel blocks at the level
  localparam int F_BLOCK_Y = 14;             // [27:14]
  localparam int F_LEVEL = 28;               // [31:28]
  localparam int F_MAP_SIZE = 32;            // [35:32]
  localparam int F_MAP_BASE = 36;            // [47:36]

  // APB REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LOD_BIAS = 12'h004;
  localparam logic [11:0] REG_FLUSH = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h444D_5301;

  // RECODED WEIGHTS
  localparam int WEIGHT_BITS = 12;           // unsigned, units of 1/4096
  localparam int DIGITS = 7;                 // radix-4 signed digits of a weight
  typedef logic [DIGITS-1:0][2:0] booth_t;   // each digit {negative, two, one}

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_FREE = 3'd0,
    SLOT_FILLING = 3'd1,
    SLOT_RESIDENT = 3'd2,
    SLOT_REFILL = 3'd3,
    SLOT_DRAINING = 3'd4
  } slot_state_t;

  // Ceiling of log2 for an edge factor of 1 to 127.
  function automatic logic [2:0] factor_log2(input logic [6:0] factor);
    logic [2:0] result;
    result = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (factor > (7'd1 << k)) begin
        result = 3'(k + 1);
      end
    end
    return result;
  endfunction

  // Level clamped to 0 to MAX_LEVEL.
  function automatic logic [3:0] clamp_level(input logic signed [6:0] level);
    logic [3:0] result;
    if (level < 0) begin
      result = 4'd0;
    end else if (level > 7'(MAX_LEVEL)) begin
      result = 4'(MAX_LEVEL);
    end else begin
      result = level[3:0];
    end
    return result;
  endfunction

endpackage
