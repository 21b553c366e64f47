// Testbench wrapper that dumps the macro ports of the workload run.
module duty_trace;

  dms_tb tb ();

  initial begin
    $dumpfile("workload.vcd");
    $dumpvars(1, tb.clk);
    $dumpvars(0, tb.dut.u_texel_store);
    $dumpvars(0, tb.dut.u_vertex_queue);
  end

endmodule
