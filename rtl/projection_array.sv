module projection_array #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 node_valid,
  output logic                 node_ready,
  input  logic                 node_prepass,
  input  logic [5:0]           node_address,
  input  logic [1:0]           node_depth,
  input  logic [3:0]           node_beam,
  input  logic [1:0]           node_phase,
  input  logic [11:0]          node_layer_beams,
  input  logic [5:0]           node_layer_phases,
  input  logic [TAG_WIDTH-1:0] node_tag,

  output logic                 gram_read_enable,
  output logic [7:0]           gram_read_address,
  input  logic [511:0]         gram_read_data,

  output logic                 result_valid,
  output logic                 result_prepass,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [149:0]         result_cross,
  output logic [95:0]          result_gain
);

  localparam int A0_CYCLES = (16 + LANES - 1) / LANES;
  localparam int A123_CYCLES = (48 + LANES - 1) / LANES;
  localparam bit STRADDLE = (16 % LANES) != 0;
  localparam bit CLIP = (8 % LANES) != 0;
  localparam int B_WIDTH = 27 + TAG_WIDTH;

  typedef enum logic [1:0] {
    SEGMENT_A0,
    SEGMENT_A123,
    SEGMENT_B
  } segment_t;

  typedef enum logic [1:0] {
    A_NONE,
    A_FIRST,
    A_WAIT,
    A_REST
  } a_phase_t;

  // beam coefficients, Q1.14
  function automatic logic signed [15:0] cosine(input logic [3:0] k);
    case (k)
      4'd0: cosine = 16'sd16384;
      4'd1: cosine = 16'sd15137;
      4'd2: cosine = 16'sd11585;
      4'd3: cosine = 16'sd6270;
      4'd4: cosine = 16'sd0;
      4'd5: cosine = -16'sd6270;
      4'd6: cosine = -16'sd11585;
      4'd7: cosine = -16'sd15137;
      4'd8: cosine = -16'sd16384;
      4'd9: cosine = -16'sd15137;
      4'd10: cosine = -16'sd11585;
      4'd11: cosine = -16'sd6270;
      4'd12: cosine = 16'sd0;
      4'd13: cosine = 16'sd6270;
      4'd14: cosine = 16'sd11585;
      default: cosine = 16'sd15137;
    endcase
  endfunction

  function automatic logic [3:0] angle(input logic [3:0] beam, input logic [1:0] element);
    logic [5:0] full;
    full = beam * element;
    angle = full[3:0];
  endfunction

  // input buffer
  logic                 next_valid;
  logic                 next_prepass;
  logic [5:0]           next_address;
  logic [1:0]           next_depth;
  logic [3:0]           next_beam;
  logic [1:0]           next_phase;
  logic [11:0]          next_layer_beams;
  logic [5:0]           next_layer_phases;
  logic [TAG_WIDTH-1:0] next_tag;
  logic                 take_next;

  assign node_ready = ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (node_valid & node_ready) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid & node_ready) begin
      next_prepass <= node_prepass;
      next_address <= node_address;
      next_depth <= node_depth;
      next_beam <= node_beam;
      next_phase <= node_phase;
      next_layer_beams <= node_layer_beams;
      next_layer_phases <= node_layer_phases;
      next_tag <= node_tag;
    end
  end

  // segment sequencer
  // the cross terms of a node run after the first read of the next node, which covers the
  // accumulate latency without idle cycles
  a_phase_t             a_phase;
  logic                 a_prepass;
  logic [5:0]           a_address;
  logic [1:0]           a_depth;
  logic [3:0]           a_beam;
  logic [1:0]           a_phase_index;
  logic [11:0]          a_layer_beams;
  logic [5:0]           a_layer_phases;
  logic [TAG_WIDTH-1:0] a_tag;

  logic                 b_pending;
  logic [1:0]           b_hold;
  logic                 b_prepass;
  logic [1:0]           b_depth;
  logic [3:0]           b_beam;
  logic [1:0]           b_phase_index;
  logic [11:0]          b_layer_beams;
  logic [5:0]           b_layer_phases;
  logic [TAG_WIDTH-1:0] b_tag;

  logic                 segment_active;
  segment_t             segment;
  logic [4:0]           segment_cycle;
  logic [4:0]           segment_cycles;
  logic                 segment_last;
  logic                 segment_free;
  logic                 b_ready_next;
  logic                 b_waiting;
  logic                 start_a0;
  logic                 start_a123;
  logic                 start_b;
  logic [4:0]           b_cycles;

  assign segment_last = segment_active & (segment_cycle == segment_cycles - 5'd1);
  assign segment_free = ~segment_active | segment_last;
  assign b_waiting = b_pending & ~(segment_last & (segment == SEGMENT_B));
  assign b_ready_next = b_waiting & (b_hold <= 2'd1);
  assign b_cycles = b_prepass ? 5'((16 + LANES - 1) / LANES) : 5'(({3'd0, b_depth} * 5'd8 + 5'(LANES) - 5'd1) / 5'(LANES));

  always_comb begin
    start_a0 = 1'b0;
    start_a123 = 1'b0;
    start_b = 1'b0;
    if (segment_free) begin
      if ((a_phase == A_WAIT) | ((a_phase == A_FIRST) & segment_last)) begin
        if (b_waiting) begin
          start_b = b_ready_next;
        end else begin
          start_a123 = 1'b1;
        end
      end else if ((a_phase == A_NONE) | ((a_phase == A_REST) & segment_last)) begin
        if (b_ready_next & (a_phase == A_NONE)) begin
          start_b = 1'b1;
        end else begin
          start_a0 = next_valid;
        end
      end
    end
  end

  assign take_next = start_a0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_active <= 1'b0;
      segment <= SEGMENT_A0;
      segment_cycle <= 5'd0;
      segment_cycles <= 5'd0;
      a_phase <= A_NONE;
      b_pending <= 1'b0;
      b_hold <= 2'd0;
    end else begin
      if (b_hold != 2'd0) begin
        b_hold <= b_hold - 2'd1;
      end
      if (segment_active & ~segment_last) begin
        segment_cycle <= segment_cycle + 5'd1;
      end else begin
        segment_active <= start_a0 | start_a123 | start_b;
        segment_cycle <= 5'd0;
      end

      // node moves to the cross-term stage
      if ((a_phase == A_REST) & segment_last) begin
        b_pending <= 1'b1;
        b_hold <= 2'd3;
        a_phase <= A_NONE;
      end
      if ((a_phase == A_FIRST) & segment_last & ~start_a123) begin
        a_phase <= A_WAIT;
      end
      if (segment_last & (segment == SEGMENT_B)) begin
        b_pending <= 1'b0;
      end

      if (start_a0) begin
        segment <= SEGMENT_A0;
        segment_cycles <= 5'(A0_CYCLES);
        a_phase <= A_FIRST;
      end
      if (start_a123) begin
        segment <= SEGMENT_A123;
        segment_cycles <= 5'(A123_CYCLES);
        a_phase <= A_REST;
      end
      if (start_b) begin
        segment <= SEGMENT_B;
        segment_cycles <= b_cycles;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_a0) begin
      a_prepass <= next_prepass;
      a_address <= next_address;
      a_depth <= next_depth;
      a_beam <= next_beam;
      a_phase_index <= next_phase;
      a_layer_beams <= next_layer_beams;
      a_layer_phases <= next_layer_phases;
      a_tag <= next_tag;
    end
    if ((a_phase == A_REST) & segment_last) begin
      b_prepass <= a_prepass;
      b_depth <= a_depth;
      b_beam <= a_beam;
      b_phase_index <= a_phase_index;
      b_layer_beams <= a_layer_beams;
      b_layer_phases <= a_layer_phases;
      b_tag <= a_tag;
    end
  end

  // lane command and Gram reads
  // the sequencer runs three cycles ahead of operand selection, so a read issued with the
  // first command of its word has its data in the cycle that uses it
  logic [6:0] command_base;
  logic [6:0] command_length;
  logic [1:0] command_newest;
  logic [6:0] last_position;
  logic       read_request;
  logic [1:0] read_word;

  always_comb begin
    command_base = 7'(segment_cycle) * 7'(LANES);
    case (segment)
      SEGMENT_A0: command_length = 7'd16;
      SEGMENT_A123: command_length = 7'd48;
      default: command_length = b_prepass ? 7'd16 : 7'({b_depth, 3'b000});
    endcase
  end

  // every segment is a multiple of 8 products long, so only a lane count that does not divide 8
  // leaves a partly filled last cycle
  if (CLIP) begin : g_clip
    always_comb begin
      if (command_base + 7'(LANES) > command_length) begin
        last_position = command_length - 7'd1;
      end else begin
        last_position = command_base + 7'(LANES) - 7'd1;
      end
    end
  end else begin : g_no_clip
    assign last_position = command_base + 7'(LANES) - 7'd1;
  end

  always_comb begin
    command_newest = last_position[5:4];
    read_request = 1'b0;
    read_word = 2'd0;
    if (segment_active & (segment == SEGMENT_A0) & (segment_cycle == 5'd0)) begin
      read_request = 1'b1;
    end
    if (segment_active & (segment == SEGMENT_A123)) begin
      read_word = command_newest + 2'd1;
      if (segment_cycle == 5'd0) begin
        read_request = 1'b1;
      end else if (command_newest != 2'((command_base - 7'd1) >> 4)) begin
        read_request = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_read_enable <= 1'b0;
    end else begin
      gram_read_enable <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      gram_read_address <= {a_address, read_word};
    end
  end

  // command pipeline
  logic [2:0]           command_valid;
  logic [2:0]           command_b;
  logic [2:0]           command_a0;
  logic [2:0]           command_b_last;
  logic [2:0]           command_b_first;
  logic [6:0]           command_base_pipe [3];
  logic [6:0]           command_length_pipe [3];
  logic [1:0]           command_newest_pipe [3];
  logic [3:0]           command_beam_pipe [3];
  logic [B_WIDTH-1:0]   command_b_pipe [3];
  logic [B_WIDTH-1:0]   b_parameters;

  assign b_parameters = {b_tag, b_layer_phases, b_layer_beams, b_beam, b_phase_index, b_depth, b_prepass};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 3'd0;
    end else begin
      command_valid <= {command_valid[1:0], segment_active};
    end
  end

  always_ff @(posedge clk) begin
    command_b <= {command_b[1:0], segment == SEGMENT_B};
    command_a0 <= {command_a0[1:0], segment == SEGMENT_A0};
    command_b_last <= {command_b_last[1:0], segment_last & (segment == SEGMENT_B)};
    command_b_first <= {command_b_first[1:0], (segment_cycle == 5'd0) & (segment == SEGMENT_B)};
    command_base_pipe[0] <= command_base;
    command_length_pipe[0] <= command_length;
    command_newest_pipe[0] <= command_newest;
    command_beam_pipe[0] <= a_beam;
    command_b_pipe[0] <= b_parameters;
    for (int stage = 1; stage < 3; stage++) begin
      command_base_pipe[stage] <= command_base_pipe[stage-1];
      command_length_pipe[stage] <= command_length_pipe[stage-1];
      command_newest_pipe[stage] <= command_newest_pipe[stage-1];
      command_beam_pipe[stage] <= command_beam_pipe[stage-1];
      command_b_pipe[stage] <= command_b_pipe[stage-1];
    end
  end

  // operand selection
  logic                 select_valid;
  logic                 select_b;
  logic                 select_a0;
  logic [6:0]           select_base;
  logic [6:0]           select_length;
  logic [1:0]           select_newest;
  logic [3:0]           select_beam;
  logic                 select_prepass;
  logic [1:0]           select_phase_index;
  logic [3:0]           select_own_beam;
  logic [11:0]          select_layer_beams;
  logic [6:0]           lane_position [LANES];

  // lane positions, one cycle early
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] <= command_base_pipe[1] + 7'(lane);
    end
  end

  assign select_valid = command_valid[2];
  assign select_b = command_b[2];
  assign select_a0 = command_a0[2];
  assign select_base = command_base_pipe[2];
  assign select_length = command_length_pipe[2];
  assign select_newest = command_newest_pipe[2];
  assign select_beam = command_beam_pipe[2];
  assign select_prepass = command_b_pipe[2][0];
  assign select_phase_index = command_b_pipe[2][4:3];
  assign select_own_beam = command_b_pipe[2][8:5];
  assign select_layer_beams = command_b_pipe[2][20:9];

  // a cycle can straddle two reads when LANES does not divide 16, so the previous read is kept
  if (STRADDLE) begin : g_hold
    logic         read_pipe;
    logic [511:0] read_hold;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pipe <= 1'b0;
      end else begin
        read_pipe <= gram_read_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (read_pipe) begin
        read_hold <= gram_read_data;
      end
    end
  end

  logic signed [19:0]   store_re [2][8];
  logic signed [19:0]   store_im [2][8];

  logic signed [20:0]   operand_re [LANES];
  logic signed [20:0]   operand_im [LANES];
  logic signed [15:0]   coefficient_re [LANES];
  logic signed [15:0]   coefficient_im [LANES];
  logic signed [37:0]   product_re [LANES];
  logic signed [37:0]   product_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]         position;
    logic [1:0]         word;
    logic [2:0]         row;
    logic               parity;
    logic [31:0]        element;
    logic [2:0]         output_index;
    logic [2:0]         b_row;
    logic [3:0]         b_coefficient_beam;
    logic signed [19:0] a_re;
    logic signed [19:0] a_im;
    logic signed [19:0] b_re;
    logic signed [19:0] b_im;
    logic signed [20:0] turned_re;
    logic signed [20:0] turned_im;
    logic [3:0]         index;

    assign position = lane_position[lane];
    assign word = select_a0 ? 2'd0 : position[5:4] + 2'd1;
    assign row = position[2:0];
    assign parity = position[3];

    always_comb begin
      output_index = position[4:2];
      if (select_prepass) begin
        b_row = {output_index[1], position[1:0]};
        b_coefficient_beam = select_own_beam;
      end else begin
        b_row = {output_index[0], position[1:0]};
        b_coefficient_beam = select_layer_beams[4*output_index[2:1] +: 4];
      end
      a_re = store_re[0][b_row];
      a_im = store_im[0][b_row];
      b_re = store_re[1][b_row];
      b_im = store_im[1][b_row];
      case (select_phase_index)
        2'd0: begin
          turned_re = 21'(b_re);
          turned_im = 21'(b_im);
        end
        2'd1: begin
          turned_re = -21'(b_im);
          turned_im = 21'(b_re);
        end
        2'd2: begin
          turned_re = -21'(b_re);
          turned_im = -21'(b_im);
        end
        default: begin
          turned_re = 21'(b_im);
          turned_im = -21'(b_re);
        end
      endcase

      if (select_b) begin
        index = angle(b_coefficient_beam, position[1:0]);
        coefficient_re[lane] = cosine(index);
        coefficient_im[lane] = -cosine(index - 4'd4);
        if (select_prepass) begin
          operand_re[lane] = output_index[0] ? 21'(b_re) : 21'(a_re);
          operand_im[lane] = output_index[0] ? 21'(b_im) : 21'(a_im);
        end else begin
          operand_re[lane] = 21'(a_re) + turned_re;
          operand_im[lane] = 21'(a_im) + turned_im;
        end
      end else begin
        index = angle(select_beam, {word[0], parity});
        coefficient_re[lane] = cosine(index);
        coefficient_im[lane] = cosine(index - 4'd4);
        operand_re[lane] = 21'($signed(element[15:0]));
        operand_im[lane] = 21'($signed(element[31:16]));
      end
    end

    if (STRADDLE) begin : g_element
      assign element = ((position[5:4] == select_newest) | select_a0) ? gram_read_data[64*row + 32*parity +: 32] : g_hold.read_hold[64*row + 32*parity +: 32];
    end else begin : g_element
      assign element = gram_read_data[64*row + 32*parity +: 32];
    end

    projection_lane u_lane (
      .clk            (clk),
      .operand_re     (operand_re[lane]),
      .operand_im     (operand_im[lane]),
      .coefficient_re (coefficient_re[lane]),
      .coefficient_im (coefficient_im[lane]),
      .product_re     (product_re[lane]),
      .product_im     (product_im[lane])
    );
  end

  // accumulate control
  logic [2:0]  product_valid;
  logic [2:0]  product_b;
  logic [1:0]  product_a0;
  logic [2:0]  product_b_last;
  logic [6:0]  product_base [3];
  logic [6:0]  product_length [3];
  logic [B_WIDTH-1:0] b_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 3'd0;
    end else begin
      product_valid <= {product_valid[1:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_b <= {product_b[1:0], select_b};
    product_a0 <= {product_a0[0], select_a0};
    product_b_last <= {product_b_last[1:0], command_b_last[2]};
    product_base[0] <= select_base;
    product_length[0] <= select_length;
    for (int stage = 1; stage < 3; stage++) begin
      product_base[stage] <= product_base[stage-1];
      product_length[stage] <= product_length[stage-1];
    end
    if (command_b_first[2] & select_valid) begin
      b_output <= command_b_pipe[2];
    end
  end

  logic [LANES-1:0] lane_in_range;
  logic [LANES-1:0] lane_low;
  logic [2:0]       lane_row [LANES];
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_half;

  // lane decode for the accumulate stage
  always_ff @(posedge clk) begin
    logic [6:0] position;
    logic [1:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      position = product_base[1] + 7'(lane);
      word = product_a0[1] ? 2'd0 : position[5:4] + 2'd1;
      lane_low[lane] <= position[4:2] == product_base[1][4:2];
      lane_row[lane] <= position[2:0];
      lane_first[lane] <= ~word[0] & ~position[3];
      lane_last[lane] <= word[0] & position[3];
      lane_half[lane] <= word[1];
    end
  end

  if (CLIP) begin : g_range
    always_ff @(posedge clk) begin
      logic [6:0] last;
      last = (product_base[1] + 7'(LANES) > product_length[1]) ? product_length[1] - 7'd1 : product_base[1] + 7'(LANES) - 7'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_in_range[lane] <= product_base[1] + 7'(lane) <= last;
      end
    end
  end else begin : g_range
    assign lane_in_range = '1;
  end

  logic       accumulate_valid;
  logic       accumulate_b;
  logic [6:0] accumulate_base;
  logic [6:0] accumulate_length;

  assign accumulate_valid = product_valid[2];
  assign accumulate_b = product_b[2];
  assign accumulate_base = product_base[2];
  assign accumulate_length = product_length[2];

  // row accumulators and the a, b store
  logic signed [35:0] accumulator_re [8];
  logic signed [35:0] accumulator_im [8];

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic               hit;
    logic               first;
    logic               last;
    logic               half;
    logic signed [35:0] addend_re;
    logic signed [35:0] addend_im;
    logic signed [35:0] sum_re;
    logic signed [35:0] sum_im;
    always_comb begin
      hit = 1'b0;
      first = 1'b0;
      last = 1'b0;
      half = 1'b0;
      addend_re = '0;
      addend_im = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (accumulate_valid & ~accumulate_b & lane_in_range[lane] & (lane_row[lane] == 3'(row))) begin
          hit = 1'b1;
          first = lane_first[lane];
          last = lane_last[lane];
          half = lane_half[lane];
          addend_re = addend_re | 36'(product_re[lane]);
          addend_im = addend_im | 36'(product_im[lane]);
        end
      end
      sum_re = (first ? 36'sd0 : accumulator_re[row]) + addend_re;
      sum_im = (first ? 36'sd0 : accumulator_im[row]) + addend_im;
    end

    logic signed [19:0] a_re;
    logic signed [19:0] a_im;
    logic signed [19:0] b_re;
    logic signed [19:0] b_im;

    always_ff @(posedge clk) begin
      if (hit) begin
        accumulator_re[row] <= sum_re;
        accumulator_im[row] <= sum_im;
      end
      if (hit & last & ~half) begin
        a_re <= 20'(sum_re >>> 14);
        a_im <= 20'(sum_im >>> 14);
      end
      if (hit & last & half) begin
        b_re <= 20'(sum_re >>> 14);
        b_im <= 20'(sum_im >>> 14);
      end
    end

    assign store_re[0][row] = a_re;
    assign store_im[0][row] = a_im;
    assign store_re[1][row] = b_re;
    assign store_im[1][row] = b_im;
  end

  // cross-term and gain outputs, four products each
  logic               sum_valid;
  logic               sum_last;
  logic signed [23:0] out_re [6];
  logic signed [23:0] out_im [6];
  logic               finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= accumulate_valid & accumulate_b;
      sum_last <= accumulate_valid & accumulate_b & product_b_last[2];
    end
  end

  if ((LANES % 4) == 0) begin : g_reduce
    // one output a cycle
    logic signed [39:0] total_re;
    logic signed [39:0] total_im;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;
    logic [2:0]         index;

    always_comb begin
      total_re = '0;
      total_im = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        total_re = total_re + 40'(product_re[lane]);
        total_im = total_im + 40'(product_im[lane]);
      end
    end

    always_ff @(posedge clk) begin
      sum_re <= total_re;
      sum_im <= total_im;
      index <= accumulate_base[4:2];
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        out_re[index] <= 24'(sum_re >>> 14);
        out_im[index] <= 24'(sum_im >>> 14);
      end
    end
  end else if ((4 % LANES) == 0) begin : g_reduce
    // an output spans several cycles
    logic signed [39:0] total_re;
    logic signed [39:0] total_im;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;
    logic signed [39:0] carry_re;
    logic signed [39:0] carry_im;
    logic signed [39:0] full_re;
    logic signed [39:0] full_im;
    logic [2:0]         index;
    logic               started;
    logic               ends;

    always_comb begin
      total_re = '0;
      total_im = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        total_re = total_re + 40'(product_re[lane]);
        total_im = total_im + 40'(product_im[lane]);
      end
    end

    always_ff @(posedge clk) begin
      sum_re <= total_re;
      sum_im <= total_im;
      index <= accumulate_base[4:2];
      started <= accumulate_base[1:0] != 2'd0;
      ends <= accumulate_base[1:0] == 2'(4 - LANES);
    end

    assign full_re = (started ? carry_re : 40'sd0) + sum_re;
    assign full_im = (started ? carry_im : 40'sd0) + sum_im;

    always_ff @(posedge clk) begin
      if (sum_valid & ends) begin
        out_re[index] <= 24'(full_re >>> 14);
        out_im[index] <= 24'(full_im >>> 14);
      end
      if (sum_valid & ~ends) begin
        carry_re <= full_re;
        carry_im <= full_im;
      end
    end
  end else begin : g_reduce
    // lanes split between two outputs, and an output that runs into the next cycle is carried
    logic signed [39:0] low_re;
    logic signed [39:0] low_im;
    logic signed [39:0] high_re;
    logic signed [39:0] high_im;
    logic signed [39:0] sum_low_re;
    logic signed [39:0] sum_low_im;
    logic signed [39:0] sum_high_re;
    logic signed [39:0] sum_high_im;
    logic signed [39:0] carry_re;
    logic signed [39:0] carry_im;
    logic signed [39:0] full_re;
    logic signed [39:0] full_im;
    logic [6:0]         cycle_last;
    logic [2:0]         low_index;
    logic               low_started;
    logic               low_ends;
    logic               high_present;
    logic               high_ends;

    always_comb begin
      low_re = '0;
      low_im = '0;
      high_re = '0;
      high_im = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        low_re = low_re + ((lane_in_range[lane] & lane_low[lane]) ? 40'(product_re[lane]) : 40'sd0);
        low_im = low_im + ((lane_in_range[lane] & lane_low[lane]) ? 40'(product_im[lane]) : 40'sd0);
        high_re = high_re + ((lane_in_range[lane] & ~lane_low[lane]) ? 40'(product_re[lane]) : 40'sd0);
        high_im = high_im + ((lane_in_range[lane] & ~lane_low[lane]) ? 40'(product_im[lane]) : 40'sd0);
      end
      cycle_last = (accumulate_base + 7'(LANES) > accumulate_length) ? accumulate_length - 7'd1 : accumulate_base + 7'(LANES) - 7'd1;
    end

    always_ff @(posedge clk) begin
      sum_low_re <= low_re;
      sum_low_im <= low_im;
      sum_high_re <= high_re;
      sum_high_im <= high_im;
      low_index <= accumulate_base[4:2];
      low_started <= accumulate_base[1:0] != 2'd0;
      low_ends <= {accumulate_base[6:2], 2'b11} <= cycle_last;
      high_present <= ({accumulate_base[6:2], 2'b00} + 7'd4) <= cycle_last;
      high_ends <= ({accumulate_base[6:2], 2'b11} + 7'd4) <= cycle_last;
    end

    assign full_re = (low_started ? carry_re : 40'sd0) + sum_low_re;
    assign full_im = (low_started ? carry_im : 40'sd0) + sum_low_im;

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        if (low_ends) begin
          out_re[low_index] <= 24'(full_re >>> 14);
          out_im[low_index] <= 24'(full_im >>> 14);
        end else begin
          carry_re <= full_re;
          carry_im <= full_im;
        end
        if (high_present) begin
          if (high_ends) begin
            out_re[low_index + 3'd1] <= 24'(sum_high_re >>> 14);
            out_im[low_index + 3'd1] <= 24'(sum_high_im >>> 14);
          end else begin
            carry_re <= sum_high_re;
            carry_im <= sum_high_im;
          end
        end
      end
    end
  end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finish <= sum_last;
      result_valid <= finish;
    end
  end

  // results
  logic                 out_prepass;
  logic [1:0]           out_depth;
  logic [5:0]           out_layer_phases;
  logic [TAG_WIDTH-1:0] out_tag;

  assign out_prepass = b_output[0];
  assign out_depth = b_output[2:1];
  assign out_layer_phases = b_output[26:21];
  assign out_tag = b_output[27 +: TAG_WIDTH];

  logic signed [24:0] cross_re [3];
  logic signed [24:0] cross_im [3];
  logic signed [25:0] gain_raw [4];
  logic signed [25:0] common;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      case (out_layer_phases[2*j +: 2])
        2'd0: begin
          cross_re[j] = 25'(out_re[2*j]) + 25'(out_re[2*j+1]);
          cross_im[j] = 25'(out_im[2*j]) + 25'(out_im[2*j+1]);
        end
        2'd1: begin
          cross_re[j] = 25'(out_re[2*j]) + 25'(out_im[2*j+1]);
          cross_im[j] = 25'(out_im[2*j]) - 25'(out_re[2*j+1]);
        end
        2'd2: begin
          cross_re[j] = 25'(out_re[2*j]) - 25'(out_re[2*j+1]);
          cross_im[j] = 25'(out_im[2*j]) - 25'(out_im[2*j+1]);
        end
        default: begin
          cross_re[j] = 25'(out_re[2*j]) - 25'(out_im[2*j+1]);
          cross_im[j] = 25'(out_im[2*j]) + 25'(out_re[2*j+1]);
        end
      endcase
      if (2'(j) >= out_depth) begin
        cross_re[j] = '0;
        cross_im[j] = '0;
      end
    end
    common = 26'(out_re[0]) + 26'(out_re[3]);
    gain_raw[0] = common + 26'(out_re[1]) + 26'(out_re[2]);
    gain_raw[1] = common - 26'(out_im[1]) + 26'(out_im[2]);
    gain_raw[2] = common - 26'(out_re[1]) - 26'(out_re[2]);
    gain_raw[3] = common + 26'(out_im[1]) - 26'(out_im[2]);
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result_prepass <= out_prepass;
      result_tag <= out_tag;
      for (int j = 0; j < 3; j++) begin
        result_cross[50*j +: 25] <= cross_re[j];
        result_cross[50*j+25 +: 25] <= cross_im[j];
      end
      for (int c = 0; c < 4; c++) begin
        // a gain stays below 2^23 for any 16-bit Gram matrix, so only the lower clamp can act
        if (gain_raw[c] < 26'sd0) begin
          result_gain[24*c +: 24] <= 24'd0;
        end else begin
          result_gain[24*c +: 24] <= gain_raw[c][23:0];
        end
      end
    end
  end

endmodule
