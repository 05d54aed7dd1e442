module qujing (clk_core, scan_en, enable, d, q);
  input clk_core;
  input scan_en;
  input enable;
  input [19:0] d;
  output [19:0] q;
  wire gclk0, gclk0_buf, clk_core_buf, gclk1, gclk1_n, gclk1_nn, one;

  TIEHIx1_ASAP7_75t_R t0 (.H(one));
  ICGx2_ASAP7_75t_R g0 (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gclk0));
  BUFx4_ASAP7_75t_R b0 (.A(gclk0), .Y(gclk0_buf));
  BUFx4_ASAP7_75t_R b1 (.A(clk_core), .Y(clk_core_buf));
  ICGx1_ASAP7_75t_SL g1 (.CLK(clk_core_buf), .ENA(one), .SE(scan_en), .GCLK(gclk1));
  CKINVDCx5p33_ASAP7_75t_R c0 (.A(gclk1), .Y(gclk1_n));
  INVx2_ASAP7_75t_R c1 (.A(gclk1_n), .Y(gclk1_nn));

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk0_buf), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gclk0_buf), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gclk0_buf), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(gclk0_buf), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(gclk0_buf), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(gclk0_buf), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R r6 (.CLK(gclk0_buf), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R r7 (.CLK(gclk0_buf), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R r8 (.CLK(gclk0_buf), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R r9 (.CLK(gclk0_buf), .D(d[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R r10 (.CLK(gclk1_nn), .D(d[10]), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_R r11 (.CLK(gclk1_nn), .D(d[11]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R r12 (.CLK(gclk1_nn), .D(d[12]), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R r13 (.CLK(gclk1_nn), .D(d[13]), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_R r14 (.CLK(gclk1_nn), .D(d[14]), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_R r15 (.CLK(gclk1_nn), .D(d[15]), .QN(q[15]));
  DFFHQNx1_ASAP7_75t_R r16 (.CLK(gclk1_nn), .D(d[16]), .QN(q[16]));
  DFFHQNx1_ASAP7_75t_R r17 (.CLK(gclk1_nn), .D(d[17]), .QN(q[17]));
  DFFHQNx1_ASAP7_75t_R r18 (.CLK(gclk1_nn), .D(d[18]), .QN(q[18]));
  DFFHQNx1_ASAP7_75t_R r19 (.CLK(clk_core), .D(d[19]), .QN(q[19]));
endmodule
