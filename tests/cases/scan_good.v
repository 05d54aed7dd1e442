module qujing (gram_data, gram_valid, gram_last, gram_ready, rpt_data, rpt_valid, rpt_last,
  rpt_ready, rpt_start, rpt_done, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
  scan_in, scan_out, scan_en, test_mode, clk_core, rst_core_n, clk_reg, rst_reg_n);
  input [127:0] gram_data;
  input gram_valid;
  input gram_last;
  output gram_ready;
  output [63:0] rpt_data;
  output rpt_valid;
  output rpt_last;
  input rpt_ready;
  input rpt_start;
  output rpt_done;
  input reg_req;
  input reg_write;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input scan_en;
  input test_mode;
  input clk_core;
  input rst_core_n;
  input clk_reg;
  input rst_reg_n;

  wire gclk0, clk_core_buf, one, zero;
  wire f0_qn, f1_qn, f2_qn, f3_qn, r0_qn, r1_qn;
  wire s0_qn, s0_q, s1_qn, rst_core_sync_n;

  TIEHIx1_ASAP7_75t_R t0 (.H(one));
  TIELOx1_ASAP7_75t_R t1 (.L(zero));
  ICGx1_ASAP7_75t_R g0 (.CLK(clk_core), .ENA(f0_qn), .SE(scan_en), .GCLK(gclk0));
  BUFx4_ASAP7_75t_R cb0 (.A(clk_core), .Y(clk_core_buf));

  SDFHx1_ASAP7_75t_R f0 (.CLK(gclk0), .D(gram_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
  SDFHx1_ASAP7_75t_SL f1 (.CLK(gclk0), .D(f0_qn), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  SDFHx2_ASAP7_75t_L f2 (.CLK(clk_core_buf), .D(f1_qn), .SE(scan_en), .SI(f1_qn), .QN(f2_qn));
  INVx1_ASAP7_75t_R n0 (.A(f2_qn), .Y(f2_q));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk_core_buf), .D(gram_valid), .SE(scan_en), .SI(f2_q), .QN(f3_qn));
  AND2x2_ASAP7_75t_R a0 (.A(f3_qn), .B(scan_en), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R r0 (.CLK(clk_reg), .D(f2_qn), .SE(scan_en), .SI(scan_in[1]), .QN(r0_qn));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_reg), .D(r0_qn), .SE(scan_en), .SI(r0_qn), .QN(r1_qn));
  AND2x2_ASAP7_75t_R a1 (.A(r1_qn), .B(scan_en), .Y(scan_out[1]));

  DFFASRHQNx1_ASAP7_75t_R s0 (.CLK(clk_core), .D(one), .RESETN(rst_core_n), .SETN(one), .QN(s0_qn));
  INVx1_ASAP7_75t_R si0 (.A(s0_qn), .Y(s0_q));
  DFFASRHQNx1_ASAP7_75t_R s1 (.CLK(clk_core), .D(s0_q), .RESETN(rst_core_n), .SETN(one), .QN(s1_qn));
  INVx1_ASAP7_75t_R si1 (.A(s1_qn), .Y(rst_core_sync_n));
  DFFASRHQNx1_ASAP7_75t_R p0 (.CLK(clk_core), .D(f1_qn), .RESETN(rst_core_sync_n), .SETN(one), .QN(gram_ready));
  DFFASRHQNx1_ASAP7_75t_R p1 (.CLK(clk_reg), .D(r1_qn), .RESETN(rst_reg_n), .SETN(one), .QN(reg_ack));
  BUFx2_ASAP7_75t_R ob0 (.A(f1_qn), .Y(rpt_valid));
  BUFx2_ASAP7_75t_R ob1 (.A(f2_qn), .Y(rpt_done));
  BUFx2_ASAP7_75t_R ob2 (.A(f3_qn), .Y(rpt_last));
  TAPCELL_ASAP7_75t_R tap0 ();

  assign rpt_data = 64'b0;
  assign reg_rdata = {31'b0, zero};
endmodule
