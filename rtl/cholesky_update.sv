module cholesky_update #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 core_clk,
  input  logic                 clock_enable,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [63:0]          snr_scale,
  input  logic [15:0]          subset,
  input  logic                 prune_disable,
  input  logic [4:0]           matrix,
  input  logic                 matrix_start,

  input  logic                 item_valid,
  input  logic [1:0]           item_kind,
  input  logic [1:0]           item_rank,
  input  logic [3:0]           item_beam,
  input  logic [1:0]           item_phase,
  output logic                 item_done,

  input  logic                 parent_valid,
  input  logic [1:0]           parent_context,
  input  logic [511:0]         parent_entry,
  output logic                 parent_loaded,

  input  logic                 result_valid,
  input  logic                 result_prepass,
  input  logic [TAG_WIDTH-1:0] result_tag,
  input  logic [149:0]         result_cross,
  input  logic [95:0]          result_gain,
  output logic                 prepass_done,

  input  logic                 best_valid,
  input  logic [17:0]          best_capacity,

  output logic                 leaf_valid,
  output logic [17:0]          leaf_capacity,
  output logic [1:0]           leaf_rank,
  output logic [7:0]           leaf_key,
  output logic                 push_valid,
  output logic [511:0]         push_entry,
  output logic                 node_done,
  output logic [1:0]           node_context,
  output logic                 node_release
);

  localparam int STEPS = 21;
  localparam int ITEM_STEPS = 10;
  localparam int DECISION_LATENCY = STEPS;

  localparam logic [1:0] ITEM_BOUND = 2'd0;
  localparam logic [1:0] ITEM_LEAF = 2'd1;
  localparam logic [1:0] ITEM_ROOT = 2'd2;

  // round(4096 log2(1 + t/64))
  function automatic logic [12:0] log_table(input logic [6:0] t);
    case (t)
      7'd0: log_table = 13'd0;
      7'd1: log_table = 13'd92;
      7'd2: log_table = 13'd182;
      7'd3: log_table = 13'd271;
      7'd4: log_table = 13'd358;
      7'd5: log_table = 13'd445;
      7'd6: log_table = 13'd530;
      7'd7: log_table = 13'd613;
      7'd8: log_table = 13'd696;
      7'd9: log_table = 13'd778;
      7'd10: log_table = 13'd858;
      7'd11: log_table = 13'd937;
      7'd12: log_table = 13'd1016;
      7'd13: log_table = 13'd1093;
      7'd14: log_table = 13'd1169;
      7'd15: log_table = 13'd1244;
      7'd16: log_table = 13'd1319;
      7'd17: log_table = 13'd1392;
      7'd18: log_table = 13'd1465;
      7'd19: log_table = 13'd1536;
      7'd20: log_table = 13'd1607;
      7'd21: log_table = 13'd1677;
      7'd22: log_table = 13'd1746;
      7'd23: log_table = 13'd1814;
      7'd24: log_table = 13'd1882;
      7'd25: log_table = 13'd1949;
      7'd26: log_table = 13'd2015;
      7'd27: log_table = 13'd2080;
      7'd28: log_table = 13'd2145;
      7'd29: log_table = 13'd2208;
      7'd30: log_table = 13'd2272;
      7'd31: log_table = 13'd2334;
      7'd32: log_table = 13'd2396;
      7'd33: log_table = 13'd2457;
      7'd34: log_table = 13'd2518;
      7'd35: log_table = 13'd2578;
      7'd36: log_table = 13'd2637;
      7'd37: log_table = 13'd2696;
      7'd38: log_table = 13'd2754;
      7'd39: log_table = 13'd2812;
      7'd40: log_table = 13'd2869;
      7'd41: log_table = 13'd2926;
      7'd42: log_table = 13'd2982;
      7'd43: log_table = 13'd3037;
      7'd44: log_table = 13'd3092;
      7'd45: log_table = 13'd3146;
      7'd46: log_table = 13'd3200;
      7'd47: log_table = 13'd3254;
      7'd48: log_table = 13'd3307;
      7'd49: log_table = 13'd3359;
      7'd50: log_table = 13'd3412;
      7'd51: log_table = 13'd3463;
      7'd52: log_table = 13'd3514;
      7'd53: log_table = 13'd3565;
      7'd54: log_table = 13'd3615;
      7'd55: log_table = 13'd3665;
      7'd56: log_table = 13'd3715;
      7'd57: log_table = 13'd3764;
      7'd58: log_table = 13'd3812;
      7'd59: log_table = 13'd3861;
      7'd60: log_table = 13'd3908;
      7'd61: log_table = 13'd3956;
      7'd62: log_table = 13'd4003;
      7'd63: log_table = 13'd4050;
      default: log_table = 13'd4096;
    endcase
  endfunction

  function automatic logic [4:0] leading_one(input logic [24:0] x);
    leading_one = 5'd0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (x[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  endfunction

  function automatic logic signed [26:0] saturate27(input logic signed [37:0] x);
    if (x > 38'sd67108863) begin
      saturate27 = 27'sd67108863;
    end else if (x < -38'sd67108864) begin
      saturate27 = -27'sd67108864;
    end else begin
      saturate27 = 27'(x);
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [44:0] x);
    if (x > 45'sd8388607) begin
      saturate24 = 24'sd8388607;
    end else if (x < -45'sd8388608) begin
      saturate24 = -24'sd8388608;
    end else begin
      saturate24 = 24'(x);
    end
  endfunction

  function automatic logic [15:0] snr_of(input logic [1:0] rank);
    snr_of = snr_scale[16*rank +: 16];
  endfunction

  // tag fields
  function automatic logic [1:0] tag_phase(input logic [TAG_WIDTH-1:0] tag);
    tag_phase = tag[1:0];
  endfunction
  function automatic logic [3:0] tag_beam(input logic [TAG_WIDTH-1:0] tag);
    tag_beam = tag[5:2];
  endfunction
  function automatic logic [1:0] tag_i13(input logic [TAG_WIDTH-1:0] tag);
    tag_i13 = tag[7:6];
  endfunction
  function automatic logic [1:0] tag_depth(input logic [TAG_WIDTH-1:0] tag);
    tag_depth = tag[9:8];
  endfunction
  function automatic logic tag_release(input logic [TAG_WIDTH-1:0] tag);
    tag_release = tag[10];
  endfunction
  function automatic logic [1:0] tag_context(input logic [TAG_WIDTH-1:0] tag);
    tag_context = tag[12:11];
  endfunction

  // parent contexts
  logic [1:0]         context_rank [4];
  logic [3:0]         context_beam [4];
  logic [1:0]         context_n [4];
  logic [17:0]        context_capacity [4];
  logic [16:0]        context_rm [4][3];
  logic [4:0]         context_e [4][3];
  logic signed [23:0] context_l21_re [4];
  logic signed [23:0] context_l21_im [4];
  logic signed [23:0] context_l31_re [4];
  logic signed [23:0] context_l31_im [4];
  logic signed [23:0] context_l32_re [4];
  logic signed [23:0] context_l32_im [4];

  // parent load and reciprocal
  // floor(2^31 / m) by restoring division, two quotient bits a cycle
  logic        divide_busy;
  logic [3:0]  divide_count;
  logic [1:0]  divide_context;
  logic [1:0]  divide_level;
  logic [4:0]  divide_e;
  logic [15:0] divide_m;
  logic [16:0] divide_r;
  logic [14:0] divide_q;
  logic [24:0] parent_d;
  logic [4:0]  parent_e;
  logic [15:0] parent_m;
  logic [16:0] step_r;
  logic [16:0] next_r;
  logic        step_bit;
  logic        next_bit;

  assign parent_d = parent_entry[72:48];
  assign parent_e = leading_one(parent_d);
  assign parent_m = (parent_e >= 5'd15) ? 16'(parent_d >> (parent_e - 5'd15)) : 16'(parent_d << (5'd15 - parent_e));

  always_comb begin
    logic [17:0] doubled;
    doubled = {divide_r, 1'b0};
    step_bit = doubled >= {2'b00, divide_m};
    step_r = step_bit ? 17'(doubled - {2'b00, divide_m}) : doubled[16:0];
    doubled = {step_r, 1'b0};
    next_bit = doubled >= {2'b00, divide_m};
    next_r = next_bit ? 17'(doubled - {2'b00, divide_m}) : doubled[16:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= 4'd0;
      parent_loaded <= 1'b0;
    end else begin
      parent_loaded <= 1'b0;
      if (parent_valid) begin
        divide_busy <= 1'b1;
        divide_count <= 4'd9;
      end else if (divide_busy) begin
        divide_count <= divide_count - 4'd1;
        if (divide_count == 4'd1) begin
          divide_busy <= 1'b0;
          parent_loaded <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parent_valid) begin
      divide_context <= parent_context;
      divide_level <= parent_entry[3:2];
      divide_e <= parent_e;
      divide_m <= parent_m;
      divide_r <= 17'd8192;
      divide_q <= 15'd0;
    end else if (divide_busy) begin
      divide_r <= next_r;
      divide_q <= {divide_q[12:0], step_bit, next_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (parent_valid) begin
      context_rank[parent_context] <= parent_entry[1:0];
      context_beam[parent_context] <= parent_entry[7:4];
      context_n[parent_context] <= parent_entry[11:10];
      context_capacity[parent_context] <= parent_entry[29:12];
      context_e[parent_context][0] <= parent_entry[77:73];
      context_e[parent_context][1] <= parent_entry[82:78];
      context_rm[parent_context][0] <= parent_entry[144:128];
      context_rm[parent_context][1] <= parent_entry[161:145];
      context_rm[parent_context][2] <= 17'd0;
      context_e[parent_context][2] <= 5'd0;
      context_l21_re[parent_context] <= parent_entry[185:162];
      context_l21_im[parent_context] <= parent_entry[209:186];
      context_l31_re[parent_context] <= parent_entry[279:256];
      context_l31_im[parent_context] <= parent_entry[303:280];
      context_l32_re[parent_context] <= parent_entry[407:384];
      context_l32_im[parent_context] <= parent_entry[431:408];
    end
    if (divide_busy & (divide_count == 4'd1)) begin
      context_rm[divide_context][divide_level - 2'd1] <= {divide_q[14:0], step_bit, next_bit};
      context_e[divide_context][divide_level - 2'd1] <= divide_e;
    end
  end

  // step pipelines
  logic [STEPS-1:0]      at;
  logic [STEPS-1:1]      at_q;
  logic [STEPS-1:0]      slot_at;
  logic [STEPS-1:1]      slot_q;
  logic [TAG_WIDTH-1:0]  slot_tag [2];
  logic                  next_slot;
  logic                  node_arrive;

  assign node_arrive = result_valid & ~result_prepass;
  assign at = {at_q, node_arrive};
  assign slot_at = {slot_q, next_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_q <= '0;
      next_slot <= 1'b0;
    end else begin
      at_q <= at[STEPS-2:0];
      if (node_arrive) begin
        next_slot <= ~next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot_at[STEPS-2:0];
    if (node_arrive) begin
      slot_tag[next_slot] <= result_tag;
    end
  end

  function automatic logic [TAG_WIDTH-1:0] tag_at(input logic [4:0] step);
    tag_at = slot_tag[slot_at[step]];
  endfunction

  logic [ITEM_STEPS-1:0] item_at;
  logic [ITEM_STEPS-1:1] item_at_q;
  logic [1:0]            item_kind_at [1:ITEM_STEPS-1];
  logic [1:0]            item_rank_at [1:ITEM_STEPS-1];
  logic [3:0]            item_beam_at [1:ITEM_STEPS-1];
  logic [1:0]            item_phase_at [1:ITEM_STEPS-1];

  assign item_at = {item_at_q, item_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_at_q <= '0;
    end else begin
      item_at_q <= item_at[ITEM_STEPS-2:0];
    end
  end

  always_ff @(posedge clk) begin
    item_kind_at[1] <= item_kind;
    item_rank_at[1] <= item_rank;
    item_beam_at[1] <= item_beam;
    item_phase_at[1] <= item_phase;
    for (int step = 2; step < ITEM_STEPS; step++) begin
      item_kind_at[step] <= item_kind_at[step-1];
      item_rank_at[step] <= item_rank_at[step-1];
      item_beam_at[step] <= item_beam_at[step-1];
      item_phase_at[step] <= item_phase_at[step-1];
    end
  end

  // beam-gain tables and largest gains
  logic         prepass_write;
  logic [3:0]   prepass_beam;
  logic         table_read [2];
  logic [7:0]   table_address [2];
  logic [127:0] table_rdata [2];
  logic [23:0]  gmax [4][4];
  logic         read_from_item;
  logic [3:0]   read_beam;

  assign prepass_write = result_valid & result_prepass;
  assign prepass_beam = tag_beam(result_tag);
  assign read_from_item = item_valid & (item_kind != ITEM_BOUND);
  assign read_beam = read_from_item ? item_beam : tag_beam(result_tag);

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    logic ce;
    logic we;

    assign we = prepass_write & (prepass_beam[0] == 1'(table_index));
    assign table_read[table_index] = (read_from_item | node_arrive) & (read_beam[0] == 1'(table_index));
    assign ce = we | table_read[table_index];
    assign table_address[table_index] = {matrix, we ? prepass_beam[3:1] : read_beam[3:1]};

    sram_256x128 u_gain_table (
      .clk   (clk),
      .core_clk (core_clk),
      .clock_enable (clock_enable),
      .test_en (scan_en),
      .ce    (ce),
      .we    (we),
      .addr  (table_address[table_index]),
      .wdata ({8'd0, result_gain[95:72], 8'd0, result_gain[71:48], 8'd0, result_gain[47:24], 8'd0, result_gain[23:0]}),
      .rdata (table_rdata[table_index])
    );
  end

  always_ff @(posedge clk) begin
    if (matrix_start) begin
      for (int group = 0; group < 4; group++) begin
        for (int phase = 0; phase < 4; phase++) begin
          gmax[group][phase] <= 24'd0;
        end
      end
    end else if (prepass_write & subset[prepass_beam]) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (result_gain[24*phase +: 24] > gmax[prepass_beam[1:0]][phase]) begin
          gmax[prepass_beam[1:0]][phase] <= result_gain[24*phase +: 24];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepass_done <= 1'b0;
    end else begin
      prepass_done <= prepass_write;
    end
  end

  // scaled gains
  logic [15:0] gain_scale_r;
  logic [23:0] gain_scale_g;
  logic [31:0] gain_scale_low;
  logic [31:0] gain_scale_high;
  logic [24:0] gain_scaled;
  logic [23:0] gain_read;
  logic        gain_table;
  logic [TAG_WIDTH-1:0] gain_tag;

  assign gain_tag = tag_at(5'd2);
  logic [1:0]  gain_phase;

  always_comb begin
    if (item_at[2]) begin
      gain_table = item_beam_at[2][0];
      gain_phase = item_phase_at[2];
    end else begin
      gain_table = gain_tag[2];
      gain_phase = tag_phase(gain_tag);
    end
    gain_read = table_rdata[gain_table][32*gain_phase +: 24];
  end

  always_ff @(posedge clk) begin
    if (item_at[2]) begin
      gain_scale_r <= snr_of(item_rank_at[2]);
      gain_scale_g <= (item_kind_at[2] == ITEM_BOUND) ? gmax[item_beam_at[2][1:0]][item_phase_at[2]] : gain_read;
    end else begin
      gain_scale_r <= snr_of(context_rank[tag_context(tag_at(5'd2))]);
      gain_scale_g <= gain_read;
    end
    gain_scale_low <= gain_scale_g * gain_scale_r[7:0];
    gain_scale_high <= gain_scale_g * gain_scale_r[15:8];
    gain_scaled <= 25'd4096 + 25'((40'(gain_scale_low) + (40'(gain_scale_high) << 8)) >> 16);
  end

  // scaled cross terms
  logic [15:0]        cross_scale_r;
  logic signed [24:0] cross_scale_re;
  logic signed [24:0] cross_scale_im;
  logic signed [33:0] cross_low_re;
  logic signed [33:0] cross_low_im;
  logic signed [33:0] cross_high_re;
  logic signed [33:0] cross_high_im;
  logic signed [24:0] cross_scaled_re;
  logic signed [24:0] cross_scaled_im;
  logic [1:0]         cross_index;

  always_comb begin
    cross_index = at[0] ? 2'd0 : (at[1] ? 2'd1 : 2'd2);
  end

  always_ff @(posedge clk) begin
    cross_scale_r <= snr_of(context_rank[tag_context(at[0] ? result_tag : tag_at({3'd0, cross_index}))]);
    cross_scale_re <= result_cross[50*cross_index +: 25];
    cross_scale_im <= result_cross[50*cross_index+25 +: 25];
    cross_low_re <= cross_scale_re * $signed({1'b0, cross_scale_r[7:0]});
    cross_low_im <= cross_scale_im * $signed({1'b0, cross_scale_r[7:0]});
    cross_high_re <= cross_scale_re * $signed({1'b0, cross_scale_r[15:8]});
    cross_high_im <= cross_scale_im * $signed({1'b0, cross_scale_r[15:8]});
    cross_scaled_re <= 25'((42'(cross_low_re) + (42'(cross_high_re) <<< 8)) >>> 16);
    cross_scaled_im <= 25'((42'(cross_low_im) + (42'(cross_high_im) <<< 8)) >>> 16);
  end

  // factor row
  // every node runs the same schedule, counted in steps from the array result, and nodes arrive at
  // least 13 cycles apart and no intermediate value lives longer, so the multipliers and the
  // intermediate registers are shared, and rows beyond the node's level are forced to 0
  logic signed [26:0] u1_re;
  logic signed [26:0] u1_im;
  logic signed [26:0] u2_re;
  logic signed [26:0] u2_im;
  logic signed [26:0] u3_re;
  logic signed [26:0] u3_im;
  logic signed [24:0] a2_re;
  logic signed [24:0] a2_im;
  logic signed [24:0] a3_re;
  logic signed [24:0] a3_im;
  logic signed [37:0] v3_re;
  logic signed [37:0] v3_im;
  logic [24:0]        a_kk;
  logic signed [37:0] partial_d;
  logic signed [23:0] new_l1_re [2];
  logic signed [23:0] new_l1_im [2];
  logic signed [23:0] new_l2_re [2];
  logic signed [23:0] new_l2_im [2];
  logic signed [26:0] u2_next_re;
  logic signed [26:0] u2_next_im;
  logic signed [26:0] u3_next_re;
  logic signed [26:0] u3_next_im;

  // base - floor(u conj(l) / 2^16)
  // three products, c (a + b), a (c + d) and b (c - d), give ac + bd and bc - ad, and the floor
  // is folded into one sum as (base 2^16 + 2^16 - 1 - x) >> 16
  logic signed [26:0] correction_u_re;
  logic signed [26:0] correction_u_im;
  logic signed [23:0] correction_l_re;
  logic signed [23:0] correction_l_im;
  logic signed [26:0] correction_a;
  logic signed [26:0] correction_b;
  logic signed [23:0] correction_c;
  logic signed [27:0] correction_a_plus_b;
  logic signed [24:0] correction_c_plus_d;
  logic signed [24:0] correction_c_minus_d;
  logic signed [40:0] correction_k1_low;
  logic signed [39:0] correction_k1_high;
  logic signed [39:0] correction_k2_low;
  logic signed [39:0] correction_k2_high;
  logic signed [39:0] correction_k3_low;
  logic signed [39:0] correction_k3_high;
  logic signed [37:0] correction_base_re;
  logic signed [37:0] correction_base_im;
  logic signed [37:0] correction_raw_re;
  logic signed [37:0] correction_raw_im;
  logic signed [37:0] correction_diff_re;
  logic signed [37:0] correction_diff_im;
  logic [1:0]         correction_context;

  always_comb begin
    correction_context = tag_context(at[3] ? tag_at(5'd3) : (at[4] ? tag_at(5'd4) : tag_at(5'd6)));
    if (at[3]) begin
      correction_u_re = 27'(cross_scaled_re);
      correction_u_im = 27'(cross_scaled_im);
      correction_l_re = context_l21_re[correction_context];
      correction_l_im = context_l21_im[correction_context];
    end else if (at[4]) begin
      correction_u_re = u1_re;
      correction_u_im = u1_im;
      correction_l_re = context_l31_re[correction_context];
      correction_l_im = context_l31_im[correction_context];
    end else begin
      correction_u_re = u2_next_re;
      correction_u_im = u2_next_im;
      correction_l_re = context_l32_re[correction_context];
      correction_l_im = context_l32_im[correction_context];
    end
    if (at[5]) begin
      correction_base_re = 38'(a2_re);
      correction_base_im = 38'(a2_im);
    end else if (at[6]) begin
      correction_base_re = 38'(a3_re);
      correction_base_im = 38'(a3_im);
    end else begin
      correction_base_re = v3_re;
      correction_base_im = v3_im;
    end
    correction_diff_re = 38'(((54'(correction_base_re) <<< 16) + 54'sd65535 - 54'(correction_k1_low) - (54'(correction_k1_high) <<< 12) + 54'(correction_k3_low) + (54'(correction_k3_high) <<< 12)) >>> 16);
    correction_diff_im = 38'(((54'(correction_base_im) <<< 16) + 54'sd65535 - 54'(correction_k1_low) - (54'(correction_k1_high) <<< 12) + 54'(correction_k2_low) + (54'(correction_k2_high) <<< 12)) >>> 16);
  end

  always_ff @(posedge clk) begin
    correction_a <= correction_u_re;
    correction_b <= correction_u_im;
    correction_c <= correction_l_re;
    correction_a_plus_b <= 28'(correction_u_re) + 28'(correction_u_im);
    correction_c_plus_d <= 25'(correction_l_re) + 25'(correction_l_im);
    correction_c_minus_d <= 25'(correction_l_re) - 25'(correction_l_im);
    correction_k1_low <= correction_a_plus_b * $signed({1'b0, correction_c[11:0]});
    correction_k1_high <= correction_a_plus_b * $signed(correction_c[23:12]);
    correction_k2_low <= correction_a * $signed({1'b0, correction_c_plus_d[11:0]});
    correction_k2_high <= correction_a * $signed(correction_c_plus_d[24:12]);
    correction_k3_low <= correction_b * $signed({1'b0, correction_c_minus_d[11:0]});
    correction_k3_high <= correction_b * $signed(correction_c_minus_d[24:12]);
    correction_raw_re <= correction_diff_re;
    correction_raw_im <= correction_diff_im;
  end

  always_comb begin
    if (tag_depth(tag_at(5'd6)) >= 2'd2) begin
      u2_next_re = saturate27(correction_raw_re);
      u2_next_im = saturate27(correction_raw_im);
    end else begin
      u2_next_re = '0;
      u2_next_im = '0;
    end
    if (tag_depth(tag_at(5'd9)) == 2'd3) begin
      u3_next_re = saturate27(correction_raw_re);
      u3_next_im = saturate27(correction_raw_im);
    end else begin
      u3_next_re = '0;
      u3_next_im = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (at[3]) begin
      u1_re <= 27'(cross_scaled_re);
      u1_im <= 27'(cross_scaled_im);
    end
    if (at[4]) begin
      a2_re <= cross_scaled_re;
      a2_im <= cross_scaled_im;
    end
    if (at[5]) begin
      a3_re <= cross_scaled_re;
      a3_im <= cross_scaled_im;
      a_kk <= gain_scaled;
    end
    if (at[6]) begin
      u2_re <= u2_next_re;
      u2_im <= u2_next_im;
    end
    if (at[7]) begin
      v3_re <= correction_raw_re;
      v3_im <= correction_raw_im;
    end
    if (at[9]) begin
      u3_re <= u3_next_re;
      u3_im <= u3_next_im;
    end
  end

  // l = u rm / 2^e, saturated
  logic signed [26:0] factor_u_re;
  logic signed [26:0] factor_u_im;
  logic [16:0]        factor_rm;
  logic signed [36:0] factor_re_low;
  logic signed [36:0] factor_im_low;
  logic signed [36:0] factor_re_high;
  logic signed [36:0] factor_im_high;
  logic signed [44:0] factor_product_re;
  logic signed [44:0] factor_product_im;
  logic signed [23:0] factor_l_re;
  logic signed [23:0] factor_l_im;
  logic [1:0]         factor_context;
  logic [4:0]         factor_e;

  always_comb begin
    factor_context = tag_context(at[3] ? tag_at(5'd3) : (at[6] ? tag_at(5'd6) : tag_at(5'd9)));
    if (at[6]) begin
      factor_e = context_e[tag_context(tag_at(5'd6))][0];
    end else if (at[9]) begin
      factor_e = context_e[tag_context(tag_at(5'd9))][1];
    end else begin
      factor_e = context_e[tag_context(tag_at(5'd12))][2];
    end
  end

  always_ff @(posedge clk) begin
    if (at[3]) begin
      factor_u_re <= 27'(cross_scaled_re);
      factor_u_im <= 27'(cross_scaled_im);
      factor_rm <= context_rm[factor_context][0];
    end else if (at[6]) begin
      factor_u_re <= u2_next_re;
      factor_u_im <= u2_next_im;
      factor_rm <= context_rm[factor_context][1];
    end else begin
      factor_u_re <= u3_next_re;
      factor_u_im <= u3_next_im;
      factor_rm <= context_rm[factor_context][2];
    end
    factor_re_low <= factor_u_re * $signed({1'b0, factor_rm[8:0]});
    factor_im_low <= factor_u_im * $signed({1'b0, factor_rm[8:0]});
    factor_re_high <= factor_u_re * $signed({1'b0, factor_rm[16:9]});
    factor_im_high <= factor_u_im * $signed({1'b0, factor_rm[16:9]});
    factor_product_re <= 45'(factor_re_low) + (45'(factor_re_high) <<< 9);
    factor_product_im <= 45'(factor_im_low) + (45'(factor_im_high) <<< 9);
    factor_l_re <= saturate24(factor_product_re >>> factor_e);
    factor_l_im <= saturate24(factor_product_im >>> factor_e);
  end

  always_ff @(posedge clk) begin
    if (at[7]) begin
      new_l1_re[slot_at[7]] <= factor_l_re;
      new_l1_im[slot_at[7]] <= factor_l_im;
    end
    if (at[10]) begin
      new_l2_re[slot_at[10]] <= factor_l_re;
      new_l2_im[slot_at[10]] <= factor_l_im;
    end
  end

  // d = A_kk - sum of floor(u . l / 2^16)
  logic signed [26:0] pivot_u_re;
  logic signed [26:0] pivot_u_im;
  logic signed [23:0] pivot_l_re;
  logic signed [23:0] pivot_l_im;
  logic signed [36:0] pivot_piece [3];
  logic signed [37:0] pivot_base;
  logic signed [37:0] pivot_out;

  always_ff @(posedge clk) begin
    if (at[7]) begin
      pivot_u_re <= u1_re;
      pivot_u_im <= u1_im;
    end else if (at[10]) begin
      pivot_u_re <= u2_re;
      pivot_u_im <= u2_im;
    end else begin
      pivot_u_re <= u3_re;
      pivot_u_im <= u3_im;
    end
    pivot_l_re <= factor_l_re;
    pivot_l_im <= factor_l_im;
    pivot_piece[0] <= pivot_u_re * $signed({1'b0, pivot_l_re[7:0]}) + pivot_u_im * $signed({1'b0, pivot_l_im[7:0]});
    pivot_piece[1] <= pivot_u_re * $signed({1'b0, pivot_l_re[15:8]}) + pivot_u_im * $signed({1'b0, pivot_l_im[15:8]});
    pivot_piece[2] <= pivot_u_re * $signed(pivot_l_re[23:16]) + pivot_u_im * $signed(pivot_l_im[23:16]);
    pivot_out <= 38'(((54'(pivot_base) <<< 16) + 54'sd65535 - 54'(pivot_piece[0]) - (54'(pivot_piece[1]) <<< 8) - (54'(pivot_piece[2]) <<< 16)) >>> 16);
  end

  assign pivot_base = at[9] ? 38'(a_kk) : partial_d;

  always_ff @(posedge clk) begin
    if (at[10] | at[13]) begin
      partial_d <= pivot_out;
    end
  end

  // log2q
  logic [24:0] log_x;
  logic [4:0]  log_e1;
  logic [11:0] log_f;
  logic [3:0]  log_e2;
  logic [11:0] log_base;
  logic [6:0]  log_slope;
  logic [5:0]  log_fraction;
  logic [15:0] log_value;
  logic [24:0] d_at [4];

  always_comb begin
    if (at[16]) begin
      if (pivot_out < 38'sd4096) begin
        log_x = 25'd4096;
      end else begin
        log_x = 25'(pivot_out);
      end
    end else begin
      log_x = gain_scaled;
    end
  end

  always_ff @(posedge clk) begin
    log_e1 <= leading_one(log_x);
    log_f <= 12'(log_x >> (leading_one(log_x) - 5'd12));
    d_at[0] <= log_x;
    log_e2 <= 4'(log_e1 - 5'd12);
    log_base <= 12'(log_table({1'b0, log_f[11:6]}));
    log_slope <= 7'(log_table({1'b0, log_f[11:6]} + 7'd1) - log_table({1'b0, log_f[11:6]}));
    log_fraction <= log_f[5:0];
    d_at[1] <= d_at[0];
    log_value <= {log_e2, 12'd0} + 16'(log_base) + 16'((13'(log_slope) * 13'(log_fraction)) >> 6);
    d_at[2] <= d_at[1];
    d_at[3] <= d_at[2];
  end

  // capacity and bound
  logic [15:0] bound_table [3][4][4];
  logic [17:0] bound_rest;
  logic [17:0] capacity;
  logic [17:0] bound;
  logic [1:0]  rest_rank;
  logic [1:0]  rest_group;
  logic [1:0]  rest_n;
  logic [1:0]  rest_level;
  logic        rest_once;
  logic [1:0]  rest_twice;
  logic [15:0] rest_n_entry;
  logic [15:0] rest_n2_entry;
  logic [1:0]  rest_table;

  // bound of the layers still open
  logic [15:0] rest_n_value;
  logic [15:0] rest_n2_value;
  logic        rest_once_q;
  logic        rest_double_q;

  always_comb begin
    if (item_at[6]) begin
      rest_rank = item_rank_at[6];
      rest_group = item_beam_at[6][1:0];
      rest_n = item_phase_at[6];
      rest_level = 2'd1;
    end else begin
      rest_rank = context_rank[tag_context(tag_at(5'd17))];
      rest_group = context_beam[tag_context(tag_at(5'd17))][1:0];
      rest_n = context_n[tag_context(tag_at(5'd17))];
      rest_level = tag_depth(tag_at(5'd17)) + 2'd1;
    end
    // co-phase n once for ranks 3 and 4 at level 1, n + 2 once or twice
    rest_once = (rest_level == 2'd1) & (rest_rank >= 2'd2);
    if ((rest_rank == 2'd3) & (rest_level != 2'd3)) begin
      rest_twice = 2'd2;
    end else begin
      rest_twice = 2'd1;
    end
    rest_table = (rest_rank == 2'd0) ? 2'd0 : rest_rank - 2'd1;
    rest_n_entry = bound_table[rest_table][rest_group][rest_n];
    rest_n2_entry = bound_table[rest_table][rest_group][rest_n + 2'd2];
  end

  always_ff @(posedge clk) begin
    rest_n_value <= rest_n_entry;
    rest_n2_value <= rest_n2_entry;
    rest_once_q <= rest_once;
    rest_double_q <= rest_twice == 2'd2;
    bound_rest <= (rest_once_q ? 18'(rest_n_value) : 18'd0) + (rest_double_q ? {1'b0, rest_n2_value, 1'b0} : 18'(rest_n2_value));
    if (item_at[8]) begin
      capacity <= 18'(log_value);
      bound <= 18'(log_value) + bound_rest;
    end else begin
      capacity <= context_capacity[tag_context(tag_at(5'd19))] + 18'(log_value);
      bound <= context_capacity[tag_context(tag_at(5'd19))] + 18'(log_value) + bound_rest;
    end
    if (item_at[8] & (item_kind_at[8] == ITEM_BOUND)) begin
      bound_table[item_rank_at[8] - 2'd1][item_beam_at[8][1:0]][item_phase_at[8]] <= log_value;
    end
  end

  // decision
  logic                 decide_node;
  logic                 decide_item;
  logic [TAG_WIDTH-1:0] decide_tag;
  logic [1:0]           decide_context;
  logic [1:0]           decide_rank;
  logic [1:0]           decide_level;
  logic                 decide_leaf;
  logic                 decide_keep;
  logic [511:0]         entry;

  assign decide_node = at[20];
  assign decide_item = item_at[9];
  assign decide_tag = tag_at(5'd20);
  assign decide_context = tag_context(decide_tag);
  assign decide_rank = decide_item ? item_rank_at[9] : context_rank[decide_context];
  assign decide_level = decide_item ? 2'd1 : tag_depth(decide_tag) + 2'd1;
  assign decide_leaf = decide_item ? (item_kind_at[9] == ITEM_LEAF) : (tag_depth(decide_tag) == decide_rank);
  assign decide_keep = prune_disable | ~best_valid | (bound >= best_capacity);

  always_comb begin
    entry = '0;
    entry[1:0] = decide_rank;
    entry[3:2] = decide_level;
    entry[29:12] = capacity;
    entry[47:30] = bound;
    entry[72:48] = d_at[3];
    if (decide_item) begin
      entry[7:4] = item_beam_at[9];
      entry[11:10] = item_phase_at[9];
    end else begin
      entry[7:4] = context_beam[decide_context];
      entry[9:8] = tag_i13(decide_tag);
      entry[11:10] = context_n[decide_context];
      entry[77:73] = context_e[decide_context][0];
      entry[144:128] = context_rm[decide_context][0];
      if (decide_level == 2'd2) begin
        entry[185:162] = new_l1_re[slot_at[20]];
        entry[209:186] = new_l1_im[slot_at[20]];
      end else begin
        entry[82:78] = context_e[decide_context][1];
        entry[161:145] = context_rm[decide_context][1];
        entry[185:162] = context_l21_re[decide_context];
        entry[209:186] = context_l21_im[decide_context];
        entry[279:256] = new_l1_re[slot_at[20]];
        entry[303:280] = new_l1_im[slot_at[20]];
        entry[407:384] = new_l2_re[slot_at[20]];
        entry[431:408] = new_l2_im[slot_at[20]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      push_valid <= 1'b0;
      node_done <= 1'b0;
      item_done <= 1'b0;
    end else begin
      leaf_valid <= (decide_node | (decide_item & (item_kind_at[9] != ITEM_BOUND))) & decide_leaf;
      push_valid <= (decide_node | (decide_item & (item_kind_at[9] == ITEM_ROOT))) & ~decide_leaf & decide_keep;
      node_done <= decide_node;
      item_done <= decide_item;
    end
  end

  // only the used fields of the stack entry are registered
  logic [82:0] entry_header;
  logic [81:0] entry_row2;
  logic [47:0] entry_row3;
  logic [47:0] entry_row4;

  assign push_entry = {80'd0, entry_row4, 80'd0, entry_row3, 46'd0, entry_row2, 45'd0, entry_header};

  always_ff @(posedge clk) begin
    leaf_capacity <= capacity;
    leaf_rank <= decide_rank;
    leaf_key <= {entry[7:4], entry[9:8], entry[11:10]};
    entry_header <= entry[82:0];
    entry_row2 <= entry[209:128];
    entry_row3 <= entry[303:256];
    entry_row4 <= entry[431:384];
    node_context <= decide_context;
    node_release <= tag_release(decide_tag);
  end

  // a bulk read never meets a pre-pass write in the same gain table
  assert property (@(posedge clk) disable iff (!rst_n) !(prepass_write & read_from_item & (prepass_beam[0] == item_beam[0])));

  // shared intermediate registers need nodes at least 13 cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) node_arrive |-> (at[12:1] == 12'd0));

  // node update latency
  assert property (@(posedge clk) disable iff (!rst_n) node_done |-> $past(result_valid & ~result_prepass, DECISION_LATENCY));
  assert property (@(posedge clk) disable iff (!rst_n) $past(result_valid & ~result_prepass, DECISION_LATENCY) |-> node_done);

endmodule
