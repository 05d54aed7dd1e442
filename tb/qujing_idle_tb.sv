package gate_watch;
  string names [$];
  logic enables [$];
endpackage

module gate_enable_probe (
  input logic CLK,
  input logic ENA
);

  int index = -1;

  // the enable is taken at the falling edge, half a cycle after its flop has switched
  always @(negedge CLK) begin
    if (index < 0) begin
      index = gate_watch::names.size();
      gate_watch::names.push_back($sformatf("%m"));
      gate_watch::enables.push_back(ENA);
    end
    gate_watch::enables[index] = ENA;
  end

endmodule

// the clock gate cells keep their name in the RTL and in the flattened RTL
bind ICGx2_ASAP7_75t_R gate_enable_probe u_enable_probe (.CLK, .ENA);

module qujing_idle_tb #(
  parameter int CORE_RESET_CYCLES = 64
);

  localparam int SCAN_WIDTH = 22;
  localparam int REG_RESET_CYCLES = 8;
  localparam int GATE_COUNT = 22;

  // root gates are forced open up to C7. The status transfer of a closed report is visible
  // after 12 reg_clk cycles and complete about 3 later.
  localparam int RELEASE_EDGES = 7;
  localparam int CLOSE_REG_CYCLES = 16;

  // a reset this much shorter has its C7 gate enables show the crossings as they stand at
  // C2 of a reset of the full length, which the gates cannot show while they are held open
  localparam int GATE_HOLD_CYCLES = 4;

  localparam int SNAPSHOT_SPAN = 128;
  localparam int STATUS_SPAN = 256;
  localparam int PROBE_CYCLES = 24;
  localparam int IDLE_CYCLES = 1500;
  localparam int WAIT_LIMIT = 20000;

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

  string test_name = "idle";
  int seed = 1;
  real core_period = 0.90422;
  real reg_period = 16.276;
  int errors = 0;
  bit finished = 1'b0;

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

  // idle windows
  int release_edges = 0;
  int open_reports = 0;
  int done_reg_edges = CLOSE_REG_CYCLES;
  bit quiet = 1'b0;
  longint quiet_cycles = 0;
  longint core_cycle = 0;
  longint done_cycle = 0;
  bit closing = 1'b0;
  int close_worst = 0;

  always @(negedge clk_reg) begin
    if (done_reg_edges < CLOSE_REG_CYCLES) begin
      done_reg_edges++;
    end
  end

  always @(negedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      release_edges = 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges++;
    end
    quiet = rst_core_n && release_edges >= RELEASE_EDGES && open_reports == 0 && done_reg_edges >= CLOSE_REG_CYCLES;
  end

  always @(posedge clk_core) begin
    bit all_closed;
    all_closed = 1'b1;
    foreach (gate_watch::enables[i]) begin
      if (gate_watch::enables[i] !== 1'b0) begin
        all_closed = 1'b0;
        if (quiet) begin
          fail($sformatf("clock gate %s enable %b in idle", gate_watch::names[i], gate_watch::enables[i]));
        end
      end
    end
    if (quiet) begin
      quiet_cycles++;
    end
    if (closing && all_closed) begin
      closing = 1'b0;
      if (int'(core_cycle - done_cycle) > close_worst) begin
        close_worst = int'(core_cycle - done_cycle);
      end
    end
  end

  // report stream
  logic [127:0] beat_mem [32];
  logic [127:0] report_mem [2];
  logic [63:0] expect_mem [2];
  logic [128:0] beat_queue [$];
  logic [64:0] word_queue [$];
  bit beat_taken = 1'b0;
  bit word_seen = 1'b0;
  bit done_due = 1'b0;
  bit words_exact = 1'b0;
  logic [15:0] last_nodes = '0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      beat_queue.delete();
      word_queue.delete();
      beat_taken = 1'b0;
      gram_valid = 1'b0;
      done_due = 1'b0;
    end else begin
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
        done_reg_edges = 0;
        done_cycle = core_cycle;
        closing = 1'b1;
      end else if (rpt_done !== 1'b0) begin
        fail("rpt_done without a last word");
      end
      if (rpt_valid === 1'b1 && rpt_ready) begin
        if (word_queue.size() == 0) begin
          fail($sformatf("unexpected report word %016h", rpt_data));
        end else begin
          logic [64:0] want;
          want = word_queue.pop_front();
          if (rpt_last !== want[64] || {rpt_data[63:50], rpt_data[33:0]} !== {want[63:50], want[33:0]}
              || rpt_data[49:34] > want[49:34] || (words_exact && rpt_data[49:34] !== want[49:34])) begin
            fail($sformatf("report word %016h last %b, expected %016h last %b", rpt_data, rpt_last, want[63:0], want[64]));
          end
          last_nodes = rpt_data[49:34];
          done_due = rpt_last === 1'b1;
        end
      end
      if (beat_queue.size() > 0) begin
        gram_valid = 1'b1;
        gram_data = beat_queue[0][127:0];
        gram_last = beat_queue[0][128];
      end else begin
        gram_valid = 1'b0;
      end
      beat_taken = gram_valid && gram_ready === 1'b1;
    end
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

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] seen;
    reg_access(1'b0, addr, 32'h0, seen);
    if ((seen & mask) !== (want & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h", addr, seen, want & mask));
    end
  endtask

  task automatic program_report();
    reg_write_word(REG_CONTROL, {23'd0, report_mem[0][82], 6'd0, report_mem[0][81:80]});
    reg_write_word(REG_MATRIX_COUNT, {27'd0, report_mem[0][100:96]});
    reg_write_word(REG_SUBSET, {16'd0, report_mem[0][79:64]});
    for (int rank = 0; rank < 4; rank++) begin
      reg_write_word(REG_SNR_SCALE + 8'(rank), {16'd0, report_mem[0][16 * rank +: 16]});
    end
  endtask

  task automatic start_report();
    @(negedge clk_core);
    rpt_start = 1'b1;
    open_reports++;
    @(negedge clk_core);
    rpt_start = 1'b0;
  endtask

  // the one matrix of the first report of the sweep set
  task automatic send_matrix();
    for (int beat = 0; beat < 16; beat++) begin
      beat_queue.push_back({beat == 15, beat_mem[beat]});
    end
    word_queue.push_back({1'b1, expect_mem[0]});
  endtask

  // a lone beat with gram_last gives no complete matrix and one word of 0
  task automatic send_empty();
    beat_queue.push_back({1'b1, beat_mem[0]});
    word_queue.push_back({1'b1, 64'h0});
  endtask

  task automatic wait_closed();
    int waited;
    waited = 0;
    while ((open_reports > 0 || done_due) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("report not closed after %0d cycles", WAIT_LIMIT));
      $finish;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // released a quarter cycle after a falling edge, so C1 is the next rising edge
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    open_reports = 0;
    done_reg_edges = CLOSE_REG_CYCLES;
    closing = 1'b0;
    repeat (cycles) @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
  endtask

  // gates open only through rpt_start, so port noise outside a report must leave them closed
  task automatic idle_noise(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      gram_valid = 1'($urandom_range(1));
      gram_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      gram_last = 1'($urandom_range(1));
      rpt_ready = 1'($urandom_range(1));
    end
    @(negedge clk_core);
    gram_valid = 1'b0;
    rpt_ready = 1'b1;
  endtask

  task automatic idle_registers(logic [31:0] flags, logic [31:0] matrices);
    reg_expect(REG_STATUS, flags);
    reg_expect(REG_MATRICES, matrices);
    reg_expect(REG_NODE_COUNT, {16'd0, last_nodes});
    if (flags != 32'h0) begin
      reg_write_word(REG_STATUS, flags);
      reg_expect(REG_STATUS, 32'h0);
    end
  endtask

  task automatic test_idle();
    words_exact = 1'b0;

    // after the power-on reset, and with register traffic
    wait_core(40);
    program_report();

    // one report, then idle with port noise and register reads
    start_report();
    send_matrix();
    wait_closed();
    wait_core(400);
    fork
      idle_noise(IDLE_CYCLES);
      idle_registers(32'h0, 32'd1);
    join

    // two reports open at once
    start_report();
    send_matrix();
    wait_core(200);
    start_report();
    send_matrix();
    wait_closed();
    wait_core(400);
    idle_registers(32'h0, 32'd1);

    // a report with no complete matrix sets FRAMING and COUNT_MISMATCH
    start_report();
    send_empty();
    wait_closed();
    wait_core(400);
    idle_registers(32'h6, 32'd0);

    // core reset in the search, then idle from C7
    start_report();
    send_matrix();
    while (beat_queue.size() > 0) begin
      @(negedge clk_core);
    end
    wait_core(100);
    core_reset(CORE_RESET_CYCLES);
    wait_core(RELEASE_EDGES + IDLE_CYCLES);
    reg_expect(REG_STATUS, 32'h0, 32'h100);

    // and a report after it
    start_report();
    send_matrix();
    wait_closed();
    wait_core(400);
    idle_registers(32'h0, 32'd1);
  endtask

  // core resets in every cycle of a snapshot transfer and of a status transfer
  task automatic test_reset_sweep();
    int lengths [2];
    lengths[0] = CORE_RESET_CYCLES;
    lengths[1] = CORE_RESET_CYCLES - GATE_HOLD_CYCLES;
    words_exact = 1'b0;
    foreach (lengths[l]) begin
      for (int k = 0; k < SNAPSHOT_SPAN; k++) begin
        start_report();
        wait_core(k);
        core_reset(lengths[l]);
        wait_core(RELEASE_EDGES + PROBE_CYCLES);
      end
      for (int k = 0; k < STATUS_SPAN; k++) begin
        start_report();
        send_empty();
        wait_closed();
        wait_core(k);
        core_reset(lengths[l]);
        wait_core(RELEASE_EDGES + PROBE_CYCLES);
      end
    end

    // the block still runs a report as programmed
    reg_write_word(REG_STATUS, 32'hF);
    program_report();
    start_report();
    send_matrix();
    wait_closed();
    wait_core(400);
    idle_registers(32'h0, 32'd1);
  endtask

  initial begin
    int mixed;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    mixed = seed ^ int'($urandom());
    void'($urandom(mixed));
    $readmemh("tests/cases/sweep.gram.hex", beat_mem);
    $readmemh("tests/cases/sweep.reports.hex", report_mem);
    $readmemh("tests/cases/sweep.expect.hex", expect_mem);
    $display("test %s seed %0d, core reset %0d cycles", test_name, seed, CORE_RESET_CYCLES);

    // both resets from time zero, the core's at its minimum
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

    case (test_name)
      "idle": test_idle();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    if (gate_watch::names.size() != GATE_COUNT) begin
      fail($sformatf("%0d clock gates probed, expected %0d", gate_watch::names.size(), GATE_COUNT));
    end
    if (quiet_cycles == 0) begin
      fail("no idle cycle checked");
    end
    finished = 1'b1;
    $finish;
  end

  final begin
    $display("%0d clock gates, %0d idle cycles checked, all closed at most %0d cycles after rpt_done",
             gate_watch::names.size(), quiet_cycles, close_worst);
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
    #3ms;
    fail("watchdog: simulation time limit");
    $finish;
  end

endmodule
