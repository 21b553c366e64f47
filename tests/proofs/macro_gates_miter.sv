// Ungated against clock-gated texel store and vertex queue, on one clk and the same inputs.

// TWO STEPS A CYCLE
// The only registers on the global step: clk, low in the first step and
// toggling in each step after, and the tracked addresses, which keep their
// arbitrary start. The script makes these $ff cells before clk2fflogic
// turns every other register and latch into logic of the step.
module macro_gates_steps #(
  parameter int WIDTH = 8
) (
  input  logic step,
  output logic clk,
  output logic [WIDTH-1:0] held
);

  logic phase = 1'b0;
  logic [WIDTH-1:0] start;

  always_ff @(posedge step) begin
    phase <= ~phase;
    start <= start;
  end

  assign clk = phase;
  assign held = start;

endmodule

// TEXEL STORE
// scan_en is free in every step, not held at 0. It only opens the gates
// further and a macro ignores an edge without its enable, so the proof
// with it free covers functional mode and shows that scan_en alone moves
// no macro state.
module macro_gates_texel_miter
  import dms_pkg::*;
(
  input  logic step,
  input  logic rst_n,
  input  logic scan_en,                      // the gated copy's only
  input  logic rd_valid,
  input  logic [BANKS-1:0] rd_bank_valid,
  input  logic [BANKS-1:0][7:0] rd_addr,
  input  logic wr_valid,
  input  logic wr_parity,
  input  logic [7:0] wr_addr,
  input  logic [BANKS/2-1:0][63:0] wr_data,
  input  logic [BANKS-1:0][63:0] untracked_words
);

  logic clk;
  logic [BANKS-1:0][7:0] tracked_addresses;
  logic [BANKS-1:0][63:0] ungated_rd_data;
  logic [BANKS-1:0][63:0] gated_rd_data;
  logic [BANKS-1:0] words_equal;

  macro_gates_steps #(.WIDTH(BANKS * 8)) u_steps (
    .step(step),
    .clk(clk),
    .held(tracked_addresses)
  );

  // The level's texel store over the grade's ungated banks, whose scan_en
  // reaches nothing
  ungated_texel_store ungated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_bank_valid(rd_bank_valid),
    .rd_addr(rd_addr),
    .wr_valid(wr_valid),
    .wr_parity(wr_parity),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_data(ungated_rd_data)
  );

  dms_texel_store gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_bank_valid(rd_bank_valid),
    .rd_addr(rd_addr),
    .wr_valid(wr_valid),
    .wr_parity(wr_parity),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_data(gated_rd_data)
  );

  // SHARED ADDRESSES AND WORDS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign ungated.g_bank[b].u_bank.u_ram.tracked_address = tracked_addresses[b];
    assign gated.g_bank[b].u_bank.u_ram.tracked_address = tracked_addresses[b];
    assign ungated.g_bank[b].u_bank.u_ram.untracked_word = untracked_words[b];
    assign gated.g_bank[b].u_bank.u_ram.untracked_word = untracked_words[b];
    assign words_equal[b] = ungated.g_bank[b].u_bank.u_ram.tracked_word == gated.g_bank[b].u_bank.u_ram.tracked_word;
  end

  // Each bank's read register is its rd_data
  always_comb begin
    outputs_equal : assert (ungated_rd_data == gated_rd_data);
    macros_equal : assert (&words_equal);
  end

endmodule

// TEXEL STORE AGAINST THE GRADE'S
// The grade's texel store reads every bank on rd_valid, so the level's
// is given rd_bank_valid = {BANKS{rd_valid}} here.
module macro_gates_texel_grade_miter
  import dms_pkg::*;
(
  input  logic step,
  input  logic rst_n,
  input  logic scan_en,                      // the gated copy's only
  input  logic rd_valid,
  input  logic [BANKS-1:0][7:0] rd_addr,
  input  logic wr_valid,
  input  logic wr_parity,
  input  logic [7:0] wr_addr,
  input  logic [BANKS/2-1:0][63:0] wr_data,
  input  logic [BANKS-1:0][63:0] untracked_words
);

  logic clk;
  logic [BANKS-1:0][7:0] tracked_addresses;
  logic [BANKS-1:0][63:0] ungated_rd_data;
  logic [BANKS-1:0][63:0] gated_rd_data;
  logic [BANKS-1:0] words_equal;

  macro_gates_steps #(.WIDTH(BANKS * 8)) u_steps (
    .step(step),
    .clk(clk),
    .held(tracked_addresses)
  );

  ungated_texel_store ungated (
    .clk(clk),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .wr_valid(wr_valid),
    .wr_parity(wr_parity),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_data(ungated_rd_data)
  );

  dms_texel_store gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_bank_valid({BANKS{rd_valid}}),
    .rd_addr(rd_addr),
    .wr_valid(wr_valid),
    .wr_parity(wr_parity),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_data(gated_rd_data)
  );

  // SHARED ADDRESSES AND WORDS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign ungated.g_bank[b].u_bank.u_ram.tracked_address = tracked_addresses[b];
    assign gated.g_bank[b].u_bank.u_ram.tracked_address = tracked_addresses[b];
    assign ungated.g_bank[b].u_bank.u_ram.untracked_word = untracked_words[b];
    assign gated.g_bank[b].u_bank.u_ram.untracked_word = untracked_words[b];
    assign words_equal[b] = ungated.g_bank[b].u_bank.u_ram.tracked_word == gated.g_bank[b].u_bank.u_ram.tracked_word;
  end

  always_comb begin
    outputs_equal : assert (ungated_rd_data == gated_rd_data);
    macros_equal : assert (&words_equal);
  end

endmodule

// VERTEX QUEUE
module macro_gates_queue_miter
  import dms_pkg::*;
(
  input  logic step,
  input  logic rst_n,
  input  logic scan_en,                      // the gated copy's only
  input  logic vtx_valid,
  input  logic [127:0] vtx_data,
  input  logic out_take,
  input  logic [1:0][63:0] untracked_words
);

  logic clk;
  logic [1:0][6:0] tracked_addresses;
  logic ungated_vtx_ready;
  logic gated_vtx_ready;
  logic ungated_out_valid;
  logic gated_out_valid;
  logic [V_LAST:0] ungated_out_data;
  logic [V_LAST:0] gated_out_data;

  macro_gates_steps #(.WIDTH(14)) u_steps (
    .step(step),
    .clk(clk),
    .held(tracked_addresses)
  );

  ungated_vertex_queue ungated (
    .clk(clk),
    .rst_n(rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(ungated_vtx_ready),
    .vtx_data(vtx_data),
    .out_valid(ungated_out_valid),
    .out_data(ungated_out_data),
    .out_take(out_take)
  );

  dms_vertex_queue gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .vtx_valid(vtx_valid),
    .vtx_ready(gated_vtx_ready),
    .vtx_data(vtx_data),
    .out_valid(gated_out_valid),
    .out_data(gated_out_data),
    .out_take(out_take)
  );

  // SHARED ADDRESSES AND WORDS
  assign ungated.u_ram_low.u_ram.tracked_address = tracked_addresses[0];
  assign gated.u_ram_low.u_ram.tracked_address = tracked_addresses[0];
  assign ungated.u_ram_high.u_ram.tracked_address = tracked_addresses[1];
  assign gated.u_ram_high.u_ram.tracked_address = tracked_addresses[1];
  assign ungated.u_ram_low.u_ram.untracked_word = untracked_words[0];
  assign gated.u_ram_low.u_ram.untracked_word = untracked_words[0];
  assign ungated.u_ram_high.u_ram.untracked_word = untracked_words[1];
  assign gated.u_ram_high.u_ram.untracked_word = untracked_words[1];

  always_comb begin
    outputs_equal : assert (ungated_out_valid == gated_out_valid && ungated_out_data == gated_out_data
                            && ungated_vtx_ready == gated_vtx_ready);
    macros_equal : assert (ungated.u_ram_low.u_ram.rdata_out == gated.u_ram_low.u_ram.rdata_out
                           && ungated.u_ram_high.u_ram.rdata_out == gated.u_ram_high.u_ram.rdata_out
                           && ungated.u_ram_low.u_ram.tracked_word == gated.u_ram_low.u_ram.tracked_word
                           && ungated.u_ram_high.u_ram.tracked_word == gated.u_ram_high.u_ram.tracked_word);
  end

endmodule
