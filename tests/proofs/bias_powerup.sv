// Biases taken by the core from power-up, checked against the sends of the APB side on one copy of the status crossing.
module bias_powerup #(
  parameter int CLK_EDGES = 5,
  parameter int HOLD_PCLK = 4,               // pclk edges with both resets asserted before a release
  parameter int HOLD_CLK = 20                // clk edges with both resets asserted before a release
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

  logic clk;
  logic pclk;

  assign clk = clk_edge;
  assign pclk = pclk_edge;

  // CLOCK RATIO
  // clk may run before pclk starts. From the first pclk edge on, every pclk
  // period holds at least CLK_EDGES rising edges of clk.
  logic first = 1'b1;
  logic pclk_seen = 1'b0;
  logic [3:0] clk_count = '0;
  logic [3:0] interval_edges;
  logic ratio_kept;

  assign interval_edges = clk_count + 4'(clk_edge);
  assign ratio_kept = !pclk_edge || !pclk_seen || interval_edges >= 4'(CLK_EDGES);

  // POWER-UP ORDER
  // Both resets are asserted in the first step and each is released once.
  // Neither may be released before both clocks have had their hold of edges
  // in steps where both are asserted. The order of the two releases is free.
  logic held = 1'b1;
  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  logic [5:0] pclk_hold_edges = '0;
  logic [5:0] clk_hold_edges = '0;
  logic core_reset_n;
  logic apb_reset_n;
  logic both_asserted;
  logic order_kept;

  assign core_reset_n = rst_n & ~first;
  assign apb_reset_n = presetn & ~first;
  assign both_asserted = !core_reset_n && !apb_reset_n;
  assign order_kept = (!core_released || core_reset_n) && (!apb_released || apb_reset_n)
                      && (both_asserted || (pclk_hold_edges >= 6'(HOLD_PCLK) && clk_hold_edges >= 6'(HOLD_CLK)));

  always_ff @(posedge step) begin
    first <= 1'b0;
    held <= held & ratio_kept & order_kept;
    if (pclk_edge) begin
      pclk_seen <= 1'b1;
      clk_count <= '0;
    end else begin
      clk_count <= interval_edges > 4'(CLK_EDGES) ? 4'(CLK_EDGES) : interval_edges;
    end
    core_released <= core_released | core_reset_n;
    apb_released <= apb_released | apb_reset_n;
    if (both_asserted && pclk_edge && pclk_hold_edges < 6'(HOLD_PCLK)) begin
      pclk_hold_edges <= pclk_hold_edges + 6'd1;
    end
    if (both_asserted && clk_edge && clk_hold_edges < 6'(HOLD_CLK)) begin
      clk_hold_edges <= clk_hold_edges + 6'd1;
    end
  end

  logic core_up;
  logic apb_up;
  logic bias_req;
  logic [3:0] bias_value;
  logic bias_seen;
  logic bias_valid;
  logic [3:0] bias;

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
    .core_reset_n(core_up),
    .apb_rst_n(apb_up),
    .bias_req(bias_req),
    .bias_value(bias_value),
    .bias_ack(bias_seen),
    .bias_valid(bias_valid),
    .bias(bias)
  );

  // SENDS, TAKES AND DROPS
  // The crossing's registers load at the end of a step, so each event is
  // seen one step after its edge, from the values on either side of it. A
  // send is a rise of bias_req at a pclk edge out of the APB reset. A take
  // loads bias_valid with 1 at a clk edge out of the core reset, and a drop
  // is a rise of bias_seen at a clk edge in the core reset. Drops
  // count against the sends as takes do, so that a send lost in the core
  // reset leaves nothing to excuse a later take.
  logic last_pclk_edge = 1'b0;
  logic last_clk_edge = 1'b0;
  logic last_apb_up;
  logic last_core_up;
  logic last_req;
  logic last_seen;
  logic [1:0] unanswered = '0;               // sends less takes and drops, floored at 0
  logic [3:0] sent_value;                    // bias_value of the latest send
  logic [1:0] remaining;                     // after this step's take or drop
  logic sent;
  logic taken;
  logic dropped;
  (* keep *) logic assumed;
  (* keep *) logic claim_checked;

  assign sent = last_pclk_edge && last_apb_up && bias_req && !last_req;
  assign taken = last_clk_edge && last_core_up && bias_valid;
  assign dropped = last_clk_edge && !last_core_up && bias_seen && !last_seen;
  assign remaining = (taken || dropped) && unanswered != 2'd0 ? unanswered - 2'd1 : unanswered;
  assign assumed = held & ratio_kept & order_kept;
  assign claim_checked = taken && bias != 4'd0;

  always_ff @(posedge step) begin
    last_pclk_edge <= pclk_edge;
    last_clk_edge <= clk_edge;
    last_apb_up <= apb_up;
    last_core_up <= core_up;
    last_req <= bias_req;
    last_seen <= bias_seen;
    if (sent) begin
      sent_value <= bias_value;
    end
    unanswered <= sent && remaining != 2'd3 ? remaining + 2'd1 : remaining;
  end

  always_comb begin
    taken_sent: assert (!assumed || !taken || unanswered != 2'd0);
    taken_latest: assert (!assumed || !taken || unanswered == 2'd0 || bias == sent_value);
  end

endmodule
