module projection_lane (
  input  logic               clk,

  input  logic signed [20:0] operand_re,
  input  logic signed [20:0] operand_im,
  input  logic signed [15:0] coefficient_re,
  input  logic signed [15:0] coefficient_im,

  output logic signed [37:0] product_re,
  output logic signed [37:0] product_im
);

  logic signed [20:0] x_re;
  logic signed [20:0] x_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;

  logic signed [31:0] re_low;
  logic signed [31:0] re_high;
  logic signed [31:0] im_low;
  logic signed [31:0] im_high;

  // operand registers
  always_ff @(posedge clk) begin
    x_re <= operand_re;
    x_im <= operand_im;
    v_re <= coefficient_re;
    v_im <= coefficient_im;
  end

  // half products by coefficient byte
  always_ff @(posedge clk) begin
    re_low <= x_re * $signed({1'b0, v_re[7:0]}) - x_im * $signed({1'b0, v_im[7:0]});
    re_high <= x_re * $signed(v_re[15:8]) - x_im * $signed(v_im[15:8]);
    im_low <= x_re * $signed({1'b0, v_im[7:0]}) + x_im * $signed({1'b0, v_re[7:0]});
    im_high <= x_re * $signed(v_im[15:8]) + x_im * $signed(v_re[15:8]);
  end

  // product
  always_ff @(posedge clk) begin
    product_re <= 38'(re_low) + (38'(re_high) <<< 8);
    product_im <= 38'(im_low) + (38'(im_high) <<< 8);
  end

endmodule
