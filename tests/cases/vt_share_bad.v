// three of eight logic cells are SLVT (37.5%); the tap and fill cells, which do not count, would bring a
// share over all instances under the limit
module vt_share_bad (a, b, c, clk, y, z);
 input a;
 input b;
 input c;
 input clk;
 output y;
 output z;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 AO21x1_ASAP7_75t_SL u_ao (.A1(n2), .A2(c), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(n4));
 OR2x2_ASAP7_75t_R u_or (.A(n4), .B(b), .Y(n5));
 INVx2_ASAP7_75t_L u_inv2 (.A(n5), .Y(n6));
 DFFHQNx1_ASAP7_75t_R \u_reg[0]  (.CLK(clk), .D(n6), .QN(y));
 BUFx4_ASAP7_75t_L u_out (.A(n6), .Y(z));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 TAPCELL_ASAP7_75t_R TAP_3 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 FILLER_ASAP7_75t_R FILLER_1 ();
endmodule
