// Macro models of the clock-gate proof, each holding one word at a symbolic address.

// MEMORY ABSTRACTION
// Each model keeps the ports, clock edges and enables of its macro's
// simulation model (tb/models) and stores only the word at tracked_address,
// which the miter holds constant from an arbitrary start. A read of any
// other address returns untracked_word, a free input in every step that the
// miter gives to both copies of the same macro. The miter asserts that both
// copies' read registers and tracked words agree, besides the outputs.
//
// Why a pass carries over to the full 256 and 128 words: take a run of the
// real macros, both copies from one start with equal words everywhere, and
// the first edge after which the copies' read registers of one macro differ,
// by a load at address a. Every read before it gave both copies the same
// word. Choosing tracked_address = a, and at every other read the word that
// the real macros return as untracked_word, gives a run of these models
// that follows the real one step for step, since the tracked word sees the
// real writes to a, and parts at the same edge. Outputs that differ with no
// such edge before them are followed the same way with any address. So a
// run that breaks the real equality breaks the proof's claim for some
// tracked_address and some untracked_word. tests/proofs/macro_gates.py
// checks each model against the locked one before the proof.

module macro_gates_ram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  wire [7:0] tracked_address;                // driven by the miter
  wire [63:0] untracked_word;                // driven by the miter
  logic [63:0] tracked_word;
  logic tracked;

  assign tracked = addr_in == tracked_address;

  // A write returns the old word on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= tracked ? tracked_word : untracked_word;
      if (we_in && tracked) begin
        tracked_word <= wd_in;
      end
    end
  end

endmodule

module macro_gates_regfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  wire [6:0] tracked_address;                // driven by the miter
  wire [63:0] untracked_word;                // driven by the miter
  logic [63:0] tracked_word;

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == tracked_address) begin
      tracked_word <= (tracked_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read at the edge that writes the word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == tracked_address ? tracked_word : untracked_word;
    end
  end

endmodule
