// Reset synchronizer with asynchronous assertion and synchronous release.
module dms_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST MODE BYPASS
  // Written as two kept AND terms, so that synthesis builds no consensus
  // term (reset_in_n | stage2) that would carry the raw reset past a
  // test_mode of 0 into every register of the domain.
  (* keep *) logic bypass_n;
  (* keep *) logic synced_n;

  assign bypass_n = test_mode & reset_in_n;
  assign synced_n = ~test_mode & stage2;
  assign reset_out_n = bypass_n | synced_n;

endmodule
