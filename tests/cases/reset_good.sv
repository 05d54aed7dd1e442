module qujing (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [127:0] gram_data,
  input  logic         gram_valid,
  input  logic         gram_last,
  output logic         gram_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  output logic         rpt_last,
  input  logic         rpt_ready,
  input  logic         rpt_start,
  output logic         rpt_done,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic [1:0] core_sync;
  logic [1:0] reg_sync;
  logic       core_rst_n;
  logic       reg_rst_n;
  logic [7:0] chain_tail;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync <= '0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_sync <= '0;
    end else begin
      reg_sync <= {reg_sync[0], 1'b1};
    end
  end

  assign core_rst_n = core_sync[1];
  assign reg_rst_n = reg_sync[1];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gram_ready <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_done <= 1'b0;
    end else begin
      gram_ready <= gram_valid;
      rpt_valid <= rpt_start;
      rpt_done <= rpt_valid & rpt_ready;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rpt_last <= 1'b0;
    end else begin
      rpt_last <= gram_last;
    end
  end

  always_ff @(posedge clk_core) begin
    chain_tail <= scan_in;
    rpt_data <= gram_data[63:0];
    reg_rdata <= reg_wdata;
  end

  assign scan_out = chain_tail & {8{scan_en}};

endmodule
