`timescale 1ns/1ps

module reset_x_tb #(
  parameter int SCAN_WIDTH = 22,
  parameter int CORE_RESET_CYCLES = 64,
  parameter int REG_RESET_CYCLES = 8,
  parameter int CHECK_CYCLES = 400,
  parameter real CORE_PERIOD
);

  localparam real REG_PERIOD = 16.276;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic [127:0] gram_data = '0;
  logic         gram_valid = 1'b0;
  logic         gram_last = 1'b0;
  logic         gram_ready;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_last;
  logic         rpt_ready = 1'b0;
  logic         rpt_start = 1'b0;
  logic         rpt_done;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  qujing dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PERIOD / 3);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  int errors = 0;
  bit in_reset = 1'b0;
  bit released = 1'b0;

  // the asynchronously cleared port flops are known from the assertion on
  always @(negedge clk_core) begin
    if (in_reset) begin
      if ($isunknown({gram_ready, rpt_valid, rpt_done, reg_ack})) begin
        errors++;
        $display("%t in reset: gram_ready %b rpt_valid %b rpt_done %b reg_ack %b", $realtime,
                 gram_ready, rpt_valid, rpt_done, reg_ack);
      end
    end
    if (released) begin
      if ($isunknown({gram_ready, rpt_valid, rpt_done, rpt_last, reg_ack, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("%t after reset: gram_ready %b rpt_valid %b rpt_done %b rpt_last %b reg_ack %b scan_out %b",
                   $realtime, gram_ready, rpt_valid, rpt_done, rpt_last, reg_ack, scan_out);
        end
      end
    end
  end

  initial begin
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #1;
    in_reset = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    in_reset = 1'b0;
    released = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (errors != 0) begin
      $fatal(1, "RESET FAIL: %0d samples with an unknown control output", errors);
    end
    $display("RESET PASS: control outputs known in reset and for %0d core cycles after it", CHECK_CYCLES);
    $finish;
  end

endmodule
