// Shift bench that flushes a distinct pattern through every scan chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [127:0] vtx_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic desc_last = 1'b0;
  logic [127:0] desc_data = '0;
  logic fill_req_valid;
  logic fill_req_ready = 1'b0;
  logic [47:0] fill_req_data;
  logic fill_rsp_valid = 1'b0;
  logic fill_rsp_ready;
  logic [255:0] fill_rsp_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  dms dut (.*);

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so that a chain wired
  // into another shows as a mismatch.

  int cycles;
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // Both clocks rise together. Each falling edge first samples the outputs
  // left by the last rising edge, then drives the bit for the next one.

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][7];
        sent[chain].push_back(scan_in[chain]);
      end
    end
    report();
    $finish;
  end

  // REPORT
  // The flops and scan_in start unknown, so the first known output marks the
  // chain's length, and every later output must repeat the input that many
  // cycles back.

  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int mismatches = 0;
      logic inverted;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          length = cycle;
          break;
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d no_output", chain);
        continue;
      end
      inverted = seen[chain][length] != sent[chain][0];
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          mismatches++;
        end
      end
      $display("SCAN chain %0d length %0d %s mismatches %0d of %0d", chain, length,
               inverted ? "inverted" : "true", mismatches, cycles - length);
    end
  endtask

endmodule
