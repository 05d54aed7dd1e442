module gram_ingest (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         clock_enable,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] gram_data,
  input  logic         gram_valid,
  input  logic         gram_last,
  output logic         gram_ready,

  input  logic         ingest_open,
  input  logic         ingest_buffer,
  output logic         ingest_end,
  output logic [4:0]   matrices_written,
  output logic         framing_event,
  output logic         overflow_event,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [511:0] read_data,

  output logic         clock_request
);

  localparam int MAX_MATRICES = 20;

  typedef enum logic [1:0] {
    ACTIVE,
    DRAIN,
    FINISH
  } state_t;

  state_t       state;
  state_t       state_next;

  logic [127:0] port_data;
  logic         port_last;
  logic         port_valid;
  logic         ready_seen;
  logic         port_beat;

  logic [127:0] hold_data [2];
  logic         hold_last [2];
  logic [1:0]   hold_count;
  logic [1:0]   hold_count_next;
  logic         hold_head;
  logic         hold_tail;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_take;
  logic         beat_store;
  logic         beat_fits;

  logic [3:0]   beat_index;
  logic [4:0]   matrix_index;
  logic         dropping;
  logic         overflow_seen;
  logic [2:0]   beat_bank;
  logic         beat_half;

  logic [63:0]  row_word [8][4];
  logic [3:0]   row_valid [8];
  logic [3:0]   row_valid_next [8];
  logic [7:0]   low_free;
  logic [7:0]   high_free;
  logic [5:0]   row_base [8];
  logic [7:0]   rows_busy;
  logic         rows_empty;

  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_address [8];
  logic [63:0]  bank_wdata [8];
  logic [1:0]   drain_word [8];
  logic [7:0]   drain_enable;
  logic         matrix_complete;

  // port flops
  always_ff @(posedge clk) begin
    port_data <= gram_data;
    port_last <= gram_last;
    port_valid <= gram_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= gram_ready;
    end
  end

  assign port_beat = port_valid & ready_seen;

  // oldest beat first, port flops bypass an empty hold queue
  assign beat_valid = (hold_count != 2'd0) | port_beat;
  assign beat_data = (hold_count != 2'd0) ? hold_data[hold_head] : port_data;
  assign beat_last = (hold_count != 2'd0) ? hold_last[hold_head] : port_last;

  assign beat_bank = beat_index[3:1];
  assign beat_half = beat_index[0];
  assign dropping = matrix_index == 5'(MAX_MATRICES);

  always_comb begin
    if (beat_half) begin
      beat_fits = high_free[beat_bank];
    end else begin
      beat_fits = low_free[beat_bank];
    end
  end

  assign beat_take = beat_valid & (state == ACTIVE) & ingest_open & (dropping | beat_fits);
  assign beat_store = beat_take & ~dropping;

  // hold queue; every port beat is written, and a bypassed one is simply not counted
  assign hold_count_next = hold_count + 2'(port_beat) - 2'(beat_take);
  assign hold_tail = hold_head ^ hold_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_head <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      if (beat_take & (hold_count != 2'd0)) begin
        hold_head <= ~hold_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_beat) begin
      hold_data[hold_tail] <= port_data;
      hold_last[hold_tail] <= port_last;
    end
  end

  // ready is registered, so it allows for the beat that may land in the port flops meanwhile.
  // it stays low in the finishing cycle, when ingest_open still shows the report just ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_ready <= 1'b0;
    end else begin
      gram_ready <= ingest_open & (state == ACTIVE) & (state_next == ACTIVE) & ({1'b0, hold_count_next} + {2'b00, gram_ready} <= 3'd1);
    end
  end

  // report framing
  always_comb begin
    state_next = state;
    case (state)
      ACTIVE: begin
        if (beat_take & beat_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (rows_empty) begin
          state_next = FINISH;
        end
      end
      default: begin
        state_next = ACTIVE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACTIVE;
      beat_index <= 4'd0;
      matrix_index <= 5'd0;
      overflow_seen <= 1'b0;
      framing_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      state <= state_next;
      framing_event <= beat_store & beat_last & (beat_index != 4'd15);
      overflow_event <= beat_take & dropping & ~overflow_seen;
      if (beat_take & dropping) begin
        overflow_seen <= 1'b1;
      end
      if (beat_take) begin
        beat_index <= beat_index + 4'd1;
        if ((beat_index == 4'd15) & ~dropping) begin
          matrix_index <= matrix_index + 5'd1;
        end
      end
      if (state == FINISH) begin
        beat_index <= 4'd0;
        matrix_index <= 5'd0;
        overflow_seen <= 1'b0;
      end
    end
  end

  assign ingest_end = state == FINISH;

  // row buffers, one a bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      rows_busy[bank] = row_valid[bank] != 4'b0000;
      drain_word[bank] = 2'd3;
      for (int word = 3; word >= 0; word--) begin
        if (row_valid[bank][word]) begin
          drain_word[bank] = 2'(word);
        end
      end
      drain_enable[bank] = rows_busy[bank] & ~read_enable;
    end
  end

  assign rows_empty = rows_busy == 8'd0;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      row_valid_next[bank] = row_valid[bank];
      if (drain_enable[bank]) begin
        row_valid_next[bank][drain_word[bank]] = 1'b0;
      end
      if (beat_store & (beat_bank == 3'(bank))) begin
        if (beat_half) begin
          row_valid_next[bank][3:2] = 2'b11;
        end else begin
          row_valid_next[bank][1:0] = 2'b11;
        end
      end
    end
  end

  // the free flags duplicate row_valid so that the take decision sees lightly loaded flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        row_valid[bank] <= 4'b0000;
      end
      low_free <= 8'hff;
      high_free <= 8'hff;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        row_valid[bank] <= row_valid_next[bank];
        low_free[bank] <= row_valid_next[bank] == 4'b0000;
        high_free[bank] <= row_valid_next[bank][3:2] == 2'b00;
      end
    end
  end

  // row words load whenever their slots are free, so that their enables do not wait for the take
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (beat_valid & (beat_bank == 3'(bank))) begin
        if (beat_half & (row_valid[bank][3:2] == 2'b00)) begin
          row_word[bank][2] <= beat_data[63:0];
          row_word[bank][3] <= beat_data[127:64];
        end
        if (~beat_half & (row_valid[bank] == 4'b0000)) begin
          row_word[bank][0] <= beat_data[63:0];
          row_word[bank][1] <= beat_data[127:64];
          row_base[bank] <= {ingest_buffer, matrix_index};
        end
      end
    end
  end

  // a matrix is whole once bank 7 writes its last word, because every bank drains in beat order
  assign matrix_complete = drain_enable[7] & (drain_word[7] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrices_written <= 5'd0;
    end else if (state == FINISH) begin
      matrices_written <= 5'd0;
    end else if (matrix_complete) begin
      matrices_written <= matrices_written + 5'd1;
    end
  end

  // projection reads take every bank and have priority over writes
  // the address selects on the bank's own drain enable, so that read_enable, which spans all eight
  // banks, drives two gates a bank instead of the whole address mux
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_ce[bank] = read_enable | drain_enable[bank];
      bank_we[bank] = drain_enable[bank];
      bank_address[bank] = drain_enable[bank] ? {row_base[bank], drain_word[bank]} : read_address;
      bank_wdata[bank] = row_word[bank][drain_word[bank]];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk),
      .core_clk (core_clk),
      .clock_enable (clock_enable),
      .test_en (scan_en),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_address[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (read_data[64*bank +: 64])
    );
  end

  // a beat held for a report that is not yet open does not keep the clock running
  assign clock_request = gram_ready | port_beat | ((hold_count != 2'd0) & ingest_open) | ~rows_empty | (state != ACTIVE);

endmodule
