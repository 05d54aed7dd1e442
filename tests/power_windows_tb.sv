`timescale 1ns/1ps
module power_windows_tb;

  qujing_tb bench ();

  real from;
  real span;
  string dump;

  // the whole workload would dump far too much, so each run writes one window
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from)) from = 100000.0;
    if (!$value$plusargs("window_ns=%f", span)) span = 2000.0;
    if (!$value$plusargs("dump=%s", dump)) dump = "window.vcd";
    #(from);
    $dumpfile(dump);
    $dumpvars(0, bench.dut);
    #(span);
    $display("FIGURE window_start_ns %.3f", from);
    $display("FIGURE window_end_ns %.3f", from + span);
    $finish;
  end

endmodule
