package macro_gating;
  longint clock_edges [string];
  longint unknown_edges [string];
  string kinds [string];
endpackage

module macro_edge_probe #(
  parameter string KIND = ""
) (
  input logic clk
);

  string name;

  initial begin
    name = $sformatf("%m");
    macro_gating::kinds[name] = KIND;
    macro_gating::clock_edges[name] = 0;
    macro_gating::unknown_edges[name] = 0;
  end

  // a rise to X from a clock gate with an unknown enable counts as an edge of its own
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      macro_gating::clock_edges[name]++;
    end else begin
      macro_gating::unknown_edges[name]++;
    end
  end

endmodule

// the macro modules keep their names in the RTL and in the netlists
bind fakeram_256x64 macro_edge_probe #(.KIND("fakeram_256x64")) u_edge_probe (.clk);
bind fakeram_256x128 macro_edge_probe #(.KIND("fakeram_256x128")) u_edge_probe (.clk);
bind fakeram7_128x64 macro_edge_probe #(.KIND("fakeram7_128x64")) u_edge_probe (.clk);

module qujing_gating_tb;

  qujing_tb bench ();

  int core_resets = 0;

  always @(negedge bench.rst_core_n) begin
    core_resets++;
  end

  final begin
    $display("GATING core_resets %0d", core_resets);
    foreach (macro_gating::clock_edges[name]) begin
      $display("GATING macro %s %s %0d %0d", name, macro_gating::kinds[name], macro_gating::clock_edges[name],
               macro_gating::unknown_edges[name]);
    end
  end

endmodule
