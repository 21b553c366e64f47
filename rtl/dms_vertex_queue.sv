// Vertex port register, 128-entry vertex queue and a two-entry prefetch ahead of the issue head.
module dms_vertex_queue
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic vtx_valid,
  output logic vtx_ready,
  input  logic [127:0] vtx_data,

  output logic out_valid,
  output logic [V_LAST:0] out_data,
  input  logic out_take
);

  localparam int RECORD_BITS = V_LAST + 1;

  // PORT REGISTER
  logic accept;
  logic port_valid;
  logic [127:0] port_data;

  assign accept = vtx_valid & vtx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= vtx_data;
    end
  end

  // QUEUE POINTERS
  // Stored counts entries already written, so no entry is read at the edge that writes it.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic read;
  logic read_pending;                        // RAM read data valid this cycle
  logic [1:0] skid_count;

  assign stored_next = stored + 8'(port_valid) - 8'(read);
  assign read = (stored != 8'd0) & ({1'b0, skid_count} + 3'(read_pending) <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
      vtx_ready <= 1'b1;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored_next;
      read_pending <= read;
      vtx_ready <= accept ? stored_next < 8'(QUEUE_DEPTH - 1) : stored_next < 8'(QUEUE_DEPTH);
    end
  end

  // QUEUE RAM
  // The reserved bits of the record are stored with it and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  dms_queue_ram u_ram_low (
    .clk(clk),
    .write(port_valid),
    .waddr(write_pointer),
    .wdata(port_data[63:0]),
    .read(read),
    .raddr(read_pointer),
    .rdata(ram_data[63:0])
  );

  dms_queue_ram u_ram_high (
    .clk(clk),
    .write(port_valid),
    .waddr(write_pointer),
    .wdata(port_data[127:64]),
    .read(read),
    .raddr(read_pointer),
    .rdata(ram_data[127:64])
  );

  // PREFETCH
  logic [1:0][RECORD_BITS-1:0] skid;
  logic skid_pop;
  logic ram_to_skid;

  assign out_valid = (skid_count != 2'd0) | read_pending;
  assign out_data = skid_count != 2'd0 ? skid[0] : ram_data[RECORD_BITS-1:0];
  assign skid_pop = out_take & (skid_count != 2'd0);
  assign ram_to_skid = read_pending & ~(out_take & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(ram_to_skid) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (ram_to_skid) begin
      skid[skid_count - 2'(skid_pop)] <= ram_data[RECORD_BITS-1:0];
    end
  end

endmodule
