// Each macro model of the clock-gate proof against its locked simulation model, on free clocks.

// The model reads untracked words from the locked macro's own array, so it
// must follow the locked macro exactly from a start where both read
// registers agree and the tracked word is the locked word at its address.
// Each clock is low in the first step and free after it, with any number
// of steps in a phase.
module macro_gates_ram_check (
  input  logic step,
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in
);

  logic [63:0] locked_rd_out;
  logic [63:0] model_rd_out;
  logic first = 1'b1;
  logic [7:0] tracked_address;
  logic follows;
  logic start_equal;
  logic start_held;
  logic started;

  fakeram_256x64 u_locked (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(locked_rd_out)
  );

  macro_gates_ram_256x64 u_model (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(model_rd_out)
  );

  assign u_model.tracked_address = tracked_address;
  assign u_model.untracked_word = u_locked.memory[addr_in];

  // START ON THE STEP
  always_ff @(posedge step) begin
    first <= 1'b0;
    tracked_address <= tracked_address;
    if (first) begin
      start_held <= start_equal;
    end
  end

  assign follows = model_rd_out == locked_rd_out && u_model.tracked_word == u_locked.memory[tracked_address];
  assign start_equal = follows & ~clk;
  assign started = first ? start_equal : start_held;

  always_comb begin
    model_follows : assert (!started || follows);
  end

endmodule

module macro_gates_regfile_check (
  input  logic step,
  input  logic rclk,
  input  logic wclk,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] locked_rdata_out;
  logic [63:0] model_rdata_out;
  logic first = 1'b1;
  logic [6:0] tracked_address;
  logic follows;
  logic start_equal;
  logic start_held;
  logic started;

  fakeregfile_128x64 u_locked (
    .rclk(rclk),
    .wclk(wclk),
    .wen_in(wen_in),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in),
    .rdata_out(locked_rdata_out)
  );

  macro_gates_regfile_128x64 u_model (
    .rclk(rclk),
    .wclk(wclk),
    .wen_in(wen_in),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in),
    .rdata_out(model_rdata_out)
  );

  assign u_model.tracked_address = tracked_address;
  assign u_model.untracked_word = u_locked.memory[raddr_in];

  // START ON THE STEP
  always_ff @(posedge step) begin
    first <= 1'b0;
    tracked_address <= tracked_address;
    if (first) begin
      start_held <= start_equal;
    end
  end

  assign follows = model_rdata_out == locked_rdata_out && u_model.tracked_word == u_locked.memory[tracked_address];
  assign start_equal = follows & ~rclk & ~wclk;
  assign started = first ? start_equal : start_held;

  always_comb begin
    model_follows : assert (!started || follows);
  end

endmodule
