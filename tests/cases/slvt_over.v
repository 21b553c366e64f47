module slvt_over (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 DFFHQNx1_ASAP7_75t_L u6 (.CLK(clk), .D(n5), .QN(y));
 TAPCELL_ASAP7_75t_L tap1 ();
 TAPCELL_ASAP7_75t_L tap2 ();
 TAPCELL_ASAP7_75t_L tap3 ();
 TAPCELL_ASAP7_75t_L tap4 ();
endmodule
