// ============================================================================
// slvt_share_over_limit.v : partition netlist with 40% SLVT cells
// ============================================================================

// Four of ten standard cells are SLVT. The tap and the macro are not counted.
module fea_lane (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 NAND2xp33_ASAP7_75t_SL u_1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_SL u_3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u_4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u_5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u_6 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_L u_7 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R u_8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_R u_9 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R \u_10[0]  (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_SL u_tap ();
 fakeregfile_128x64 u_macro ();
endmodule
