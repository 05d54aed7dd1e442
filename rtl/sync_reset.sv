module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // scan test drives the reset straight from its pin; the select is built from kit cells
  // because synthesis otherwise folds the pin into a consensus term that case analysis on
  // test_mode cannot cut, and the raw reset then reaches every flop in the functional mode
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (synced),
    .Y  (rst_out_n)
  );

endmodule
