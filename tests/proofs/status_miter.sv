// Original against faulted status crossing, fed the same inputs on two clocks.
module status_miter #(
  parameter int CLK_EDGES = 5
) (
  input  logic step,
  input  logic clk_edge,
  input  logic pclk_edge,
  input  logic rst_n,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [15:0] status
);

  // Each step is one instant. The script puts every register of a side on
  // step, loaded only in the steps that carry an edge of its own clock.
  logic clk;
  logic pclk;
  logic [50:0] gold_observed;
  logic [50:0] gate_observed;

  assign clk = clk_edge;
  assign pclk = pclk_edge;

  // CLOCK RATIO AND POWER-UP
  // Both resets are asserted in the first step. Every pclk period after the
  // first holds at least CLK_EDGES rising edges of clk, counted over the
  // steps after one pclk edge up to and including the next.
  logic first = 1'b1;
  logic pclk_seen = 1'b0;
  logic [3:0] clk_count = '0;
  logic held = 1'b1;
  logic [3:0] interval_edges;
  logic ratio_kept;
  (* keep *) logic assumed;
  logic core_reset_n;
  logic apb_reset_n;

  assign interval_edges = clk_count + 4'(clk_edge);
  assign ratio_kept = !pclk_edge || !pclk_seen || interval_edges >= 4'(CLK_EDGES);
  assign assumed = held & ratio_kept;
  assign core_reset_n = rst_n & ~first;
  assign apb_reset_n = presetn & ~first;

  always_ff @(posedge step) begin
    first <= 1'b0;
    held <= held & ratio_kept;
    if (pclk_edge) begin
      pclk_seen <= 1'b1;
      clk_count <= '0;
    end else begin
      clk_count <= interval_edges > 4'(CLK_EDGES) ? 4'(CLK_EDGES) : interval_edges;
    end
  end

  status_side gold (
    .clk(clk),
    .pclk(pclk),
    .rst_n(core_reset_n),
    .presetn(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .status(status),
    .observed(gold_observed)
  );

  mut_status_side gate (
    .clk(clk),
    .pclk(pclk),
    .rst_n(core_reset_n),
    .presetn(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .status(status),
    .observed(gate_observed)
  );

  always_comb begin
    assert (!assumed || gold_observed == gate_observed);
  end

endmodule
