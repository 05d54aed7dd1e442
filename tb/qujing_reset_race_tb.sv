module qujing_reset_race_tb;

  localparam int SCAN_WIDTH = 22;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 8;
  localparam int REG_USABLE_CYCLES = 4;
  localparam int STATUS_REG_CYCLES = 16;
  localparam int WAIT_LIMIT = 40000;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MATRIX_COUNT = 8'h02;
  localparam logic [7:0] REG_SUBSET = 8'h03;
  localparam logic [7:0] REG_SNR_SCALE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_NODE_COUNT = 8'h09;
  localparam logic [7:0] REG_MATRICES = 8'h0A;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [127:0] gram_data = '0;
  logic gram_valid = 1'b0;
  logic gram_last = 1'b0;
  wire gram_ready;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire rpt_last;
  logic rpt_ready = 1'b1;
  logic rpt_start = 1'b0;
  wire rpt_done;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  qujing dut (
    .clk_core,
    .rst_core_n,
    .clk_reg,
    .rst_reg_n,
    .gram_data,
    .gram_valid,
    .gram_last,
    .gram_ready,
    .rpt_data,
    .rpt_valid,
    .rpt_last,
    .rpt_ready,
    .rpt_start,
    .rpt_done,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .scan_in,
    .scan_out,
    .scan_en,
    .test_mode
  );

  real core_period = 0.90422;
  real reg_period = 16.276;
  int errors = 0;
  bit finished = 1'b0;
  int injected = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, text);
    if (errors >= 8) begin
      $finish;
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    #(real'((phase_seed * 7919) % 16276) / 1000.0);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // copies and acknowledges of both crossings
  logic snapshot_copied = 1'b0;
  logic status_copied = 1'b0;
  logic snapshot_ack_before = 1'b0;
  logic status_ack_before = 1'b0;
  int snapshot_acks = 0;
  int status_acks = 0;

  // an acknowledge that the core can see must come with a copy at the same edge
  always @(posedge clk_reg) begin
    snapshot_copied = dut.u_register_port.snapshot_load;
    status_copied = dut.u_register_port.status_load;
  end

  always @(negedge clk_reg) begin
    if (dut.u_register_port.snapshot_ack === 1'b1 && snapshot_ack_before !== 1'b1) begin
      snapshot_acks++;
      if (snapshot_copied !== 1'b1) begin
        fail("snapshot acknowledge rose at an edge that made no copy");
      end
    end
    if (dut.u_register_port.status_ack === 1'b1 && status_ack_before !== 1'b1) begin
      status_acks++;
      if (status_copied !== 1'b1) begin
        fail("status acknowledge rose at an edge that made no copy");
      end
    end
    snapshot_ack_before = dut.u_register_port.snapshot_ack;
    status_ack_before = dut.u_register_port.status_ack;
  end

  // streams, sampled half a cycle ahead of the edge that transfers
  logic [127:0] beat_mem [32];
  logic [63:0] words [$];
  int reports_done = 0;

  always @(negedge clk_core) begin
    if (rpt_valid === 1'b1 && rpt_ready) begin
      words.push_back(rpt_data);
    end
    if (rpt_done === 1'b1) begin
      reports_done++;
    end
  end

  task automatic send_matrix();
    @(negedge clk_core);
    for (int beat = 0; beat < 16; beat++) begin
      gram_valid = 1'b1;
      gram_data = beat_mem[beat];
      gram_last = beat == 15;
      while (gram_ready !== 1'b1) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
    end
    gram_valid = 1'b0;
    gram_last = 1'b0;
  endtask

  // register port, four-phase
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 32);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
    if (waited >= 32) begin
      fail($sformatf("register access %02h not acknowledged", addr));
    end
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // two settings that differ from each other and from the reset values
  task automatic program_setting(int setting);
    if (setting == 0) begin
      reg_write_word(REG_CONTROL, 32'h0000_0000);
      reg_write_word(REG_SUBSET, 32'h0000_000F);
      reg_write_word(REG_SNR_SCALE, 32'h0000_0080);
    end else begin
      reg_write_word(REG_CONTROL, 32'h0000_0001);
      reg_write_word(REG_SUBSET, 32'h0000_0F00);
      reg_write_word(REG_SNR_SCALE, 32'h0000_0200);
    end
    reg_write_word(REG_MATRIX_COUNT, 32'd1);
  endtask

  task automatic start_report();
    @(negedge clk_core);
    rpt_start = 1'b1;
    @(negedge clk_core);
    rpt_start = 1'b0;
  endtask

  task automatic wait_done(int count);
    int waited;
    waited = 0;
    while (reports_done < count && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail("report not closed");
      $finish;
    end
  endtask

  // one report of one matrix, its words returned
  task automatic run_report(output logic [63:0] result [$]);
    int done_before;
    done_before = reports_done;
    words.delete();
    start_report();
    send_matrix();
    wait_done(done_before + 1);
    result = words;
  endtask

  task automatic reg_reset();
    @(negedge clk_reg);
    #(reg_period / 4.0);
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge clk_reg);
    #(reg_period / 4.0);
    rst_reg_n = 1'b1;
    repeat (REG_USABLE_CYCLES) @(negedge clk_reg);
  endtask

  // Asserts rst_reg_n lead ns before the edge that copies (the request synchronized, the
  // acknowledge low), and lets the acknowledge take the reset one edge later than the rest
  // of the register domain, as a late branch of the reset tree can in the layout.
  task automatic reset_at_copy(bit status_side, real lead);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (waited < 4096 && !(status_side ? (dut.u_register_port.status_req_sync === 1'b1 && dut.u_register_port.status_ack === 1'b0)
                                              : (dut.u_register_port.snapshot_req_sync === 1'b1 && dut.u_register_port.snapshot_ack === 1'b0)));
    if (waited >= 4096) begin
      fail("no copy edge found");
      return;
    end
    #(reg_period / 2.0 - lead);
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    #(core_period / 8.0);
    if (status_side) begin
      force dut.u_register_port.status_ack = 1'b1;
    end else begin
      force dut.u_register_port.snapshot_ack = 1'b1;
    end
    injected++;
    @(negedge clk_reg);
    if (status_side) begin
      release dut.u_register_port.status_ack;
    end else begin
      release dut.u_register_port.snapshot_ack;
    end
    repeat (REG_RESET_CYCLES - 1) @(negedge clk_reg);
    #(reg_period / 4.0);
    rst_reg_n = 1'b1;
    repeat (REG_USABLE_CYCLES) @(negedge clk_reg);
  endtask

  function automatic bit same_words(logic [63:0] seen [$], logic [63:0] want [$]);
    if (seen.size() != want.size()) begin
      return 1'b0;
    end
    foreach (seen[i]) begin
      if (seen[i] !== want[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  real leads [3] = '{0.1, 1.0, 4.0};

  initial begin
    logic [63:0] words_first [$];
    logic [63:0] words_second [$];
    logic [63:0] words_reset [$];
    logic [63:0] result [$];
    logic [31:0] status;
    logic [31:0] nodes;
    logic [31:0] matrices;
    logic [31:0] second_nodes;
    $timeformat(-9, 3, " ns", 0);
    $readmemh("tests/cases/sweep.gram.hex", beat_mem);

    // both resets from time zero
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge clk_reg);
        #(reg_period / 4.0);
        rst_reg_n = 1'b1;
      end
    join
    repeat (REG_USABLE_CYCLES) @(negedge clk_reg);

    // the words of each setting, with no reset in the way
    program_setting(0);
    run_report(words_first);
    program_setting(1);
    run_report(words_second);
    repeat (STATUS_REG_CYCLES) @(negedge clk_reg);
    reg_read_word(REG_NODE_COUNT, second_nodes);
    reg_reset();
    run_report(words_reset);
    if (same_words(words_first, words_second) || same_words(words_first, words_reset)) begin
      fail("the first setting's words equal the second's or the reset values'");
    end
    if (second_nodes == 32'd0) begin
      fail("the second setting's report counts no node");
    end

    // register reset at the snapshot copy: the report runs as programmed or on the reset
    // values, never with the copy of the report before
    foreach (leads[i]) begin
      program_setting(0);
      run_report(result);
      if (!same_words(result, words_first)) begin
        fail("report of the first setting differs from its reference");
      end
      program_setting(1);
      fork
        run_report(result);
        reset_at_copy(1'b0, leads[i]);
      join
      if (same_words(result, words_second)) begin
        $display("reset %.1f ns before the snapshot copy: report as programmed", leads[i]);
      end else if (same_words(result, words_reset)) begin
        $display("reset %.1f ns before the snapshot copy: report on the reset values", leads[i]);
      end else if (same_words(result, words_first)) begin
        fail($sformatf("reset %.1f ns before the snapshot copy: report ran with the settings of the report before", leads[i]));
      end else begin
        fail($sformatf("reset %.1f ns before the snapshot copy: report words match no setting", leads[i]));
      end
    end

    // register reset at the status copy: the close arrives after the reset or is cleared
    // by it, never split
    foreach (leads[i]) begin
      program_setting(1);
      reg_write_word(REG_STATUS, 32'hF);
      fork
        run_report(result);
        reset_at_copy(1'b1, leads[i]);
      join
      repeat (STATUS_REG_CYCLES) @(negedge clk_reg);
      reg_read_word(REG_STATUS, status);
      reg_read_word(REG_NODE_COUNT, nodes);
      reg_read_word(REG_MATRICES, matrices);
      $display("reset %.1f ns before the status copy: status %08h nodes %0d matrices %0d", leads[i], status, nodes, matrices);
      if (!(status[3:0] == 4'h0 && nodes == second_nodes && matrices == 32'd1)
          && !(status[3:0] == 4'h0 && nodes == 32'd0 && matrices == 32'd0)) begin
        fail($sformatf("reset %.1f ns before the status copy: status neither the report's nor the reset values", leads[i]));
      end
    end

    if (injected != 2 * $size(leads)) begin
      fail($sformatf("%0d late acknowledges injected, expected %0d", injected, 2 * $size(leads)));
    end
    finished = 1'b1;
    $finish;
  end

  final begin
    $display("%0d snapshot and %0d status acknowledges checked, %0d late acknowledges injected",
             snapshot_acks, status_acks, injected);
    if (errors == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      if (!finished && errors == 0) begin
        $display("BENCH FAIL at %t: run ended before the test finished", $realtime);
      end
      $display("BENCH FAIL");
    end
  end

  initial begin
    #2ms;
    fail("watchdog: simulation time limit");
    $finish;
  end

endmodule
