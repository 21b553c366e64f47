// Result buffer, result port register with skid entry, and issue credit return.
module dms_result_buf
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [R_LOST:0] in_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,

  output logic credit_return
);

  localparam int WIDTH = R_LOST + 1;

  // BUFFER
  logic [RESULT_DEPTH-1:0][WIDTH-1:0] buffer;
  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] count;
  logic buffer_empty;
  logic stage_ready;
  logic stage_load;
  logic [WIDTH-1:0] stage_data;
  logic [WIDTH-1:0] head_data;
  logic pop;
  logic push;

  // An empty buffer passes the incoming result straight to the port stage.
  assign buffer_empty = count == 5'd0;
  assign stage_load = stage_ready & (~buffer_empty | in_valid);
  assign stage_data = buffer_empty ? in_data : head_data;

  always_comb begin
    head_data = '0;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      if (32'(head) == k) begin
        head_data = buffer[k];
      end
    end
  end
  assign pop = stage_ready & ~buffer_empty;
  assign push = in_valid & ~(stage_ready & buffer_empty);
  assign credit_return = stage_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 5'd0;
    end else begin
      if (pop) begin
        head <= head == 5'(RESULT_DEPTH - 1) ? 5'd0 : head + 5'd1;
      end
      if (push) begin
        tail <= tail == 5'(RESULT_DEPTH - 1) ? 5'd0 : tail + 5'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // BUFFER ENTRIES
  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    dms_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && tail == 5'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign buffer[k] = data;
  end

  // PORT REGISTER AND SKID
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] out_data;
  logic sent;

  assign stage_ready = ~skid_valid;
  assign sent = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (sent) begin
          skid_valid <= 1'b0;
        end
      end else if (stage_load) begin
        if (res_valid && !sent) begin
          skid_valid <= 1'b1;
        end else begin
          res_valid <= 1'b1;
        end
      end else if (sent) begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (sent) begin
        out_data <= skid_data;
      end
    end else if (stage_load && (!res_valid || sent)) begin
      out_data <= stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && stage_load && res_valid && !sent) begin
      skid_data <= stage_data;
    end
  end

  assign res_data = {{(64 - WIDTH){1'b0}}, out_data};

endmodule
