// Runs every report of one vector set of tests/cases (+set=NAME) through the ports of the
// design, one report at a time, and checks every result word against the reference model.
// The design's bench reads only its own sets, so a set added later runs here.
module qujing_vectors_tb #(
  parameter int LANES = 2
);

  localparam int SCAN_WIDTH = 22;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 8;
  localparam int REPORT_SLOTS = 64;
  localparam int BEAT_SLOTS = 4096;
  localparam int WORD_SLOTS = 1024;
  localparam int WAIT_LIMIT = 400000;

  localparam logic [7:0] REG_ID = 8'h00;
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

  qujing #(
    .LANES (LANES)
  ) dut (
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

  string set_name = "";
  int seed = 1;
  real core_period = 0.90422;
  real reg_period = 16.276;
  int errors = 0;
  bit finished = 1'b0;
  int words_checked = 0;
  int reports_closed = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, text);
    if (errors >= 8) begin
      $finish;
    end
  endfunction

  // clocks; the seed sets the phase of reg_clk against the core clock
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

  // vector set
  logic [127:0] report_mem [REPORT_SLOTS];
  logic [127:0] beat_mem [BEAT_SLOTS];
  logic [63:0] expect_mem [WORD_SLOTS];

  // Gram and report streams
  logic [128:0] beat_queue [$];
  logic [65:0] word_queue [$];
  bit beat_taken = 1'b0;
  bit done_due = 1'b0;
  int open_reports = 0;
  logic [31:0] report_nodes = '0;

  always @(negedge clk_core) begin
    if (beat_taken) begin
      void'(beat_queue.pop_front());
    end
    if (done_due) begin
      done_due = 1'b0;
      if (rpt_done !== 1'b1) begin
        fail("rpt_done missing after the last word");
      end
      if (open_reports > 0) begin
        open_reports--;
      end
      reports_closed++;
    end else if (rpt_done !== 1'b0) begin
      fail($sformatf("rpt_done %b without a last word", rpt_done));
    end
    if (rpt_valid === 1'b1 && rpt_ready) begin
      if (word_queue.size() == 0) begin
        fail($sformatf("unexpected report word %016h", rpt_data));
      end else begin
        logic [65:0] want;
        want = word_queue.pop_front();
        // the node field [49:34] is exact with prune disable set, and an upper bound otherwise
        if (rpt_last !== want[64] || {rpt_data[63:50], rpt_data[33:0]} !== {want[63:50], want[33:0]}
            || rpt_data[49:34] > want[49:34] || (want[65] && rpt_data[49:34] !== want[49:34])) begin
          fail($sformatf("report word %016h last %b, expected %016h last %b%s", rpt_data, rpt_last, want[63:0],
                         want[64], want[65] ? "" : " (nodes at most)"));
        end
        words_checked++;
        report_nodes += 32'(rpt_data[49:34]);
        done_due = rpt_last === 1'b1;
      end
    end else if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
      fail("rpt_valid unknown");
    end
    if (beat_queue.size() > 0) begin
      gram_valid = 1'b1;
      gram_data = beat_queue[0][127:0];
      gram_last = beat_queue[0][128];
    end else begin
      gram_valid = 1'b0;
      gram_last = 1'b0;
    end
    beat_taken = gram_valid && gram_ready === 1'b1;
  end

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

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want);
    logic [31:0] seen;
    reg_access(1'b0, addr, 32'h0, seen);
    if (seen !== want) begin
      fail($sformatf("register %02h reads %08h, expected %08h", addr, seen, want));
    end
  endtask

  // one report: its settings, its start, its beats and the words that it must give
  task automatic run_report(int number, ref int beat, ref int word);
    logic [127:0] line;
    int sent;
    int kept;
    line = report_mem[number];
    sent = int'(line[95:88]);
    kept = sent > 20 ? 20 : sent;
    reg_write_word(REG_CONTROL, {23'd0, line[82], 6'd0, line[81:80]});
    reg_write_word(REG_MATRIX_COUNT, {27'd0, line[100:96]});
    reg_write_word(REG_SUBSET, {16'd0, line[79:64]});
    for (int rank = 0; rank < 4; rank++) begin
      reg_write_word(REG_SNR_SCALE + 8'(rank), {16'd0, line[16 * rank +: 16]});
    end
    report_nodes = '0;
    @(negedge clk_core);
    rpt_start = 1'b1;
    open_reports++;
    @(negedge clk_core);
    rpt_start = 1'b0;
    for (int b = 0; b < 16 * sent; b++) begin
      beat_queue.push_back({b == 16 * sent - 1, beat_mem[beat + b]});
    end
    for (int w = 0; w < kept; w++) begin
      word_queue.push_back({line[82], w == kept - 1, expect_mem[word + w]});
    end
    beat += 16 * sent;
    word += kept;
    wait_closed(number);
    // the status transfer of the close is complete about 15 reg_clk cycles after rpt_done
    repeat (20) @(negedge clk_reg);
    reg_expect(REG_MATRICES, 32'(kept));
    // nodes spent on the report: the sum of the node fields of its words
    reg_expect(REG_NODE_COUNT, report_nodes);
    // OVERFLOW [3] after a 21st matrix, COUNT_MISMATCH [1] where M differs from MATRIX_COUNT
    reg_expect(REG_STATUS, {28'd0, sent > 20, 1'b0, line[103:96] != 8'(kept), 1'b0});
    reg_write_word(REG_STATUS, 32'hF);
  endtask

  task automatic wait_closed(int number);
    int waited;
    waited = 0;
    while ((open_reports > 0 || done_due) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("report %0d not closed after %0d cycles", number, WAIT_LIMIT));
      $finish;
    end
    if (word_queue.size() != 0) begin
      fail($sformatf("report %0d closed with %0d words missing", number, word_queue.size()));
      word_queue.delete();
    end
  endtask

  initial begin
    int mixed;
    int reports;
    int beat;
    int word;
    logic [31:0] id;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("set=%s", set_name)) begin
      fail("no vector set given (+set=NAME)");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    mixed = seed ^ int'($urandom());
    void'($urandom(mixed));
    foreach (report_mem[i]) begin
      report_mem[i] = '1;
    end
    $readmemh({"tests/cases/", set_name, ".reports.hex"}, report_mem);
    $readmemh({"tests/cases/", set_name, ".gram.hex"}, beat_mem);
    $readmemh({"tests/cases/", set_name, ".expect.hex"}, expect_mem);
    reports = 0;
    while (reports < REPORT_SLOTS && report_mem[reports] !== '1) begin
      reports++;
    end
    $display("set %s, %0d reports, seed %0d, %0d lanes", set_name, reports, seed, LANES);
    if (reports == 0) begin
      fail({"no report read from tests/cases/", set_name, ".reports.hex"});
      $finish;
    end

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
    repeat (3) @(negedge clk_reg);
    reg_access(1'b0, REG_ID, 32'h0, id);
    if (int'(id[3:0]) != LANES) begin
      fail($sformatf("ID reads %0d lanes, the bench built %0d", id[3:0], LANES));
    end

    beat = 0;
    word = 0;
    for (int number = 0; number < reports; number++) begin
      run_report(number, beat, word);
    end
    if (words_checked != word || reports_closed != reports) begin
      fail($sformatf("%0d words checked of %0d, %0d reports closed of %0d", words_checked, word, reports_closed,
                     reports));
    end
    finished = 1'b1;
    $finish;
  end

  final begin
    $display("%0d reports closed, %0d words checked", reports_closed, words_checked);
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
    #20ms;
    fail("watchdog: simulation time limit");
    $finish;
  end

endmodule
