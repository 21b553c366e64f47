// Clear edge and completion of a STATUS write, checked against its setup edge on one copy of the status crossing.
module status_bound #(
  parameter int CLK_EDGES = 5,
  parameter int BOUND = 4                    // first clk edge after A that may clear a flag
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

  localparam logic [11:0] REG_STATUS = 12'h00C;

  logic clk;
  logic pclk;

  assign clk = clk_edge;
  assign pclk = pclk_edge;

  // CLOCK RATIO AND POWER-UP
  logic first = 1'b1;
  logic pclk_seen = 1'b0;
  logic [3:0] clk_count = '0;
  logic held = 1'b1;
  logic [3:0] interval_edges;
  logic ratio_kept;
  logic core_reset_n;
  logic apb_reset_n;

  assign interval_edges = clk_count + 4'(clk_edge);
  assign ratio_kept = !pclk_edge || !pclk_seen || interval_edges >= 4'(CLK_EDGES);
  assign core_reset_n = rst_n & ~first;
  assign apb_reset_n = presetn & ~first;

  // APB REQUESTER
  // Values count as sampled at pclk edges. A setup phase is followed by its
  // access phase, which holds its address, direction and data until
  // apb_pready, and presetn ends any transfer.
  logic in_setup = 1'b0;
  logic in_access = 1'b0;
  logic [11:0] held_address;
  logic held_write;
  logic [31:0] held_data;
  logic apb_kept;
  logic continuing;
  logic ready;
  logic error;
  logic [3:0] clear;
  logic apb_up;

  assign continuing = in_setup || in_access;
  assign apb_kept = !pclk_edge || !apb_reset_n
                    || (continuing ? (apb_psel && apb_penable && apb_paddr == held_address
                                      && apb_pwrite == held_write && apb_pwdata == held_data)
                                   : !apb_penable);

  always_ff @(posedge step) begin
    first <= 1'b0;
    held <= held & ratio_kept & apb_kept;
    if (pclk_edge) begin
      pclk_seen <= 1'b1;
      clk_count <= '0;
    end else begin
      clk_count <= interval_edges > 4'(CLK_EDGES) ? 4'(CLK_EDGES) : interval_edges;
    end
    if (pclk_edge) begin
      in_setup <= apb_reset_n && apb_psel && !apb_penable;
      in_access <= apb_reset_n && apb_psel && apb_penable && !ready;
      if (apb_psel && !apb_penable) begin
        held_address <= apb_paddr;
        held_write <= apb_pwrite;
        held_data <= apb_pwdata;
      end
    end
  end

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
    .apb_rst_n(apb_up),
    .clear(clear),
    .ready(ready),
    .error(error)
  );

  // CLEAR EDGE AND COMPLETION
  // The flags take clear on the clk edge after the one that loads it, so a
  // clear that is nonzero in a step with a clk edge clears them on that
  // edge. Edges are counted over the steps after A's step, which makes an
  // edge in A's own step edge 0. Either reset in any step from A on ends
  // the claim. C is the first clearing edge after A, and a write that names
  // a flag and ends without apb_pslverr must see a pclk edge after C's step
  // before its W. A write is judged only once the APB side has taken its
  // reset on a pclk edge. Until then its registers keep their power-up
  // values, and a clear request that stands raised from power-up pulses
  // clear as soon as the core leaves its reset, which can fall just after A.
  logic after_write = 1'b0;                  // A seen, no reset since
  logic [4:0] edges_after = '0;              // clk edges after A's step, saturating at BOUND
  logic write_open = 1'b0;
  logic clear_seen = 1'b0;                   // C seen
  logic pclk_after_clear = 1'b0;             // a pclk edge after C's step
  logic apb_reset_taken = 1'b0;
  logic resets_off;
  logic write_a;
  logic write_w;
  logic clearing;
  logic names_flag;
  logic [4:0] edge_number;
  (* keep *) logic assumed;
  (* keep *) logic claim_checked;

  assign resets_off = core_reset_n && apb_reset_n;
  assign write_a = pclk_edge && resets_off && apb_reset_taken && apb_psel && !apb_penable && apb_pwrite
                   && apb_paddr == REG_STATUS;
  assign write_w = pclk_edge && write_open && resets_off && continuing && ready;
  assign clearing = after_write && resets_off && clk_edge && clear != 4'd0;
  assign names_flag = held_data[5:2] != 4'd0;
  assign edge_number = edges_after + 5'd1;
  assign assumed = held & ratio_kept & apb_kept;
  assign claim_checked = write_w && !error && names_flag && clear_seen;

  always_ff @(posedge step) begin
    if (pclk_edge && !apb_up) begin
      apb_reset_taken <= 1'b1;
    end
    if (!resets_off) begin
      after_write <= 1'b0;
      write_open <= 1'b0;
    end else if (write_a) begin
      after_write <= 1'b1;
      edges_after <= '0;
      write_open <= 1'b1;
      clear_seen <= 1'b0;
      pclk_after_clear <= 1'b0;
    end else begin
      if (clk_edge && edges_after < 5'(BOUND)) begin
        edges_after <= edge_number;
      end
      if (write_w) begin
        write_open <= 1'b0;
      end
      if (clearing && write_open) begin
        clear_seen <= 1'b1;
      end
      if (pclk_edge && clear_seen) begin
        pclk_after_clear <= 1'b1;
      end
    end
  end

  always_comb begin
    clear_bound: assert (!assumed || !clearing || edge_number >= 5'(BOUND));
    completion_bound: assert (!assumed || !write_w || error || !names_flag || (clear_seen && pclk_after_clear));
  end

endmodule
