package macro_activity;
  longint clock_edges = 0;
  longint gram_writes = 0;
endpackage

module macro_clock_probe (
  input logic clk
);

  always @(posedge clk) begin
    macro_activity::clock_edges++;
  end

endmodule

module gram_write_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      macro_activity::gram_writes++;
    end
  end

endmodule

// the macro modules keep their names in the RTL, in the flattened RTL and in the netlists
bind fakeram_256x64 macro_clock_probe u_clock_probe (.clk);
bind fakeram_256x128 macro_clock_probe u_clock_probe (.clk);
bind fakeram7_128x64 macro_clock_probe u_clock_probe (.clk);
bind fakeram_256x64 gram_write_probe u_write_probe (.clk, .ce_in, .we_in);

module qujing_macro_tb;

  // the first two edges of a core reset may still write words that were in the row buffers,
  // or from a random start; the root gates are forced open until 7 edges after the release
  localparam int RESET_EDGES = 3;
  localparam int RELEASE_EDGES = 16;
  localparam int CLOSE_EDGES = 8;

  qujing_tb bench ();

  // gram store writes after a core reset
  int edges_since_reset = 0;
  bit beat_since_reset = 1'b1;
  bit gram_quiet = 1'b0;
  longint gram_writes_seen = 0;
  longint quiet_gram_edges = 0;

  always @(negedge bench.rst_core_n) begin
    edges_since_reset = 0;
    beat_since_reset = 1'b0;
  end

  always @(posedge bench.clk_core) begin
    if (edges_since_reset < RESET_EDGES) begin
      edges_since_reset++;
    end
    if (bench.rst_core_n && bench.gram_taken) begin
      beat_since_reset = 1'b1;
    end
    gram_quiet = edges_since_reset >= RESET_EDGES && !beat_since_reset;
  end

  always @(negedge bench.clk_core) begin
    if (gram_quiet) begin
      quiet_gram_edges++;
      if (macro_activity::gram_writes != gram_writes_seen) begin
        bench.fail("gram store written after a core reset, before any beat arrived");
      end
    end
    gram_writes_seen = macro_activity::gram_writes;
  end

  // macro clocks with no report open
  int edges_since_release = 0;
  int edges_without_report = 0;
  bit macros_quiet = 1'b0;
  longint clock_edges_seen = 0;
  longint quiet_clock_edges = 0;

  always @(posedge bench.clk_core) begin
    if (!bench.rst_core_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < RELEASE_EDGES) begin
      edges_since_release++;
    end
    if (bench.open_reports != 0 || bench.done_countdown != 0 || bench.start_pending || bench.start_deciding || bench.rpt_start) begin
      edges_without_report = 0;
    end else if (edges_without_report < CLOSE_EDGES) begin
      edges_without_report++;
    end
    macros_quiet = edges_since_release >= RELEASE_EDGES && edges_without_report >= CLOSE_EDGES;
  end

  always @(negedge bench.clk_core) begin
    if (macros_quiet) begin
      quiet_clock_edges++;
      if (macro_activity::clock_edges != clock_edges_seen) begin
        bench.fail($sformatf("%0d macro clock edges with no report open", macro_activity::clock_edges - clock_edges_seen));
      end
    end
    clock_edges_seen = macro_activity::clock_edges;
  end

  final begin
    $display("FIGURE quiet_gram_edges %0d", quiet_gram_edges);
    $display("FIGURE quiet_clock_edges %0d", quiet_clock_edges);
  end

endmodule
