// Eight texel banks, written by fills one bank of each pair at a time and read all at once.
module dms_texel_store
  import dms_pkg::*;
(
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,                        // no registers of its own
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic rd_valid,
  input  logic [BANKS-1:0][7:0] rd_addr,

  input  logic wr_valid,
  input  logic wr_parity,
  input  logic [7:0] wr_addr,
  input  logic [BANKS/2-1:0][63:0] wr_data,

  output logic [BANKS-1:0][63:0] rd_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam logic PARITY = 1'(b % 2);
    localparam int ROW = b / 2;

    logic fill;

    assign fill = wr_valid & (wr_parity == PARITY);

    dms_bank_ram u_bank (
      .clk(clk),
      .enable(fill | rd_valid),
      .write(fill),
      .addr(fill ? wr_addr : rd_addr[b]),
      .wdata(wr_data[ROW]),
      .rdata(rd_data[b])
    );
  end

endmodule
