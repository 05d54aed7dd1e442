module qujing_tb;

  localparam int SCAN_WIDTH = 22;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MATRIX_COUNT = 8'h02;
  localparam logic [7:0] REG_SUBSET = 8'h03;
  localparam logic [7:0] REG_SNR_SCALE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_NODE_COUNT = 8'h09;
  localparam logic [7:0] REG_MATRICES = 8'h0A;

  localparam int START_REFUSED = 0;
  localparam int COUNT_MISMATCH = 1;
  localparam int FRAMING = 2;
  localparam int OVERFLOW = 3;
  localparam int REPORT_OPEN = 8;

  // reset and port timing of the interface
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CORE_FIRST_EDGE = 3;
  localparam int REG_FIRST_EDGE = 3;
  localparam int DONE_LAG = 1;
  localparam int SNAPSHOT_REG_CYCLES = 8;
  localparam int STATUS_REG_CYCLES = 12;
  localparam int REG_ACK_LIMIT = 16;
  localparam int INGEST_LIMIT = 16;
  localparam int READY_WAIT_LIMIT = 24;
  localparam int SNAPSHOT_SWEEP = 10;
  localparam int STATUS_SWEEP = 12;
  localparam int CORE_SWEEP = 12;
  localparam real IDLE_NS = 4000.0;
  localparam int HISTORY_REPORT = 4;

  // vector storage
  localparam int BEAT_SLOTS = 8192;
  localparam int REPORT_SLOTS = 64;
  localparam int WORD_SLOTS = 512;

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
  logic rpt_ready = 1'b0;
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

  // run settings
  string test_name = "random";
  int seed = 1;
  real core_period = 1.01725;
  real reg_period = 16.276;
  real reg_phase = 0.0;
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
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core clock period %.5f ns", core_period);
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int phase_seed;
    clk_reg = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    reg_phase = real'((phase_seed * 7919) % 16276) / 1000.0;
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // vectors
  logic [127:0] beat_mem [BEAT_SLOTS];
  logic [127:0] report_mem [REPORT_SLOTS];
  logic [63:0] expect_mem [WORD_SLOTS];
  logic [63:0] nodes_mem [REPORT_SLOTS];
  int report_count = 0;
  int set_numbers [string];
  int set_number = 0;
  int beat_base [REPORT_SLOTS];
  int word_base [REPORT_SLOTS];

  task automatic load_set(string name);
    int beats;
    int words;
    if (!set_numbers.exists(name)) begin
      set_numbers[name] = set_numbers.num();
    end
    set_number = set_numbers[name];
    foreach (report_mem[i]) begin
      report_mem[i] = '1;
      nodes_mem[i] = '0;
    end
    foreach (beat_mem[i]) begin
      beat_mem[i] = '0;
    end
    foreach (expect_mem[i]) begin
      expect_mem[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".reports.hex"}, report_mem);
    $readmemh({"tests/cases/", name, ".gram.hex"}, beat_mem);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", name, ".nodes.hex"}, nodes_mem);
    report_count = 0;
    beats = 0;
    words = 0;
    while (report_count < REPORT_SLOTS && report_mem[report_count] != '1) begin
      beat_base[report_count] = beats;
      word_base[report_count] = words;
      beats += 16 * matrices_of(report_count);
      words += kept_of(report_count);
      report_count++;
    end
    if (report_count == 0) begin
      fail({"no reports in vector set ", name});
      $finish;
    end
    $display("vector set %s: %0d reports, %0d matrices", name, report_count, words);
  endtask

  function automatic int matrices_of(int r);
    return int'(report_mem[r][95:88]);
  endfunction

  function automatic int kept_of(int r);
    return matrices_of(r) > 20 ? 20 : matrices_of(r);
  endfunction

  function automatic logic [31:0] control_of(int r);
    return {23'd0, report_mem[r][82], 6'd0, report_mem[r][81:80]};
  endfunction

  function automatic logic [31:0] count_of(int r);
    return {27'd0, report_mem[r][100:96]};
  endfunction

  function automatic logic [31:0] subset_of(int r);
    return {16'd0, report_mem[r][79:64]};
  endfunction

  function automatic logic [31:0] snr_of(int r, int rank);
    return {16'd0, report_mem[r][16 * rank +: 16]};
  endfunction

  function automatic bit prune_off_of(int r);
    return report_mem[r][82];
  endfunction

  function automatic longint nodes_of(int r);
    return longint'(nodes_mem[r][31:0]);
  endfunction

  function automatic longint cycles_of(int r);
    return longint'(nodes_mem[r][63:32]);
  endfunction

  // expected report words
  typedef struct packed {
    logic [63:0] word;
    logic [63:0] other;
    logic has_other;
    logic last;
    logic exact_nodes;
    logic [31:0] key;
  } expect_t;

  function automatic expect_t make_expect(logic [63:0] word, logic last, logic exact_nodes);
    expect_t e;
    e.word = word;
    e.other = word;
    e.has_other = 1'b0;
    e.last = last;
    e.exact_nodes = exact_nodes;
    e.key = '1;
    return e;
  endfunction

  function automatic logic [63:0] with_index(logic [63:0] word, int index);
    logic [63:0] w;
    w = word;
    w[4:0] = 5'(index);
    return w;
  endfunction

  // core side state
  longint core_cycle = 0;
  int core_edges = 0;
  logic [128:0] gram_queue [$];
  expect_t expect_queue [$];
  logic [15:0] node_memory [logic [31:0]];
  expect_t start_words [$];
  logic [128:0] start_beats [$];
  bit start_pending = 1'b0;
  bit start_deciding = 1'b0;
  bit start_usable = 1'b0;
  longint fresh_start_cycle = -1;
  longint last_taken_cycle = 0;
  longint last_activity_cycle = 0;
  int rise_earliest = 4;
  int rise_latest = 5;
  bit ingest_active = 1'b0;
  int ready_low_cycles = 0;
  bit rst_seen = 1'b0;
  int core_judge_edges = 0;
  bit reg_judged = 1'b0;
  bit start_taken = 1'b0;
  bit start_accepted = 1'b0;
  int open_reports = 0;
  int ingest_reports = 0;
  bit gram_taken = 1'b0;
  bit last_taken = 1'b0;
  int grace_beats = 0;
  int gram_stall_enter = 0;
  int gram_stall_leave = 100;
  bit gram_stalled = 1'b0;
  int rpt_stall_enter = 0;
  int rpt_stall_leave = 100;
  bit rpt_stalled = 1'b0;
  bit rpt_hold_low = 1'b0;
  bit rpt_waiting = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int done_countdown = 0;
  int word_choice = 0;
  int words_in_report = 0;
  longint nodes_in_report = 0;
  longint last_report_nodes = 0;
  int last_report_words = 0;
  int last_report_choice = 0;
  longint reports_done = 0;
  longint reports_started = 0;
  longint beats_taken = 0;
  longint words_checked = 0;
  longint reg_accesses = 0;
  realtime first_start_time = 0.0;
  realtime last_done_time = 0.0;
  bit core_expect_flags_valid = 1'b1;
  logic [3:0] expect_flags = '0;
  logic [3:0] other_flags = '0;

  // matrix ingest timing
  bit measure_ingest = 1'b0;
  bit matrix_timing = 1'b0;
  int beat_in_matrix = 0;
  longint matrix_offer_cycle = 0;
  int matrix_cycles_worst = 0;
  int matrices_measured = 0;

  // from a random start the port flops may clear only at the third core edge and the first
  // reg edge of the first reset, so outputs are judged from then on
  always @(posedge clk_core) begin
    if (rst_seen && core_judge_edges < 3) begin
      core_judge_edges <= core_judge_edges + 1;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_seen) begin
      reg_judged <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges <= 0;
    end else if (core_edges < 1000) begin
      core_edges <= core_edges + 1;
    end
  end

  task automatic core_flush();
    gram_queue.delete();
    expect_queue.delete();
    start_words.delete();
    start_beats.delete();
    start_pending = 1'b0;
    start_deciding = 1'b0;
    fresh_start_cycle = -1;
    ingest_active = 1'b0;
    ready_low_cycles = 0;
    open_reports = 0;
    ingest_reports = 0;
    gram_taken = 1'b0;
    gram_valid = 1'b0;
    gram_last = 1'b0;
    rpt_waiting = 1'b0;
    done_countdown = 0;
    word_choice = 0;
    words_in_report = 0;
    nodes_in_report = 0;
    beat_in_matrix = 0;
    matrix_timing = 1'b0;
  endtask

  function automatic bit random_percent(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void check_word(expect_t e);
    logic [63:0] seen;
    logic [63:0] want;
    logic [15:0] seen_nodes;
    bit use_other;
    seen = rpt_data;
    use_other = 1'b0;
    if (e.has_other) begin
      if (word_choice == 0) begin
        if (word_matches(seen, e.word, e.exact_nodes)) begin
          word_choice = 1;
        end else if (word_matches(seen, e.other, e.exact_nodes)) begin
          word_choice = 2;
        end
      end
      use_other = word_choice == 2;
    end
    want = use_other ? e.other : e.word;
    if (!word_matches(seen, want, e.exact_nodes)) begin
      fail($sformatf("report word %0d: got %016h, expected %016h%s", words_in_report, seen, want,
                     e.exact_nodes ? "" : " (nodes at most)"));
    end
    if (rpt_last !== e.last) begin
      fail($sformatf("report word %0d: rpt_last %b, expected %b", words_in_report, rpt_last, e.last));
    end
    words_checked++;
    seen_nodes = seen[49:34];

    // the search order is fixed, so a matrix and configuration always cost the same nodes
    if (e.key != '1 && !e.has_other) begin
      if (!node_memory.exists(e.key)) begin
        node_memory[e.key] = seen_nodes;
      end else if (node_memory[e.key] != seen_nodes) begin
        fail($sformatf("report word %0d: %0d nodes, %0d when the same matrix ran before", words_in_report,
                       seen_nodes, node_memory[e.key]));
      end
    end
    nodes_in_report += seen_nodes;
    words_in_report++;
  endfunction

  function automatic bit word_matches(logic [63:0] seen, logic [63:0] want, logic exact_nodes);
    if (exact_nodes) begin
      return seen === want;
    end
    return {seen[63:50], seen[33:0]} === {want[63:50], want[33:0]} && seen[49:34] <= want[49:34];
  endfunction

  // core port driver and monitor
  always @(negedge clk_core) begin
    core_cycle++;
    if (scan_out !== '0 && core_judge_edges >= 3 && !test_mode) begin
      fail($sformatf("scan_out %b in mode func", scan_out));
    end
    if (!rst_core_n) begin
      if (core_judge_edges >= 3 && (gram_ready !== 1'b0 || rpt_valid !== 1'b0 || rpt_done !== 1'b0)) begin
        fail($sformatf("core in reset with gram_ready %b rpt_valid %b rpt_done %b", gram_ready, rpt_valid, rpt_done));
      end
      rpt_start = 1'b0;
      gram_valid = 1'b0;
      gram_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      gram_last = 1'($urandom_range(1));
      gram_taken = 1'b0;
      rpt_ready = 1'($urandom_range(1));
      start_taken = start_pending | start_deciding;
      start_accepted = 1'b0;
      start_pending = 1'b0;
      start_deciding = 1'b0;
      fresh_start_cycle = -1;
    end else begin

      // rpt_done
      if (done_countdown > 0) begin
        done_countdown--;
        if (done_countdown == 0) begin
          if (rpt_done !== 1'b1) begin
            fail("rpt_done missing after the last word");
          end
          report_closed();
        end else if (rpt_done !== 1'b0) begin
          fail("rpt_done before its cycle");
        end
      end else if (rpt_done !== 1'b0) begin
        fail("rpt_done without a completed report");
      end

      // report word held while not ready
      if (rpt_waiting) begin
        if (rpt_valid !== 1'b1 || rpt_data !== held_data || rpt_last !== held_last) begin
          fail($sformatf("report word withdrawn or changed before it was taken: valid %b data %016h last %b, held %016h",
                         rpt_valid, rpt_data, rpt_last, held_data));
        end
      end

      // gram beat taken at the last edge
      last_taken = 1'b0;
      if (gram_taken) begin
        logic [128:0] beat;
        beat = gram_queue.pop_front();
        beats_taken++;
        if (beat[128]) begin
          last_taken = 1'b1;
          last_taken_cycle = core_cycle;
          ingest_active = 1'b0;
          if (ingest_reports > 0) begin
            ingest_reports--;
          end
          beat_in_matrix = 0;
        end else begin
          beat_in_matrix = (beat_in_matrix + 1) % 16;
        end
        if (matrix_timing && beat_in_matrix == 0) begin
          int cycles;
          matrix_timing = 1'b0;
          cycles = int'(core_cycle - matrix_offer_cycle);
          matrices_measured++;
          if (cycles > matrix_cycles_worst) begin
            matrix_cycles_worst = cycles;
          end
        end
      end

      // gram_ready: low with no report open (it may stay high for the cycle after the last
      // beat), rises at the third or fourth edge after a start and at the fourth after an
      // idle gap, then stays high to the end of the report
      if (gram_ready === 1'b1) begin
        if (ingest_reports == 0 && !last_taken) begin
          fail("gram_ready high with no report open for ingest");
        end
        if (fresh_start_cycle >= 0 && core_cycle - fresh_start_cycle < rise_earliest) begin
          fail($sformatf("gram_ready rose at edge %0d after rpt_start, expected %0d", core_cycle - fresh_start_cycle - 1,
                         rise_earliest - 1));
        end
        if (ingest_reports > 0 && !last_taken) begin
          ingest_active = 1'b1;
        end
        ready_low_cycles = 0;
      end else if (gram_ready === 1'b0) begin
        if (ingest_active) begin
          fail("gram_ready fell inside a report");
          ingest_active = 1'b0;
        end
        if (fresh_start_cycle >= 0 && core_cycle - fresh_start_cycle >= rise_latest) begin
          fail($sformatf("gram_ready not high at edge %0d after rpt_start", rise_latest - 1));
        end
        if (ingest_reports > 0) begin
          ready_low_cycles++;
          if (ready_low_cycles == READY_WAIT_LIMIT) begin
            fail($sformatf("gram_ready low for %0d cycles with a report open for ingest", READY_WAIT_LIMIT));
          end
        end
      end else begin
        fail("gram_ready unknown");
      end
      if (gram_ready === 1'b1 || (fresh_start_cycle >= 0 && core_cycle - fresh_start_cycle >= rise_latest)) begin
        fresh_start_cycle = -1;
      end
      if (gram_ready === 1'b1 || rpt_valid === 1'b1 || rpt_done === 1'b1) begin
        last_activity_cycle = core_cycle;
      end

      // report words
      if (rpt_stalled) begin
        rpt_stalled = !random_percent(rpt_stall_leave);
      end else begin
        rpt_stalled = random_percent(rpt_stall_enter);
      end
      rpt_ready = !rpt_stalled && !rpt_hold_low;
      rpt_waiting = 1'b0;
      if (rpt_valid === 1'b1) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("rpt_valid with no word expected (data %016h)", rpt_data));
        end else if (rpt_ready) begin
          expect_t e;
          e = expect_queue.pop_front();
          check_word(e);
          if (rpt_last === 1'b1) begin
            done_countdown = DONE_LAG;
            if (open_reports > 0) begin
              open_reports--;
            end
          end
        end else begin
          rpt_waiting = 1'b1;
          held_data = rpt_data;
          held_last = rpt_last;
        end
      end else if (rpt_valid !== 1'b0) begin
        fail("rpt_valid unknown");
      end

      // a start sampled at edge S is decided in the cycle after S, where a report whose
      // last word transferred at S or S + 1 counts as closed
      rpt_start = 1'b0;
      if (start_deciding) begin
        start_accepted = open_reports < 2 && start_usable;
        if (start_accepted) begin
          if (ingest_reports == 0 && core_cycle - last_taken_cycle > 16) begin
            fresh_start_cycle = core_cycle - 1;
            rise_earliest = 4;
            rise_latest = 5;
            if (core_edges >= 16 && open_reports == 0 && core_cycle - last_activity_cycle >= 32) begin
              rise_earliest = 5;
            end
          end
          open_reports++;
          ingest_reports++;
          reports_started++;
          if (first_start_time == 0.0) begin
            first_start_time = $realtime - core_period;
          end
          while (start_words.size() > 0) begin
            expect_queue.push_back(start_words.pop_front());
          end
          while (start_beats.size() > 0) begin
            gram_queue.push_back(start_beats.pop_front());
          end
        end else begin
          start_words.delete();
          start_beats.delete();
          if (start_usable) begin
            expect_flags[START_REFUSED] = 1'b1;
          end
        end
        start_deciding = 1'b0;
        start_taken = 1'b1;
      end
      if (start_pending) begin
        rpt_start = 1'b1;
        start_usable = core_edges >= CORE_FIRST_EDGE - 1;
        start_pending = 1'b0;
        start_deciding = 1'b1;
      end

      // gram offer
      if (!(gram_valid && !gram_taken)) begin
        if (gram_stalled) begin
          gram_stalled = !random_percent(gram_stall_leave);
        end else begin
          gram_stalled = random_percent(gram_stall_enter);
        end
        if (gram_queue.size() > 0 && !gram_stalled) begin
          gram_valid = 1'b1;
          gram_data = gram_queue[0][127:0];
          gram_last = gram_queue[0][128];
        end else begin
          gram_valid = 1'b0;
          gram_data = {$urandom(), $urandom(), $urandom(), $urandom()};
          gram_last = 1'($urandom_range(1));
        end
      end
      gram_taken = gram_valid && gram_ready;
      if (gram_taken && last_taken && ingest_reports == 0) begin
        grace_beats++;
      end
      if (measure_ingest && gram_taken && beat_in_matrix == 0 && !matrix_timing) begin
        matrix_offer_cycle = core_cycle;
        matrix_timing = 1'b1;
      end
    end
  end

  function automatic void report_closed();
    reports_done++;
    last_done_time = $realtime;
    last_report_nodes = nodes_in_report;
    last_report_words = words_in_report;
    last_report_choice = word_choice;
    nodes_in_report = 0;
    words_in_report = 0;
    word_choice = 0;
  endfunction

  // reset assertion is seen at once
  always @(negedge rst_core_n) begin
    #0.001;
    if (!rst_core_n && core_judge_edges >= 3 && (gram_ready !== 1'b0 || rpt_valid !== 1'b0 || rpt_done !== 1'b0)) begin
      fail("core port flops not cleared as rst_core_n asserted");
    end
  end

  always @(negedge rst_reg_n) begin
    #0.001;
    if (!rst_reg_n && reg_judged && reg_ack !== 1'b0) begin
      fail("reg_ack not cleared as rst_reg_n asserted");
    end
  end

  // register side
  int reg_edges = 0;
  longint reg_cycle = 0;
  bit reg_cmd_pending = 1'b0;
  bit reg_cmd_write = 1'b0;
  logic [7:0] reg_cmd_addr = '0;
  logic [31:0] reg_cmd_wdata = '0;
  logic [31:0] reg_cmd_rdata = '0;
  bit reg_cmd_done = 1'b0;
  int reg_phase_state = 0;
  int reg_wait = 0;
  bit reg_timed = 1'b0;
  longint reg_ack_cycle = 0;
  bit reg_read_done = 1'b0;
  logic [31:0] last_read_data = '0;
  longint reg_release_cycle = 0;
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;

  // register contents as written
  logic [31:0] model_control = 32'h3;
  logic [31:0] model_count = 32'd20;
  logic [31:0] model_subset = 32'hFFFF;
  logic [31:0] model_snr [4] = '{32'h100, 32'h100, 32'h100, 32'h100};

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_edges <= 0;
    end else if (reg_edges < 1000) begin
      reg_edges <= reg_edges + 1;
    end
  end

  always @(negedge clk_reg) begin
    reg_cycle++;
    if (!rst_reg_n) begin
      if (reg_judged && reg_ack !== 1'b0) begin
        fail("reg_ack high in register reset");
      end
      if (reg_read_done && reg_rdata !== last_read_data) begin
        fail($sformatf("reg_rdata %08h in register reset, last value read %08h", reg_rdata, last_read_data));
      end
    end else begin
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen) begin
        fail("reg_ack rose without reg_req");
      end
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req_seen) begin
        fail("reg_ack fell while reg_req was held");
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack unknown");
      end
    end

    if (!rst_reg_n || reg_edges < REG_FIRST_EDGE - 1) begin
      reg_timed = 1'b0;
    end

    // the access and its handshake: reg_ack rises at the edge after the one that samples
    // reg_req, and falls at the edge after the one that samples it low
    case (reg_phase_state)
      0: begin
        if (reg_cmd_pending) begin
          reg_req = 1'b1;
          reg_write = reg_cmd_write;
          reg_addr = reg_cmd_addr;
          reg_wdata = reg_cmd_wdata;
          reg_cmd_pending = 1'b0;
          reg_wait = 0;
          reg_timed = rst_reg_n && reg_edges >= REG_FIRST_EDGE - 1;
          reg_phase_state = 1;
        end
      end
      1: begin
        reg_wait++;
        if (reg_ack === 1'b1) begin
          if (reg_timed && reg_wait != 2) begin
            fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req, expected 2", reg_wait));
          end
          reg_cmd_rdata = reg_rdata;
          reg_accesses++;
          if (!reg_write) begin
            reg_read_done = 1'b1;
            last_read_data = reg_rdata;
          end
          reg_ack_cycle = reg_cycle;
          reg_req = 1'b0;
          reg_wait = 0;
          reg_phase_state = 2;
        end else if (reg_timed && reg_wait >= 2) begin
          fail($sformatf("no reg_ack 2 reg_clk cycles after reg_req, index %02h", reg_addr));
          reg_timed = 1'b0;
        end else if (reg_wait > REG_ACK_LIMIT && rst_reg_n) begin
          fail($sformatf("no reg_ack for index %02h", reg_addr));
          reg_req = 1'b0;
          reg_phase_state = 2;
        end
      end
      default: begin
        reg_wait++;
        if (reg_ack === 1'b0) begin
          if (reg_timed && reg_wait != 2) begin
            fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, expected 2", reg_wait));
          end
          reg_write = 1'($urandom_range(1));
          reg_addr = 8'($urandom());
          reg_wdata = $urandom();
          reg_cmd_done = 1'b1;
          reg_phase_state = 0;
        end else if (reg_timed && reg_wait >= 2) begin
          fail("reg_ack still high 2 reg_clk cycles after reg_req fell");
          reg_timed = 1'b0;
        end else if (reg_wait > REG_ACK_LIMIT) begin
          fail($sformatf("reg_ack held after reg_req fell, index %02h", reg_addr));
          reg_cmd_done = 1'b1;
          reg_phase_state = 0;
        end
      end
    endcase
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
  end

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    reg_cmd_write = write;
    reg_cmd_addr = addr;
    reg_cmd_wdata = wdata;
    reg_cmd_done = 1'b0;
    reg_cmd_pending = 1'b1;
    while (!reg_cmd_done) begin
      @(negedge clk_reg);
    end
    rdata = reg_cmd_rdata;
    if (write) begin
      model_write(addr, wdata);
    end
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] seen;
    reg_read_word(addr, seen);
    if ((seen & mask) !== (want & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", addr, seen, want, mask));
    end
  endtask

  function automatic void model_write(logic [7:0] addr, logic [31:0] wdata);
    case (addr)
      REG_CONTROL: model_control = wdata & 32'h0000_0103;
      REG_MATRIX_COUNT: model_count = wdata & 32'h0000_001F;
      REG_SUBSET: model_subset = wdata & 32'h0000_FFFF;
      REG_SNR_SCALE, REG_SNR_SCALE + 8'd1, REG_SNR_SCALE + 8'd2, REG_SNR_SCALE + 8'd3:
        model_snr[addr - REG_SNR_SCALE] = wdata & 32'h0000_FFFF;
      default: ;
    endcase
  endfunction

  function automatic void model_defaults();
    model_control = 32'h3;
    model_count = 32'd20;
    model_subset = 32'hFFFF;
    foreach (model_snr[i]) begin
      model_snr[i] = 32'h100;
    end
  endfunction

  // configuration readback
  task automatic check_config();
    reg_expect(REG_CONTROL, model_control);
    reg_expect(REG_MATRIX_COUNT, model_count);
    reg_expect(REG_SUBSET, model_subset);
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_SNR_SCALE + 8'(i), model_snr[i]);
    end
  endtask

  task automatic check_id(output int lanes);
    logic [31:0] id;
    reg_read_word(REG_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:16] !== 16'd0 || id[15:8] !== 8'd2 || id[7:4] !== 4'd0 || lanes < 2 || lanes > 6) begin
      fail($sformatf("ID reads %08h", id));
    end
  endtask

  // every index, with writes to read-only and unused ones
  task automatic register_sweep();
    int lanes;
    check_id(lanes);
    for (int i = 0; i < 16; i++) begin
      if (i != REG_STATUS) begin
        reg_write_word(8'(i), $urandom());
      end
    end
    reg_write_word(8'hFF, 32'hFFFF_FFFF);
    reg_write_word(8'h47, 32'hFFFF_FFFF);
    check_id(lanes);
    check_config();
    reg_expect(8'h0B, 32'h0);
    reg_expect(8'h10, 32'h0);
    reg_expect(8'h47, 32'h0);
    reg_expect(8'hFF, 32'h0);
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFF);
    reg_write_word(REG_MATRIX_COUNT, 32'hFFFF_FFFF);
    reg_write_word(REG_SUBSET, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      reg_write_word(REG_SNR_SCALE + 8'(i), 32'hFFFF_FFFF);
    end
    check_config();
    reg_write_word(REG_CONTROL, 32'h0);
    reg_write_word(REG_MATRIX_COUNT, 32'h0);
    reg_write_word(REG_SUBSET, 32'h0);
    for (int i = 0; i < 4; i++) begin
      reg_write_word(REG_SNR_SCALE + 8'(i), 32'h0);
    end
    check_config();
  endtask

  // report control
  task automatic program_report(int r);
    reg_write_word(REG_CONTROL, control_of(r));
    reg_write_word(REG_MATRIX_COUNT, count_of(r));
    reg_write_word(REG_SUBSET, subset_of(r));
    for (int i = 0; i < 4; i++) begin
      reg_write_word(REG_SNR_SCALE + 8'(i), snr_of(r, i));
    end
  endtask

  // stage count matrices of report r from matrix first on, wrapping around
  task automatic stage_report(int r, int first = 0, int count = -1);
    int matrices;
    int words;
    matrices = count < 0 ? matrices_of(r) - first : count;
    words = matrices > 20 ? 20 : matrices;
    for (int m = 0; m < matrices; m++) begin
      int source;
      source = (first + m) % matrices_of(r);
      for (int b = 0; b < 16; b++) begin
        start_beats.push_back({1'b0, beat_mem[beat_base[r] + 16 * source + b]});
      end
      if (m < words) begin
        expect_t e;
        e = make_expect(with_index(expect_mem[word_base[r] + source], m), m == words - 1, prune_off_of(r));
        e.key = 32'(set_number * 4096 + r * 32 + source);
        start_words.push_back(e);
      end
    end
    if (matrices > 0) begin
      start_beats[start_beats.size() - 1][128] = 1'b1;
    end
  endtask

  task automatic start_report(output bit accepted);
    start_taken = 1'b0;
    start_pending = 1'b1;
    while (!start_taken) begin
      @(negedge clk_core);
    end
    accepted = start_accepted;
  endtask

  task automatic run_report(int r);
    bit accepted;
    if (count_of(r) != 32'(kept_of(r))) begin
      expect_flags[COUNT_MISMATCH] = 1'b1;
    end
    stage_report(r);
    start_report(accepted);
    if (!accepted) begin
      fail($sformatf("start of report %0d not accepted", r));
    end
  endtask

  task automatic wait_snapshot();
    repeat (SNAPSHOT_REG_CYCLES) @(negedge clk_reg);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_reports(longint limit);
    longint start;
    start = core_cycle;
    while ((open_reports > 0 || expect_queue.size() > 0 || done_countdown > 0) && rst_core_n) begin
      @(negedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("reports not done after %0d cycles: %0d open, %0d words and %0d beats left",
                       limit, open_reports, expect_queue.size(), gram_queue.size()));
        $finish;
      end
    end
  endtask

  function automatic longint budget_of(int r);
    return 4 * cycles_of(r) + 4000 + 200 * longint'(matrices_of(r));
  endfunction

  task automatic check_status(logic [31:0] want_nodes, logic [31:0] want_matrices);
    repeat (STATUS_REG_CYCLES) @(negedge clk_reg);
    reg_expect(REG_STATUS, {23'd0, 1'b0, 4'd0, expect_flags});
    reg_expect(REG_NODE_COUNT, want_nodes);
    reg_expect(REG_MATRICES, want_matrices);
    if (expect_flags != 4'd0) begin
      reg_write_word(REG_STATUS, 32'h0);
      reg_expect(REG_STATUS, {28'd0, expect_flags});
      reg_write_word(REG_STATUS, {23'd0, 1'b1, 4'd0, expect_flags});
      expect_flags = '0;
      reg_expect(REG_STATUS, 32'h0);
    end
  endtask

  task automatic set_stalls(int gram_enter, int gram_leave, int rpt_enter, int rpt_leave);
    gram_stall_enter = gram_enter;
    gram_stall_leave = gram_leave;
    rpt_stall_enter = rpt_enter;
    rpt_stall_leave = rpt_leave;
  endtask

  // resets
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_flush();
    repeat (cycles) @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge clk_reg);
    #(reg_period / 4.0);
    rst_reg_n = 1'b0;
    model_defaults();
    repeat (cycles) @(negedge clk_reg);
    #(reg_period / 4.0);
    rst_reg_n = 1'b1;
    reg_release_cycle = reg_cycle;
  endtask

  task automatic both_resets(int core_cycles, int reg_cycles);
    fork
      core_reset(core_cycles);
      reg_reset(reg_cycles);
    join
  endtask

  // first usable edge after a release
  task automatic wait_core_usable();
    while (core_edges < CORE_FIRST_EDGE - 1) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_reg_usable();
    while (reg_edges < REG_FIRST_EDGE - 1) begin
      @(negedge clk_reg);
    end
  endtask

  // a SUBSET access raised during a reg reset; its acknowledge comes at edge ack_edge after the release
  task automatic pending_over_reset(bit write, logic [31:0] value, int ack_edge);
    fork
      reg_reset(REG_RESET_CYCLES);
      begin
        @(negedge rst_reg_n);
        repeat (2) @(negedge clk_reg);
        if (write) begin
          reg_write_word(REG_SUBSET, value);
        end else begin
          reg_expect(REG_SUBSET, 32'hFFFF);
        end
      end
    join
    if (reg_ack_cycle != reg_release_cycle + longint'(ack_edge)) begin
      fail($sformatf("reg_ack of a request held over the reset at edge %0d after the release, expected %0d",
                     reg_ack_cycle - reg_release_cycle, ack_edge));
    end
  endtask

  // report sequences
  function automatic int fullest_report(int skip = -1);
    int best;
    best = skip == 0 ? 1 : 0;
    for (int r = 0; r < report_count; r++) begin
      if (r != skip && matrices_of(r) > matrices_of(best)) begin
        best = r;
      end
    end
    return best;
  endfunction

  function automatic int smallest_report();
    int best;
    best = 0;
    for (int r = 0; r < report_count; r++) begin
      if (cycles_of(r) < cycles_of(best) && matrices_of(r) > 0) begin
        best = r;
      end
    end
    return best;
  endfunction

  task automatic finish_group(int last_r, longint limit);
    wait_reports(limit);
    if (prune_off_of(last_r) && last_report_nodes != nodes_of(last_r)) begin
      fail($sformatf("report %0d: %0d nodes, model %0d", last_r, last_report_nodes, nodes_of(last_r)));
    end
    if (last_report_nodes > nodes_of(last_r)) begin
      fail($sformatf("report %0d: %0d nodes, above the unpruned %0d", last_r, last_report_nodes, nodes_of(last_r)));
    end
    check_status(32'(last_report_nodes), 32'(kept_of(last_r)));
  endtask

  task automatic run_set(int pair_percent, int gap_percent, bit reverse = 1'b0);
    int step;
    step = 0;
    while (step < report_count) begin
      bit pair;
      int r;
      int second;
      longint limit;
      r = reverse ? report_count - 1 - step : step;
      second = reverse ? r - 1 : r + 1;
      pair = step + 1 < report_count && random_percent(pair_percent);
      program_report(r);
      run_report(r);
      limit = budget_of(r);
      if (pair) begin
        wait_snapshot();
        wait_core($urandom_range(int'(cycles_of(r))));
        program_report(second);
        run_report(second);
        limit += budget_of(second);
      end
      finish_group(pair ? second : r, limit);
      step += pair ? 2 : 1;
      if (random_percent(gap_percent)) begin
        wait_core($urandom_range(400));
      end
    end
  endtask

  task automatic test_random();
    load_set("random");
    register_sweep();
    set_stalls(10, 40, 15, 40);
    run_set(50, 50);
    run_set(50, 50, 1'b1);
  endtask

  // a pruned report before and after the saturated matrices must cost the same nodes,
  // because the bound tables are rebuilt for every matrix
  task automatic test_extremes();
    set_stalls(5, 60, 10, 60);
    load_set("random");
    program_report(HISTORY_REPORT);
    run_report(HISTORY_REPORT);
    finish_group(HISTORY_REPORT, budget_of(HISTORY_REPORT));
    load_set("extremes");
    run_set(30, 30);
    load_set("saturation");
    run_set(30, 30);
    load_set("random");
    program_report(HISTORY_REPORT);
    run_report(HISTORY_REPORT);
    finish_group(HISTORY_REPORT, budget_of(HISTORY_REPORT));
  endtask

  task automatic test_stalls();
    int a;
    int b;
    int c;
    bit accepted;
    load_set("random");

    // heavy stalls on both streams
    a = fullest_report();
    b = fullest_report(a);
    c = smallest_report();
    set_stalls(40, 25, 60, 15);
    program_report(a);
    run_report(a);
    while (ingest_reports > 0) begin
      @(negedge clk_core);
    end
    wait_snapshot();

    // report b streams with gram_valid held while a is searched
    program_report(b);
    set_stalls(0, 100, 60, 15);
    measure_ingest = 1'b1;
    matrix_cycles_worst = 0;
    matrices_measured = 0;
    run_report(b);
    while (ingest_reports > 0) begin
      @(negedge clk_core);
    end
    measure_ingest = 1'b0;
    $display("gram ingest with valid held: %0d matrices, worst %0d cycles a matrix", matrices_measured, matrix_cycles_worst);
    if (matrices_measured != matrices_of(b) || matrix_cycles_worst > INGEST_LIMIT) begin
      fail($sformatf("gram ingest took %0d cycles for a matrix (limit %0d)", matrix_cycles_worst, INGEST_LIMIT));
    end

    // long hold on rpt_ready
    rpt_hold_low = 1'b1;
    wait_core(3000);
    rpt_hold_low = 1'b0;
    finish_group(b, budget_of(a) + budget_of(b));

    // after an idle gap, beats are offered before the start
    wait_core(600);
    set_stalls(0, 100, 30, 30);
    program_report(c);
    stage_report(c);
    while (start_beats.size() > 0) begin
      gram_queue.push_back(start_beats.pop_front());
    end
    wait_core(40);
    if (count_of(c) != 32'(matrices_of(c))) begin
      expect_flags[COUNT_MISMATCH] = 1'b1;
    end
    start_report(accepted);
    wait_snapshot();

    // back to back behind it
    program_report(b);
    run_report(b);
    finish_group(b, budget_of(b) + budget_of(c));

    // a beat offered in the cycle after gram_last is held as beat 0 of the next report
    wait_core(100);
    program_report(c);
    set_stalls(0, 100, 30, 30);
    run_report(c);
    stage_report(c);
    while (start_beats.size() > 0) begin
      gram_queue.push_back(start_beats.pop_front());
    end
    grace_beats = 0;
    while (ingest_reports > 0) begin
      @(negedge clk_core);
    end
    wait_core(30);
    if (grace_beats != 1 || gram_queue.size() != 16 * matrices_of(c) - 1) begin
      fail($sformatf("%0d beats taken after gram_last, expected exactly one", 16 * matrices_of(c) - gram_queue.size()));
    end
    if (count_of(c) != 32'(matrices_of(c))) begin
      expect_flags[COUNT_MISMATCH] = 1'b1;
    end
    start_report(accepted);
    finish_group(c, 2 * budget_of(c));
  endtask

  task automatic test_starts();
    int r;
    bit accepted;
    load_set("random");
    r = smallest_report();
    set_stalls(10, 50, 10, 50);
    program_report(r);

    // a start one edge early is ignored, the next edge takes it
    core_reset(CORE_RESET_CYCLES);
    while (core_edges < CORE_FIRST_EDGE - 2) begin
      @(negedge clk_core);
    end
    stage_report(r);
    start_report(accepted);
    if (accepted) begin
      fail("bench error: early start taken as accepted");
    end
    run_report(r);
    finish_group(r, budget_of(r));
    check_config();

    // third start while two reports are open
    run_report(r);
    run_report(r);
    stage_report(r);
    start_report(accepted);
    if (accepted) begin
      fail("bench error: third start taken as accepted");
    end
    finish_group(r, 2 * budget_of(r));

    // the report-open bit
    rpt_hold_low = 1'b1;
    run_report(r);
    while (ingest_reports > 0) begin
      @(negedge clk_core);
    end
    repeat (STATUS_REG_CYCLES) @(negedge clk_reg);
    reg_expect(REG_STATUS, 32'(1) << REPORT_OPEN, 32'(1) << REPORT_OPEN);
    rpt_hold_low = 1'b0;
    finish_group(r, budget_of(r));
  endtask

  task automatic test_core_reset();
    int r;
    int s;
    longint target;
    load_set("random");
    r = fullest_report();
    s = smallest_report();
    set_stalls(20, 50, 10, 50);

    // a completed report first, so the status has content
    program_report(s);
    run_report(s);
    finish_group(s, budget_of(s));

    // in ingest
    program_report(r);
    run_report(r);
    target = beats_taken + 20;
    while (beats_taken < target) begin
      @(negedge clk_core);
    end
    core_reset(CORE_RESET_CYCLES);
    wait_core_usable();
    run_report(r);
    check_config();
    finish_group(r, budget_of(r));

    // in search
    run_report(r);
    while (ingest_reports > 0) begin
      @(negedge clk_core);
    end
    wait_core(200);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge rst_core_n);
        reg_expect(REG_SUBSET, model_subset);
      end
    join

    // the open bit falls within 3 reg_clk cycles, and registers work in the core's reset
    repeat (4) @(negedge clk_reg);
    reg_expect(REG_STATUS, 32'h0, 32'(1) << REPORT_OPEN);
    wait_core_usable();
    run_report(r);
    finish_group(r, budget_of(r));

    // in the report stream
    rpt_hold_low = 1'b1;
    run_report(r);
    while (rpt_valid !== 1'b1) begin
      @(negedge clk_core);
    end
    rpt_hold_low = 1'b0;
    @(negedge clk_core);
    rpt_hold_low = 1'b1;
    wait_core(20);
    core_reset(CORE_RESET_CYCLES);
    rpt_hold_low = 1'b0;
    wait_core_usable();
    program_report(s);
    run_report(s);
    finish_group(s, budget_of(s));
  endtask

  task automatic test_reg_reset();
    int r;
    bit accepted;
    longint target;
    load_set("random");
    r = fullest_report();
    set_stalls(20, 50, 20, 50);

    // in ingest, the report keeps its snapshot
    program_report(r);
    run_report(r);
    wait_snapshot();
    target = beats_taken + longint'($urandom_range(1, 16 * matrices_of(r) - 1));
    while (beats_taken < target && ingest_reports > 0) begin
      @(negedge clk_core);
    end
    reg_reset(REG_RESET_CYCLES);
    wait_reg_usable();
    check_config();
    finish_group(r, budget_of(r));

    // in search
    program_report(r);
    run_report(r);
    while (ingest_reports > 0) begin
      @(negedge clk_core);
    end
    reg_reset(REG_RESET_CYCLES);
    wait_reg_usable();
    reg_expect(REG_SUBSET, 32'hFFFF);
    finish_group(r, budget_of(r));

    // accesses pending over the reset are done after it, acknowledged at R4
    reg_write_word(REG_SUBSET, 32'h1234);
    pending_over_reset(1'b1, 32'h00F0, 4);
    reg_expect(REG_SUBSET, 32'h00F0);
    pending_over_reset(1'b0, 32'h0, 4);

    // a start during a reg reset waits for a snapshot of the reset values
    load_set("sweep");
    program_report(0);
    fork
      reg_reset(REG_RESET_CYCLES);
      begin
        @(negedge rst_reg_n);
        wait_core(30);
        stage_report(1);
        start_report(accepted);
      end
    join
    expect_flags[COUNT_MISMATCH] = 1'b1;
    finish_group(1, budget_of(1));

    // next report runs on the defaults
    stage_report(1);
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    finish_group(1, budget_of(1));
  endtask

  task automatic test_snapshot_sweep();
    load_set("sweep");
    set_stalls(0, 100, 0, 100);

    // reg reset at each reg_clk cycle from the start on; the copy cannot be made before the
    // third reg_clk edge after the start, and the core has it within 3 + 3 cycles
    for (int k = 0; k < SNAPSHOT_SWEEP; k++) begin
      bit accepted;
      expect_t e;
      program_report(0);
      stage_report(0);
      e = start_words[0];
      e.other = expect_mem[word_base[1]];
      e.has_other = 1'b1;
      start_words[0] = e;
      start_report(accepted);
      repeat (k) @(negedge clk_reg);
      reg_reset(REG_RESET_CYCLES);
      wait_reg_usable();
      check_config();
      wait_reports(budget_of(1));
      $display("reg reset %0d reg_clk cycles after the start: %s configuration", k,
               last_report_choice == 2 ? "default" : "programmed");
      if (last_report_choice == 2) begin
        expect_flags[COUNT_MISMATCH] = 1'b1;
      end
      if (k <= 1 && last_report_choice != 2) begin
        fail("reg reset before the snapshot copy: report should run on the defaults");
      end
      if (k >= 4 && last_report_choice != 1) begin
        fail("reg reset after the snapshot was taken: report should run as programmed");
      end
      check_status(32'(last_report_nodes), 32'd1);
    end

    // reg reset at each reg_clk cycle after rpt_done: the status transfer is either completed
    // after the reset or cleared by it, never split
    for (int k = 0; k < STATUS_SWEEP; k++) begin
      bit accepted;
      longint done_before;
      logic [31:0] status;
      logic [31:0] nodes;
      logic [31:0] matrices;
      bit reported;
      program_report(0);
      reg_write_word(REG_MATRIX_COUNT, 32'd2);
      stage_report(0);
      done_before = reports_done;
      start_report(accepted);
      while (reports_done == done_before) begin
        @(negedge clk_core);
      end
      repeat (k) @(negedge clk_reg);
      reg_reset(REG_RESET_CYCLES);
      wait_reg_usable();
      repeat (STATUS_REG_CYCLES) @(negedge clk_reg);
      reg_read_word(REG_STATUS, status);
      reg_read_word(REG_NODE_COUNT, nodes);
      reg_read_word(REG_MATRICES, matrices);
      reported = status == 32'h2 && nodes == 32'(last_report_nodes) && matrices == 32'd1;
      $display("reg reset %0d reg_clk cycles after rpt_done: status %08h nodes %0d matrices %0d", k, status, nodes, matrices);
      if (!reported && !(status == 32'h0 && nodes == 32'h0 && matrices == 32'h0)) begin
        fail("status after a reg reset in the status transfer is neither the report's nor the reset values");
      end
      if (k == 0 && !reported) begin
        fail("reg reset before the status transfer: status should arrive after the reset");
      end
      if (k == STATUS_SWEEP - 1 && reported) begin
        fail("reg reset after the status transfer: status should read the reset values");
      end
      reg_write_word(REG_STATUS, 32'hF);
      reg_expect(REG_STATUS, 32'h0);
    end

    // core reset at every fifth core_clk cycle of the snapshot; the next report must take
    // a fresh snapshot
    for (int k = 0; k < CORE_SWEEP; k++) begin
      bit accepted;
      program_report(1);
      stage_report(1);
      start_report(accepted);
      repeat (5 * k) @(negedge clk_core);
      core_reset(CORE_RESET_CYCLES);
      program_report(0);
      wait_core_usable();
      run_report(0);
      finish_group(0, budget_of(0));
    end
  endtask

  task automatic test_both_resets();
    int r;
    bit accepted;
    load_set("sweep");
    set_stalls(10, 50, 10, 50);

    // defaults after the reset at time zero
    check_config();
    stage_report(1);
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    finish_group(1, budget_of(1));

    // both together in mid-traffic
    load_set("random");
    r = fullest_report();
    program_report(r);
    run_report(r);
    wait_snapshot();
    wait_core($urandom_range(100, 3000));
    both_resets(CORE_RESET_CYCLES, REG_RESET_CYCLES);
    wait_reg_usable();
    check_config();
    load_set("sweep");
    wait_core_usable();
    stage_report(1);
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    finish_group(1, budget_of(1));

    // skewed: reg reset inside the core reset, then the reverse
    program_report(0);
    run_report(0);
    wait_core(300);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        repeat (2) @(negedge clk_reg);
        reg_reset(REG_RESET_CYCLES);
      end
    join
    wait_reg_usable();
    wait_core_usable();
    stage_report(1);
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    finish_group(1, budget_of(1));
    program_report(0);
    run_report(0);
    wait_core(200);
    fork
      reg_reset(REG_RESET_CYCLES + 4);
      begin
        wait_core(30);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    wait_core_usable();
    wait_reg_usable();
    check_config();
    stage_report(1);
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    finish_group(1, budget_of(1));

    // with test_mode set each synchronized reset follows its pin
    test_mode = 1'b1;
    pending_over_reset(1'b0, 32'h0, 2);
    core_reset(CORE_RESET_CYCLES);
    wait_core(20);
    program_report(0);
    run_report(0);
    finish_group(0, budget_of(0));
    test_mode = 1'b0;
  endtask

  task automatic test_framing();
    bit accepted;
    load_set("framing");
    set_stalls(10, 50, 10, 50);

    // whole report
    program_report(1);
    run_report(1);
    finish_group(1, budget_of(1));

    // gram_last inside the third matrix drops it; the partial matrix comes after the search
    // of the second has ended
    program_report(0);
    stage_report(0, 0, 3);
    void'(start_words.pop_back());
    begin
      expect_t e;
      e = start_words[1];
      e.last = 1'b1;
      start_words[1] = e;
    end
    repeat (16) void'(start_beats.pop_back());
    start_beats[start_beats.size() - 1][128] = 1'b0;
    expect_flags[FRAMING] = 1'b1;
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    while (gram_queue.size() > 0) begin
      @(negedge clk_core);
    end
    wait_core(4 * int'(cycles_of(0)));
    for (int b = $urandom_range(1, 15); b > 0; b--) begin
      gram_queue.push_back({b == 1, beat_mem[beat_base[0] + 32 + b]});
    end
    wait_reports(budget_of(0));
    check_status(32'(last_report_nodes), 32'd2);

    // gram_last before the programmed count
    program_report(1);
    stage_report(1, 0, 1);
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    wait_reports(budget_of(1));
    check_status(32'(last_report_nodes), 32'd1);

    // the 21st matrix is dropped
    program_report(2);
    run_report(2);
    expect_flags[OVERFLOW] = 1'b1;
    finish_group(2, budget_of(2));

    // gram_last inside the dropped 21st matrix sets OVERFLOW alone
    program_report(2);
    stage_report(2);
    repeat (16 - $urandom_range(1, 15)) void'(start_beats.pop_back());
    start_beats[start_beats.size() - 1][128] = 1'b1;
    expect_flags[OVERFLOW] = 1'b1;
    start_report(accepted);
    finish_group(2, budget_of(2));

    // no complete matrix
    program_report(1);
    start_beats.push_back({1'b1, beat_mem[beat_base[1]]});
    start_words.push_back(make_expect(64'h0, 1'b1, 1'b1));
    expect_flags[FRAMING] = 1'b1;
    expect_flags[COUNT_MISMATCH] = 1'b1;
    start_report(accepted);
    wait_reports(4000);
    check_status(32'd0, 32'd0);
  endtask

  task automatic test_ties();
    load_set("ties");
    set_stalls(10, 50, 20, 50);
    run_set(40, 20);
    load_set("ranks");
    run_set(40, 20);
    load_set("bounds");
    run_set(40, 20);
    run_set(40, 20, 1'b1);
  endtask

  task automatic test_workload();
    int lanes;
    real node_cycles;
    longint nodes;
    realtime idle_start;
    load_set("workload");
    set_stalls(0, 100, 0, 100);
    check_id(lanes);

    program_report(0);
    run_report(0);
    nodes = nodes_of(0);
    for (int r = 1; r < report_count; r++) begin
      wait_snapshot();
      program_report(r);
      while (open_reports > 1) begin
        @(negedge clk_core);
      end
      run_report(r);
      nodes += nodes_of(r);
    end
    wait_reports(longint'(report_count) * budget_of(0));
    node_cycles = (last_done_time - first_start_time) / core_period / real'(nodes);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE node_cycles %.3f", node_cycles);
    if (node_cycles * real'(lanes) / real'(64 + 4 * lanes) > 1.10) begin
      fail($sformatf("%.3f cycles a node at %0d lanes, above 1.10 (64 + 4 LANES) / LANES", node_cycles, lanes));
    end
    $display("FIGURE busy_start_ns %.3f", first_start_time);
    $display("FIGURE busy_end_ns %.3f", last_done_time);
    finish_group(report_count - 1, budget_of(report_count - 1));

    // idle with every clock running
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %.3f", idle_start);
    #(IDLE_NS);
    $display("FIGURE idle_end_ns %.3f", $realtime);
  endtask


  initial begin
    int mixed;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    mixed = seed ^ int'($urandom());
    void'($urandom(mixed));
    $display("test %s seed %0d", test_name, seed);

    // reset from time zero, with a real falling edge
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_seen = 1'b1;
    core_flush();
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
    wait_reg_usable();
    wait_core_usable();

    case (test_name)
      "random": test_random();
      "extremes": test_extremes();
      "stalls": test_stalls();
      "starts": test_starts();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "snapshot_sweep": test_snapshot_sweep();
      "both_resets": test_both_resets();
      "framing": test_framing();
      "ties": test_ties();
      "workload": test_workload();
      default: fail({"unknown test ", test_name});
    endcase
    finished = 1'b1;
    $finish;
  end

  final begin
    $display("%0d reports started, %0d closed, %0d words checked, %0d beats sent, %0d register accesses",
             reports_started, reports_done, words_checked, beats_taken, reg_accesses);
    if (errors == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      if (!finished && errors == 0) begin
        $display("BENCH FAIL at %t: run ended before the test finished", $realtime);
      end
      $display("BENCH FAIL");
    end
  end

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: simulation time limit");
    $finish;
  end

endmodule
