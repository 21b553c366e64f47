// STATUS clear of the lost flag checked at the APB port, on one copy of the status crossing.
module status_cleared #(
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
  input  logic [15:0] status_free,
  input  logic lost_event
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
  logic [31:0] read_data;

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

  // LOST FLAG
  // Set on its event edge, cleared by bit 0 of the clear unless set on the
  // same edge, and reset with the core; STATUS carries it one edge later.
  logic lost_seen;
  logic [15:0] status;
  logic side_reset_n;
  logic [3:0] clear;
  logic [50:0] observed;

  always_ff @(posedge clk) begin
    if (!side_reset_n) begin
      lost_seen <= 1'b0;
      status <= '0;
    end else begin
      if (lost_event) begin
        lost_seen <= 1'b1;
      end else if (clear[0]) begin
        lost_seen <= 1'b0;
      end
      status <= {status_free[15:3], lost_seen, status_free[1], 1'b0};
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
    .observed(observed),
    .core_reset_n(side_reset_n),
    .clear(clear),
    .read_data(read_data),
    .ready(ready),
    .error(error)
  );

  // WRITE, COMPLETION AND READ
  // A is the pclk edge that ends the setup phase of a STATUS write naming
  // lost, and W the edge with apb_pready. A lost event after A, an APB
  // reset or an error ends the claim; after a normal W, every STATUS read
  // that starts before the next lost event must return lost as 0.
  logic lost_event_edge;
  logic write_open = 1'b0;
  logic event_since_a = 1'b0;
  logic cleared = 1'b0;
  logic read_open = 1'b0;
  logic read_claimed = 1'b0;
  logic write_a;
  logic write_w;
  logic read_a;
  logic read_w;
  (* keep *) logic assumed;
  (* keep *) logic claim_checked;

  assign lost_event_edge = clk_edge && lost_event && side_reset_n;
  assign write_a = pclk_edge && apb_reset_n && apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_STATUS
                   && apb_pwdata[2];
  assign write_w = pclk_edge && write_open && continuing && ready;
  assign read_a = pclk_edge && apb_reset_n && apb_psel && !apb_penable && !apb_pwrite && apb_paddr == REG_STATUS;
  assign read_w = pclk_edge && read_open && continuing && ready;
  assign assumed = held & ratio_kept & apb_kept;
  assign claim_checked = read_w && read_claimed;

  always_ff @(posedge step) begin
    if (!apb_reset_n) begin
      write_open <= 1'b0;
      cleared <= 1'b0;
      read_open <= 1'b0;
    end else begin
      if (write_a) begin
        write_open <= 1'b1;
        event_since_a <= 1'b0;
      end else if (write_w) begin
        write_open <= 1'b0;
        cleared <= !error && !event_since_a && !lost_event_edge;
      end else if (write_open && lost_event_edge) begin
        event_since_a <= 1'b1;
      end
      if (cleared && lost_event_edge) begin
        cleared <= 1'b0;
      end
      if (read_a) begin
        read_open <= 1'b1;
        read_claimed <= cleared && !lost_event_edge;
      end else if (read_w) begin
        read_open <= 1'b0;
      end
    end
  end

  always_comb begin
    assert (!assumed || !claim_checked || !read_data[2]);
  end

endmodule
