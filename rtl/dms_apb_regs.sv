// APB registers and the pclk side of the crossing to the core.
module dms_apb_regs
  import dms_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,            // registers are at most six bits wide
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic core_rst_n,
  output logic bias_req,
  output logic [3:0] bias_value,
  input  logic bias_ack,
  output logic flush_req,
  output logic [5:0] flush_mask,
  input  logic flush_ack,
  input  logic status_toggle,
  input  logic [15:0] status_value,
  output logic status_ack_toggle
);

  // SYNCHRONIZERS
  // The core reset view clears with the APB reset, so that it rises after every APB reset
  // as after every core reset. The acknowledges and the status seen register are not reset.
  logic core_up;
  logic bias_ack_sync;
  logic flush_ack_sync;
  logic status_toggle_sync;

  dms_cdc_sync u_core_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_up)
  );

  dms_cdc_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d({bias_ack, flush_ack, status_toggle}),
    .q({bias_ack_sync, flush_ack_sync, status_toggle_sync})
  );

  // DECODE
  // A transfer starts in its setup phase, or in an access phase whose setup phase fell
  // in the last cycles of the APB reset. Such a transfer completes with a wait state.
  logic start;
  logic access;
  logic ready;
  logic flush_wait;                          // FLUSH write held in its access phase
  logic select_id;
  logic select_bias;
  logic select_flush;
  logic select_status;
  logic mapped;
  logic bias_write;
  logic flush_write;

  assign start = apb_psel & ~ready & ~flush_wait;
  assign access = apb_psel & apb_penable;
  assign select_id = apb_paddr == REG_ID;
  assign select_bias = apb_paddr == REG_LOD_BIAS;
  assign select_flush = apb_paddr == REG_FLUSH;
  assign select_status = apb_paddr == REG_STATUS;
  assign mapped = select_id | select_bias | select_flush | select_status;
  assign bias_write = start & apb_pwrite & select_bias;
  assign flush_write = start & apb_pwrite & select_flush;

  // STATUS RECEIVE
  logic status_seen;
  logic status_change;
  logic status_arrived;                      // snapshot loaded at the last edge
  logic snapshot_valid;
  logic [15:0] snapshot;

  assign status_change = status_toggle_sync ^ status_seen;
  assign status_ack_toggle = status_seen;

  always_ff @(posedge pclk) begin
    status_seen <= status_toggle_sync;
  end

  always_ff @(posedge pclk) begin
    if (status_change) begin
      snapshot <= status_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status_arrived <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      status_arrived <= status_change;
      if (!core_up) begin
        snapshot_valid <= 1'b0;
      end else if (status_arrived) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  // BIAS SEND
  // The stored bias is sent after each write, after either reset, and when a snapshot says
  // the core has had no bias since a reset that was too short to be seen here. The first
  // snapshot after a send can predate its delivery, so only later ones are believed.
  // Each request here is a level, raised with its bus loaded and lowered once the core has
  // acknowledged it, and the next waits for the acknowledge to fall. The APB reset can only
  // lower a request, which the core never takes as one, and it leaves the buses alone.
  logic [3:0] bias_stored;
  logic bias_pending;                        // stored value still to be sent
  logic bias_busy;
  logic bias_in_flight;                      // raised and not yet acknowledged
  logic bias_send;
  logic bias_fresh;                          // a snapshot arrived since the last send ended
  logic bias_believed;                       // and a later one, taken after the delivery
  logic bias_wanted;

  assign bias_busy = bias_req | bias_ack_sync;
  assign bias_in_flight = bias_req & ~bias_ack_sync;
  assign bias_send = bias_pending & ~bias_busy & core_up;
  assign bias_wanted = status_arrived & bias_fresh & snapshot[0];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bias_stored <= 4'd0;
    end else if (bias_write) begin
      bias_stored <= apb_pwdata[3:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bias_pending <= 1'b1;
      bias_req <= 1'b0;
    end else begin
      if (bias_write || !core_up || bias_wanted) begin
        bias_pending <= 1'b1;
      end else if (bias_send) begin
        bias_pending <= 1'b0;
      end
      if (bias_send) begin
        bias_req <= 1'b1;
      end else if (bias_ack_sync) begin
        bias_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (bias_send) begin
      bias_value <= bias_stored;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bias_fresh <= 1'b0;
      bias_believed <= 1'b0;
    end else if (bias_pending || bias_in_flight || !core_up) begin
      bias_fresh <= 1'b0;
      bias_believed <= 1'b0;
    end else if (status_arrived) begin
      bias_fresh <= 1'b1;
      bias_believed <= bias_fresh;
    end
  end

  // FLUSH SEND
  // A flush abandoned by a core reset still completes its handshake, because the core
  // acknowledges every request while in reset. The next flush waits for that. A mask is
  // sent only in the write's access phase, so that a requester cut off by presetn, whose
  // bus can change before every flop here has taken the reset, sends none.
  logic flush_sent;
  logic flush_busy;
  logic flush_send;
  logic flush_done;
  logic flush_abort;

  assign flush_busy = flush_req | flush_ack_sync;
  assign flush_send = flush_wait & ~flush_sent & ~flush_busy & core_up & access;
  assign flush_done = flush_wait & flush_sent & flush_ack_sync & core_up;
  assign flush_abort = flush_wait & ~core_up;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      flush_wait <= 1'b0;
      flush_sent <= 1'b0;
      flush_req <= 1'b0;
    end else begin
      if (flush_write && core_up) begin
        flush_wait <= 1'b1;
      end else if (flush_done || flush_abort) begin
        flush_wait <= 1'b0;
      end
      if (flush_write) begin
        flush_sent <= 1'b0;
      end else if (flush_send) begin
        flush_sent <= 1'b1;
      end
      if (flush_send) begin
        flush_req <= 1'b1;
      end else if (flush_ack_sync) begin
        flush_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (flush_send) begin
      flush_mask <= apb_pwdata[5:0];
    end
  end

  // READ DATA
  logic [15:0] status_read;
  logic [31:0] read_data;

  assign status_read[15:2] = snapshot_valid ? snapshot[15:2] : 14'd0;
  // Until a snapshot taken after the delivery has arrived, the bias counts as pending.
  assign status_read[1] = (snapshot_valid & (snapshot[1] | snapshot[0])) | bias_pending
                          | bias_in_flight | ~bias_believed;
  assign status_read[0] = ~core_up;

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    if (select_bias) begin
      read_data[3:0] = bias_stored;
    end
    if (select_status) begin
      read_data[15:0] = status_read;
    end
  end

  // RESPONSE
  logic immediate;
  logic start_error;

  assign immediate = ~(apb_pwrite & select_flush & core_up);
  assign start_error = ~mapped | (apb_pwrite & select_flush & ~core_up);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start) begin
      ready <= immediate;
      apb_pslverr <= start_error;
    end else if (access && !ready) begin
      ready <= flush_done | flush_abort;
      apb_pslverr <= flush_abort;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start && !apb_pwrite) begin
      apb_prdata <= read_data;
    end
  end

  assign apb_pready = ready;

endmodule
