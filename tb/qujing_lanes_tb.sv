// The design's bench around the design built at another LANES setting (2 to 6)
module qujing_lanes_tb #(
  parameter int LANES = 2
);

  qujing_tb bench ();
  defparam bench.dut.LANES = LANES;

endmodule
