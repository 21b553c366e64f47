// Resets, APB registers and the core side of the crossing as dms connects them.
module status_side (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [15:0] status,
  output logic [50:0] observed,
  output logic core_reset_n,
  output logic [3:0] clear,
  output logic [31:0] read_data,
  output logic ready,
  output logic error,
  output logic apb_rst_n,
  output logic bias_req,
  output logic [3:0] bias_value,
  output logic bias_ack,
  output logic bias_valid,
  output logic [3:0] bias
);

  logic core_rst_n;
  logic flush_req;
  logic [5:0] flush_value;
  logic flush_ack;
  logic clear_req;
  logic [3:0] clear_value;
  logic status_toggle;
  logic [16:0] status_value;
  logic status_ack_toggle;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic flush_valid;
  logic [5:0] flush_mask;
  logic [3:0] status_clear;

  dms_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(1'b0),
    .reset_out_n(core_rst_n)
  );

  dms_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(1'b0),
    .reset_out_n(apb_rst_n)
  );

  dms_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .bias_req(bias_req),
    .bias_value(bias_value),
    .bias_ack(bias_ack),
    .flush_req(flush_req),
    .flush_mask(flush_value),
    .flush_ack(flush_ack),
    .clear_req(clear_req),
    .clear_mask(clear_value),
    .status_toggle(status_toggle),
    .status_value(status_value),
    .status_ack_toggle(status_ack_toggle)
  );

  dms_cdc_core u_cdc_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .bias_req(bias_req),
    .bias_value(bias_value),
    .bias_ack(bias_ack),
    .flush_req(flush_req),
    .flush_mask(flush_value),
    .flush_ack(flush_ack),
    .clear_req(clear_req),
    .clear_mask(clear_value),
    .status_toggle(status_toggle),
    .status_value(status_value),
    .status_ack_toggle(status_ack_toggle),
    .bias_valid(bias_valid),
    .bias(bias),
    .flush_valid(flush_valid),
    .flush(flush_mask),
    .clear(status_clear),
    .status(status)
  );

  assign core_reset_n = core_rst_n;
  assign clear = status_clear;
  assign read_data = apb_prdata;
  assign ready = apb_pready;
  assign error = apb_pslverr;
  assign observed = {apb_prdata, apb_pready, apb_pslverr, core_rst_n, bias_valid, bias, flush_valid, flush_mask,
                     status_clear};

endmodule
