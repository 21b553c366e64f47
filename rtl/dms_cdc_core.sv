// Core side of the APB crossing with the bias and flush receivers and the status sender.
module dms_cdc_core (
  input  logic clk,
  input  logic rst_n,

  input  logic bias_req,
  input  logic [3:0] bias_value,
  output logic bias_ack,
  input  logic flush_req,
  input  logic [5:0] flush_mask,
  output logic flush_ack,
  output logic status_toggle,
  output logic [15:0] status_value,
  input  logic status_ack_toggle,

  output logic bias_valid,
  output logic [3:0] bias,
  output logic flush_valid,
  output logic [5:0] flush,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] status                 // bit 0 is always zero
  /* verilator lint_on UNUSEDSIGNAL */
);

  // SYNCHRONIZERS
  // These and the seen registers are not reset, so that each acknowledge keeps following
  // its request through a core reset. Only a rising request is taken.
  logic bias_req_sync;
  logic flush_req_sync;
  logic status_ack_sync;

  dms_cdc_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({bias_req, flush_req, status_ack_toggle}),
    .q({bias_req_sync, flush_req_sync, status_ack_sync})
  );

  // BIAS RECEIVE
  // A request seen in reset is acknowledged and dropped. The APB side sends the bias again.
  logic bias_seen;
  logic bias_take;
  logic bias_needed;                         // no bias received since reset

  assign bias_take = bias_req_sync & ~bias_seen;
  assign bias_ack = bias_seen;

  always_ff @(posedge clk) begin
    bias_seen <= bias_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_valid <= 1'b0;
      bias_needed <= 1'b1;
    end else begin
      bias_valid <= bias_take;
      if (bias_take) begin
        bias_needed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bias_take) begin
      bias <= bias_value;
    end
  end

  // FLUSH RECEIVE
  logic flush_seen;
  logic flush_take;

  assign flush_take = flush_req_sync & ~flush_seen;
  assign flush_ack = flush_seen;

  always_ff @(posedge clk) begin
    flush_seen <= flush_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= flush_take;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_take) begin
      flush <= flush_mask;
    end
  end

  // STATUS SEND
  // After a reset the first snapshot waits 31 cycles, longer than three pclk periods, so
  // that a request cut short by the reset has been taken or dropped on the APB side
  // before the bus changes. Bit 0 of the bus carries bias_needed in place of the core's zero.
  logic [4:0] hold_count;
  logic hold_done;
  logic status_load;

  assign hold_done = &hold_count;
  assign status_load = hold_done & (status_ack_sync == status_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      status_toggle <= 1'b0;
    end else begin
      if (!hold_done) begin
        hold_count <= hold_count + 5'd1;
      end
      if (status_load) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_value <= {status[15:1], bias_needed};
    end
  end

endmodule
