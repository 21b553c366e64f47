// Two-flop synchronizer for single-bit or independently sampled signals.
module dms_cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // Reset clears only the first stage so that no gate sits between the two flops.
  // The second stage follows one edge later, inside the two edges any reset lasts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= stage1;
  end

endmodule
