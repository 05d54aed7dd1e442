module report_assembly (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        clock_enable,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [63:0] result_word,
  input  logic        search_slot,

  input  logic        stream_valid,
  input  logic        stream_slot,
  input  logic [4:0]  stream_matrices,
  output logic        stream_done,
  output logic [20:0] stream_nodes,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  output logic        rpt_last,
  input  logic        rpt_ready,
  output logic        rpt_done,

  output logic        clock_request
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    CLOSE
  } state_t;

  state_t      state;

  logic        write_valid;
  logic [63:0] write_word;
  logic        write_slot;
  logic [20:0] slot_nodes [2];

  logic [4:0]  words_total;
  logic [4:0]  read_index;
  logic        reads_left;
  logic        read_issue;
  logic [1:0]  read_pipe;
  logic        read_pipe_last [2];
  logic        empty_report;
  logic        empty_issue;

  logic [63:0] queue_data [4];
  logic        queue_last [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [63:0] push_data;
  logic        push_last;

  logic        output_load;
  logic        last_sent;

  logic [1:0]  buffer_ce;
  logic [1:0]  buffer_we;
  logic [6:0]  buffer_address [2];
  logic [63:0] buffer_rdata [2];

  // result words are registered beside the buffers before the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_word <= result_word;
      write_slot <= search_slot;
    end
  end

  // node total of each slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_nodes[0] <= 21'd0;
      slot_nodes[1] <= 21'd0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (write_valid & (write_slot == 1'(slot))) begin
          slot_nodes[slot] <= slot_nodes[slot] + 21'(write_word[49:34]);
        end
        if ((state == CLOSE) & (stream_slot == 1'(slot))) begin
          slot_nodes[slot] <= 21'd0;
        end
      end
    end
  end

  assign stream_nodes = slot_nodes[stream_slot];

  // stream reads, at most four words queued or in flight
  assign reads_left = read_index != words_total;
  assign read_issue = (state == SEND) & reads_left & ~empty_report & ({1'b0, queue_count} + 4'(read_pipe[0]) + 4'(read_pipe[1]) < 4'd4);
  assign empty_issue = (state == SEND) & reads_left & empty_report & (queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], read_issue};
      case (state)
        IDLE: begin
          if (stream_valid) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (last_sent) begin
            state <= CLOSE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & stream_valid) begin
      read_index <= 5'd0;
      empty_report <= stream_matrices == 5'd0;
      words_total <= (stream_matrices == 5'd0) ? 5'd1 : stream_matrices;
    end else if (read_issue | empty_issue) begin
      read_index <= read_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_last[0] <= read_index == words_total - 5'd1;
    read_pipe_last[1] <= read_pipe_last[0];
  end

  // report buffers, slot s in macro s
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      buffer_ce[slot] = (write_valid & (write_slot == 1'(slot))) | (read_issue & (stream_slot == 1'(slot)));
      buffer_we[slot] = write_valid & (write_slot == 1'(slot));
      buffer_address[slot] = buffer_we[slot] ? {2'b00, write_word[4:0]} : {2'b00, read_index};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    sram_128x64 u_buffer (
      .clk   (clk),
      .core_clk (core_clk),
      .clock_enable (clock_enable),
      .test_en (scan_en),
      .ce    (buffer_ce[slot]),
      .we    (buffer_we[slot]),
      .addr  (buffer_address[slot]),
      .wdata (write_word),
      .rdata (buffer_rdata[slot])
    );
  end

  // word queue
  assign queue_push = read_pipe[1] | empty_issue;
  assign push_data = empty_issue ? 64'd0 : buffer_rdata[stream_slot];
  assign push_last = empty_issue | read_pipe_last[1];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= push_data;
      queue_last[queue_write] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // rpt_ready loads the output register directly, so a word is never shown twice or dropped
  assign output_load = ~rpt_valid | rpt_ready;
  assign queue_pop = output_load & (queue_count != 3'd0);
  assign last_sent = rpt_valid & rpt_last & rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (output_load) begin
      rpt_valid <= queue_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_last <= 1'b0;
    end else if (output_load) begin
      rpt_last <= queue_last[queue_read] & (queue_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      rpt_data <= queue_data[queue_read];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_done <= 1'b0;
    end else begin
      rpt_done <= last_sent;
    end
  end

  assign stream_done = state == CLOSE;

  assign clock_request = (state != IDLE) | write_valid | rpt_valid | stream_valid;

endmodule
