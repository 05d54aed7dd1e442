`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int PATTERN = 256
);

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
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;

  qujing dut (.*);

  // shift mode runs both clocks at 10 ns from their own ports
  always #5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    string path;
    int file;
    int index;
    int flops;
    int inversions;
    int longest;
    int found;
    int errors;
    int checked;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    foreach (length[k]) begin
      length[k] = -1;
    end
    found = 0;
    while ($fscanf(file, "%d %d %d", index, flops, inversions) == 3) begin
      if (index < 0 || index >= CHAINS || length[index] >= 0) begin
        $fatal(1, "SCAN FAIL: chain %0d in %s is out of range or repeated", index, path);
      end
      length[index] = flops;
      invert[index] = inversions[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN FAIL: %s lists %0d chains, the netlist has %0d scan inputs", path, found, CHAINS);
    end
    longest = 0;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
    end

    // scan_out shows the bit that went in length cycles earlier
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          checked++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ invert[k])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - length[k]] ^ invert[k]);
            end
          end
        end
        scan_in[k] = 1'($urandom);
        sent[k].push_back(scan_in[k]);
      end
    end

    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d shifted bits wrong over %0d chains", errors, checked, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d to %0d flops, %0d bits checked", CHAINS,
             length.min()[0], length.max()[0], checked);
    $finish;
  end

endmodule
