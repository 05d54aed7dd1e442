// register outputs change 1 ps after the clock, so that flops behind deeper
// branches of a zero-delay clock tree still take the old value
`timescale 1ps/1ps

`define SCAN_FLOP(cell, edge) \
module cell (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge CLK) QN <= #1 ~(SE ? SI : D); \
endmodule

`define FLOP_QN(cell, edge) \
module cell (output reg QN, input D, input CLK); \
  always @(edge CLK) QN <= #1 ~D; \
endmodule

`define FLOP_Q(cell, edge) \
module cell (output reg Q, input D, input CLK); \
  always @(edge CLK) Q <= #1 D; \
endmodule

`define FLOP_CLEAR(cell) \
module cell (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= #1 1'b1; \
    else if (!SETN) QN <= #1 1'b0; \
    else QN <= #1 ~D; \
endmodule

`define LATCH(cell, level) \
module cell (output reg Q, input D, input CLK); \
  always @* if (CLK == level) Q <= #1 D; \
endmodule

`define CLOCK_GATE(cell) \
module cell (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @* if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define CELLS(vt) \
`SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge) \
`FLOP_QN(DFFHQNx1_ASAP7_75t_``vt, posedge) \
`FLOP_QN(DFFHQNx2_ASAP7_75t_``vt, posedge) \
`FLOP_QN(DFFHQNx3_ASAP7_75t_``vt, posedge) \
`FLOP_Q(DFFHQx4_ASAP7_75t_``vt, posedge) \
`FLOP_QN(DFFLQNx1_ASAP7_75t_``vt, negedge) \
`FLOP_QN(DFFLQNx2_ASAP7_75t_``vt, negedge) \
`FLOP_QN(DFFLQNx3_ASAP7_75t_``vt, negedge) \
`FLOP_Q(DFFLQx4_ASAP7_75t_``vt, negedge) \
`FLOP_CLEAR(DFFASRHQNx1_ASAP7_75t_``vt) \
`LATCH(DHLx1_ASAP7_75t_``vt, 1'b1) \
`LATCH(DHLx2_ASAP7_75t_``vt, 1'b1) \
`LATCH(DHLx3_ASAP7_75t_``vt, 1'b1) \
`LATCH(DLLx1_ASAP7_75t_``vt, 1'b0) \
`LATCH(DLLx2_ASAP7_75t_``vt, 1'b0) \
`LATCH(DLLx3_ASAP7_75t_``vt, 1'b0) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt)

`CELLS(R)
`CELLS(L)
`CELLS(SL)
