// Fill request generation, outstanding-request tracking and the fill response FIFO.
module dms_tile_loader
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLOTS-1:0] request_start,
  input  logic [SLOTS-1:0] fetchable,
  input  logic [SLOTS-1:0][SLOTS-1:0] older,
  input  logic [SLOTS-1:0][3:0] slot_level,
  input  logic [SLOTS-1:0][15:0] slot_window_x,
  input  logic [SLOTS-1:0][15:0] slot_window_y,
  input  logic [SLOTS-1:0][11:0] slot_map_base,
  input  logic [SLOTS-1:0][3:0] slot_map_size,
  output logic [SLOTS-1:0] outstanding_zero,
  output logic orphan_seen,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [47:0] fill_req_data,

  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [255:0] fill_rsp_data,

  output logic fill_pending,
  input  logic fill_take,
  input  logic write_go,

  output logic wr_valid,
  output logic wr_parity,
  output logic [7:0] wr_addr,
  output logic [3:0][63:0] wr_data,
  output logic [2:0] wr_slot
);

  localparam int FIFO_DEPTH = 4;

  // SLOT SELECTION
  logic [SLOTS-1:0] need;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] pick;
  logic [2:0] pick_slot;
  logic current_valid;
  logic [2:0] current_slot;
  logic [6:0] current_index;
  logic [13:0] base_block_x;
  logic [13:0] base_block_y;
  logic [13:0] coarse_block_x;
  logic [13:0] coarse_block_y;
  logic [3:0] request_level;
  logic [11:0] current_map_base;
  logic [3:0] current_map_size;
  logic take_slot;
  logic emit;
  logic last_index;
  logic current_fetchable;
  logic [15:0] pick_window_x;
  logic [15:0] pick_window_y;
  logic [3:0] pick_level;
  logic [11:0] pick_map_base;
  logic [3:0] pick_map_size;

  assign candidate = need & fetchable;

  always_comb begin
    pick_slot = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (candidate[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
      if (pick[i]) begin
        pick_slot = 3'(i);
      end
    end
  end

  assign take_slot = ~current_valid & |candidate;

  always_comb begin
    current_fetchable = 1'b0;
    pick_window_x = '0;
    pick_window_y = '0;
    pick_level = '0;
    pick_map_base = '0;
    pick_map_size = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (32'(current_slot) == k) begin
        current_fetchable = fetchable[k];
      end
      pick_window_x = pick_window_x | ({16{pick[k]}} & slot_window_x[k]);
      pick_window_y = pick_window_y | ({16{pick[k]}} & slot_window_y[k]);
      pick_level = pick_level | ({4{pick[k]}} & slot_level[k]);
      pick_map_base = pick_map_base | ({12{pick[k]}} & slot_map_base[k]);
      pick_map_size = pick_map_size | ({4{pick[k]}} & slot_map_size[k]);
    end
  end

  assign last_index = current_index == 7'(FILLS_PER_SLOT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= '0;
      current_valid <= 1'b0;
      current_slot <= 3'd0;
      current_index <= 7'd0;
    end else begin
      need <= (need & fetchable & ~(take_slot ? pick : '0)) | request_start;
      if (take_slot) begin
        current_valid <= 1'b1;
        current_slot <= pick_slot;
        current_index <= 7'd0;
      end else if (current_valid && !current_fetchable) begin
        current_valid <= 1'b0;
      end else if (emit) begin
        current_index <= current_index + 7'd1;
        if (last_index) begin
          current_valid <= 1'b0;
        end
      end
    end
  end

  // Block origin of the window being requested, switched to the window at L+1
  // after the 64th request.
  logic coarse_phase;
  logic enter_coarse;

  assign enter_coarse = emit & (current_index == 7'(FINE_FILLS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_phase <= 1'b0;
    end else if (take_slot) begin
      coarse_phase <= 1'b0;
    end else if (enter_coarse) begin
      coarse_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_slot) begin
      base_block_x <= pick_window_x[15:2];
      base_block_y <= pick_window_y[15:2];
      coarse_block_x <= 14'(signed'(pick_window_x[15:3]));
      coarse_block_y <= 14'(signed'(pick_window_y[15:3]));
      request_level <= pick_level;
      current_map_base <= pick_map_base;
      current_map_size <= pick_map_size;
    end else if (enter_coarse) begin
      base_block_x <= coarse_block_x;
      base_block_y <= coarse_block_y;
      request_level <= request_level + 4'd1;
    end
  end

  // REQUEST
  logic [5:0] inflight;                      // requests made and not yet answered
  logic out_skid_valid;
  logic [47:0] request_data;
  assign emit = current_valid & current_fetchable & ~out_skid_valid
                & (inflight < 6'(TRACKER_DEPTH));

  always_comb begin
    request_data = '0;
    request_data[F_MAP_BASE +: 12] = current_map_base;
    request_data[F_MAP_SIZE +: 4] = current_map_size;
    request_data[F_LEVEL +: 4] = request_level;
    if (coarse_phase) begin
      request_data[F_BLOCK_X +: 14] = base_block_x + 14'(current_index[1:0]);
      request_data[F_BLOCK_Y +: 14] = base_block_y + 14'(current_index[3:2]);
    end else begin
      request_data[F_BLOCK_X +: 14] = base_block_x + 14'(current_index[2:0]);
      request_data[F_BLOCK_Y +: 14] = base_block_y + 14'(current_index[5:3]);
    end
  end

  // REQUEST OUTPUT REGISTER AND SKID
  logic [9:0] out_tag;                       // slot and block index
  logic [47:0] skid_data;
  logic [9:0] skid_tag;
  logic request_sent;

  assign request_sent = fill_req_valid & fill_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      out_skid_valid <= 1'b0;
    end else begin
      if (out_skid_valid) begin
        if (request_sent) begin
          out_skid_valid <= 1'b0;
        end
      end else if (emit) begin
        if (fill_req_valid && !request_sent) begin
          out_skid_valid <= 1'b1;
        end else begin
          fill_req_valid <= 1'b1;
        end
      end else if (request_sent) begin
        fill_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_skid_valid) begin
      if (request_sent) begin
        fill_req_data <= skid_data;
        out_tag <= skid_tag;
      end
    end else if (emit && (!fill_req_valid || request_sent)) begin
      fill_req_data <= request_data;
      out_tag <= {current_slot, current_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!out_skid_valid && emit && fill_req_valid && !request_sent) begin
      skid_data <= request_data;
      skid_tag <= {current_slot, current_index};
    end
  end

  // TRACKER
  logic [TRACKER_DEPTH-1:0][9:0] tracker;
  logic [4:0] tracker_head;
  logic [4:0] tracker_tail;
  logic [5:0] tracker_count;
  logic rsp_accept;
  logic sent_last;                           // request transferred at the last edge
  logic [9:0] sent_tag;
  logic tracker_pop;
  logic tracker_empty;
  logic port_valid;
  logic port_orphan;

  // A response pops its tracker entry in the cycle after acceptance, so that
  // fill_rsp_valid reaches only the port register.
  assign rsp_accept = fill_rsp_valid & fill_rsp_ready;
  assign tracker_pop = port_valid & ~port_orphan;
  assign tracker_empty = tracker_count + 6'(sent_last) == 6'(tracker_pop);

  // A request enters the tracker in the cycle after its transfer, so that
  // fill_req_ready reaches only the output register and skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last <= 1'b0;
    end else begin
      sent_last <= request_sent;
    end
  end

  always_ff @(posedge clk) begin
    sent_tag <= out_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_head <= 5'd0;
      tracker_tail <= 5'd0;
      tracker_count <= 6'd0;
      inflight <= 6'd0;
    end else begin
      if (sent_last) begin
        tracker_tail <= tracker_tail + 5'd1;
      end
      if (tracker_pop) begin
        tracker_head <= tracker_head + 5'd1;
      end
      tracker_count <= tracker_count + 6'(sent_last) - 6'(tracker_pop);
      inflight <= inflight + 6'(emit) - 6'(tracker_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (sent_last) begin
      tracker[tracker_tail] <= sent_tag;
    end
  end

  // RESPONSE PORT REGISTER
  logic [9:0] port_tag;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_orphan <= 1'b0;
      orphan_seen <= 1'b0;
    end else begin
      port_valid <= rsp_accept;
      if (rsp_accept) begin
        port_orphan <= tracker_empty;
      end
      if (port_valid && port_orphan) begin
        orphan_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_accept) begin
      port_data <= fill_rsp_data;
    end
  end

  // FILL FIFO
  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [FIFO_DEPTH-1:0][2:0] fifo_slot;
  logic [FIFO_DEPTH-1:0][7:0] fifo_addr;
  logic [FIFO_DEPTH-1:0] fifo_parity;
  logic [1:0] fifo_tail;
  logic [1:0] fifo_head;
  logic [2:0] fifo_count;                    // entries not yet written to the banks
  logic [2:0] fifo_unissued;
  logic fifo_push;
  logic [2:0] port_slot;
  logic [6:0] port_index;
  logic [7:0] port_addr;
  logic [2:0] settled_count;

  assign fifo_push = tracker_pop;
  assign port_tag = tracker[tracker_head];
  assign port_slot = port_tag[9:7];
  assign port_index = port_tag[6:0];
  assign port_addr = 8'(port_slot) * 8'(SLOT_WORDS)
                     + (port_index < 7'(FINE_FILLS) ? {3'd0, port_index[5:3], port_index[2:1]}
                                                    : 8'(FINE_WORDS) + {5'd0, port_index[3:2], port_index[1]});
  assign fill_pending = fifo_unissued != 3'd0;
  assign settled_count = fifo_count + 3'(fifo_push) - 3'(write_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_tail <= 2'd0;
      fifo_head <= 2'd0;
      fifo_count <= 3'd0;
      fifo_unissued <= 3'd0;
      fill_rsp_ready <= 1'b1;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (write_go) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(write_go);
      fifo_unissued <= fifo_unissued + 3'(fifo_push) - 3'(fill_take);
      fill_rsp_ready <= rsp_accept ? settled_count < 3'(FIFO_DEPTH - 1) : settled_count < 3'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_slot[fifo_tail] <= port_slot;
      fifo_addr[fifo_tail] <= port_addr;
      fifo_parity[fifo_tail] <= port_index[0];
    end
  end

  // FIFO DATA
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [255:0] data;

    dms_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_push && fifo_tail == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= port_data;
    end

    assign fifo_data[k] = data;
  end

  // BANK WRITE PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      wr_data <= fifo_data[fifo_head];
      wr_addr <= fifo_addr[fifo_head];
      wr_parity <= fifo_parity[fifo_head];
      wr_slot <= fifo_slot[fifo_head];
    end
  end

  // OUTSTANDING REQUESTS
  logic [SLOTS-1:0][6:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        outstanding[k] <= outstanding[k] + 7'(emit && 32'(current_slot) == k)
                          - 7'(wr_valid && 32'(wr_slot) == k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      outstanding_zero[k] = outstanding[k] == 7'd0;
    end
  end

endmodule
