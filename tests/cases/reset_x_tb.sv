// Four-state bench that checks the control outputs for unknowns after both resets, then the first transfers.

// ID of releases 1.0 to 2.3, unless the level's file list names another.
`ifndef ID_HEX
`define ID_HEX 444D5301
`endif
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [127:0] vtx_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic desc_last = 1'b0;
  logic [127:0] desc_data = '0;
  logic fill_req_valid;
  logic fill_req_ready = 1'b1;
  logic [47:0] fill_req_data;
  logic fill_rsp_valid = 1'b0;
  logic fill_rsp_ready;
  logic [255:0] fill_rsp_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dms dut (.*);

  // The APB clock starts 1.37 ns late, so the two clocks keep no phase.
  always #0.476 clk = ~clk;
  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $error("XRESET %s", text);
  endtask

  // UNKNOWN CONTROL OUTPUTS
  // Watched from the first edge of each clock after its reset is released.

  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int core_unknown = 0;
  int scan_unknown = 0;
  int apb_unknown = 0;

  always @(posedge clk) begin
    if (core_watch && $isunknown({vtx_ready, desc_ready, fill_req_valid, fill_rsp_ready, res_valid})) begin
      if (core_unknown++ < 5) begin
        fail($sformatf("unknown core output at %0.3f ns: vtx_ready %b desc_ready %b fill_req_valid %b fill_rsp_ready %b res_valid %b",
                       $realtime, vtx_ready, desc_ready, fill_req_valid, fill_rsp_ready, res_valid));
      end
    end
    if (core_watch && $isunknown(scan_out)) begin
      if (scan_unknown++ < 5) begin
        fail($sformatf("unknown scan_out at %0.3f ns: %b", $realtime, scan_out));
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_watch && $isunknown({apb_pready, apb_pslverr})) begin
      if (apb_unknown++ < 5) begin
        fail($sformatf("unknown APB output at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr));
      end
    end
  end

  // APB ACCESS

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #0.2;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of %03h waited, apb_pready %b", address, apb_pready));
    end
    data = apb_prdata;
    error = apb_pslverr;
    #0.2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // STREAM TRANSFERS

  task automatic wait_ready(ref logic ready, input string name);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      if (ready === 1'b1) begin
        $display("XRESET %s high at %0.3f ns, after %0d cycles", name, $realtime, cycle + 1);
        return;
      end
    end
    fail($sformatf("%s not high 200 cycles after reset", name));
  endtask

  // One patch at level 3 from origin 0, with all four edge factors 8 and
  // corners at 10 and 20 texels of that level.
  function automatic logic [127:0] descriptor_beat0();
    logic [127:0] beat = '0;
    beat[7:0] = 8'h11;
    beat[51:40] = 12'hABC;
    beat[55:52] = 4'd10;
    beat[62:56] = 7'd8;
    beat[69:63] = 7'd8;
    beat[76:70] = 7'd8;
    beat[83:77] = 7'd8;
    beat[91:88] = 4'd3;
    beat[95:92] = 4'd3;
    beat[99:96] = 4'd3;
    beat[103:100] = 4'd3;
    beat[104] = 1'b1;
    return beat;
  endfunction

  function automatic logic [127:0] descriptor_beat1();
    logic [15:0] low = 16'd5120;
    logic [15:0] high = 16'd10240;
    return {high, low, high, high, low, high, low, low};
  endfunction

  localparam logic [47:0] FIRST_FILL = {12'hABC, 4'd10, 4'd3, 14'd0, 14'd0};

  // SEQUENCE

  logic [31:0] data;
  logic error;

  initial begin
    repeat (12) @(posedge clk);
    #0.1;
    presetn = 1'b1;
    rst_n = 1'b1;
    @(posedge clk);
    core_watch = 1'b1;
    @(posedge pclk);
    apb_watch = 1'b1;

    apb_read(12'h000, data, error);
    if (data !== 32'h`ID_HEX || error !== 1'b0) begin
      fail($sformatf("ID read %h, pslverr %b", data, error));
    end
    apb_read(12'h00C, data, error);
    if ($isunknown(data) || data[0] !== 1'b0 || error !== 1'b0) begin
      fail($sformatf("STATUS read %h, pslverr %b", data, error));
    end
    apb_read(12'h010, data, error);
    if (data !== 32'h0 || error !== 1'b1) begin
      fail($sformatf("unmapped read %h, pslverr %b", data, error));
    end

    // A vertex matches no slot and returns at once with no_slot set.
    @(negedge clk);
    vtx_valid = 1'b1;
    vtx_data = '0;
    vtx_data[7:0] = 8'h5A;
    vtx_data[23:8] = 16'h1234;
    vtx_data[67] = 1'b1;
    wait_ready(vtx_ready, "vtx_ready");
    #0.1;
    vtx_valid = 1'b0;
    wait_ready(res_valid, "res_valid");
    if (res_data !== {25'b0, 1'b0, 1'b1, 1'b0, 4'd0, 16'd0, 16'h1234}) begin
      fail($sformatf("first result %h, wanted id 1234 with no_slot", res_data));
    end

    // A descriptor is taken once the bias has arrived, and its first fill
    // request names block (0, 0) of level 3.
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = descriptor_beat0();
    wait_ready(desc_ready, "desc_ready");
    #0.1;
    desc_last = 1'b1;
    desc_data = descriptor_beat1();
    wait_ready(desc_ready, "desc_ready for beat 1");
    #0.1;
    desc_valid = 1'b0;
    desc_last = 1'b0;
    wait_ready(fill_req_valid, "fill_req_valid");
    if (fill_req_data !== FIRST_FILL) begin
      fail($sformatf("first fill request %h, wanted %h", fill_req_data, FIRST_FILL));
    end

    repeat (20) @(posedge clk);
    $display("XRESET unknown outputs seen on %0d core cycles, %0d scan_out cycles, %0d pclk cycles",
             core_unknown, scan_unknown, apb_unknown);
    if (failures == 0) begin
      $display("XRESET PASS");
    end
    $finish;
  end

  initial begin
    #5000;
    fail("time-out");
    $finish;
  end

endmodule
