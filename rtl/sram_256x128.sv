module sram_256x128 (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         clock_enable,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_q;
  logic         macro_clk;

  // the macro sees an edge only in a cycle with an access
  // The gate takes the core clock with the unit's enable in its own, rather
  // than the unit's gated clock, so the macro clock is not delayed by two
  // gates in series and keeps its lead over the unit's registers.
  clock_gate u_clock_gate (
    .clk     (core_clk),
    .en      (ce & clock_enable),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // output register beside the macro, loaded only after a read
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
