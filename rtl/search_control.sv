module search_control #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 core_clk,
  input  logic                 clock_enable,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_buffer,
  input  logic [1:0]           job_rank_limit,
  input  logic                 job_prune_disable,
  input  logic [15:0]          job_subset,
  input  logic [63:0]          job_snr_scale,
  input  logic [4:0]           job_matrices,
  input  logic                 job_final,
  output logic                 job_done,

  output logic                 result_valid,
  output logic [63:0]          result_word,

  output logic                 node_valid,
  input  logic                 node_ready,
  output logic                 node_prepass,
  output logic [5:0]           node_address,
  output logic [1:0]           node_depth,
  output logic [3:0]           node_beam,
  output logic [1:0]           node_phase,
  output logic [11:0]          node_layer_beams,
  output logic [5:0]           node_layer_phases,
  output logic [TAG_WIDTH-1:0] node_tag,

  output logic [63:0]          snr_scale,
  output logic [15:0]          subset,
  output logic                 prune_disable,
  output logic [4:0]           matrix,
  output logic                 matrix_start,

  output logic                 item_valid,
  output logic [1:0]           item_kind,
  output logic [1:0]           item_rank,
  output logic [3:0]           item_beam,
  output logic [1:0]           item_phase,
  input  logic                 item_done,

  output logic                 parent_valid,
  output logic [1:0]           parent_context,
  output logic [511:0]         parent_entry,
  input  logic                 parent_loaded,

  input  logic                 prepass_done,

  output logic                 best_valid,
  output logic [17:0]          best_capacity,

  input  logic                 leaf_valid,
  input  logic [17:0]          leaf_capacity,
  input  logic [1:0]           leaf_rank,
  input  logic [7:0]           leaf_key,
  input  logic                 push_valid,
  input  logic [511:0]         push_entry,
  input  logic                 node_done,
  input  logic [1:0]           node_context,
  input  logic                 node_release
);

  localparam logic [1:0] ITEM_BOUND = 2'd0;
  localparam logic [1:0] ITEM_LEAF = 2'd1;
  localparam logic [1:0] ITEM_ROOT = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    PREPASS,
    BULK_WAIT,
    TREE,
    RESULT
  } state_t;

  typedef enum logic [2:0] {
    BULK_GROUP,
    BULK_BOUNDS,
    BULK_LEAVES,
    BULK_ROOTS,
    BULK_DONE
  } bulk_state_t;

  typedef enum logic [2:0] {
    POP_IDLE,
    POP_READ,
    POP_CHECK,
    POP_LOAD,
    POP_ISSUE
  } pop_state_t;

  state_t      state;
  logic        buffer;
  logic [1:0]  rank_limit;
  logic [4:0]  prepass_count;
  logic [4:0]  prepass_seen;
  logic [3:0]  item_count;
  logic [1:0]  item_rank_next;
  bulk_state_t bulk_state;
  logic [1:0]  bulk_group;
  logic [2:0]  groups_done;
  logic [7:0]  items_in_flight;
  logic [15:0] nodes;
  logic [4:0]  nodes_in_flight;
  logic [8:0]  stack_pointer;
  logic [1:0]  best_rank;
  logic [7:0]  best_key;
  logic        search_idle;
  logic        matrix_begin;
  logic        tree_node_taken;
  logic        issue_release;
  logic [1:0]  issue_i13;
  logic [1:0]  parent_i13_child;

  assign job_ready = (state == IDLE);
  assign matrix_begin = (state == WAIT) & (job_matrices > matrix);

  // running best
  logic leaf_beats;

  always_comb begin
    if (!best_valid) begin
      leaf_beats = 1'b1;
    end else if (leaf_capacity != best_capacity) begin
      leaf_beats = leaf_capacity > best_capacity;
    end else if (leaf_rank != best_rank) begin
      leaf_beats = leaf_rank < best_rank;
    end else begin
      leaf_beats = leaf_key < best_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (matrix_begin) begin
      best_valid <= 1'b0;
    end else if (leaf_valid & leaf_beats) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_valid & leaf_beats) begin
      best_capacity <= leaf_capacity;
      best_rank <= leaf_rank;
      best_key <= leaf_key;
    end
  end

  // candidate stack
  // pushes have the port, and a pop waits for a cycle without one
  logic         pop_request;
  logic         stack_ce;
  logic         stack_we;
  logic [7:0]   stack_address;
  logic [511:0] stack_rdata;
  pop_state_t   pop_state;
  logic [8:0]   stack_top;
  logic         stack_empty;
  logic [7:0]   push_address;
  logic [7:0]   pop_address;

  assign stack_ce = push_valid | pop_request;
  assign stack_we = push_valid;
  assign stack_address = push_valid ? push_address : pop_address;

  for (genvar macro_index = 0; macro_index < 4; macro_index++) begin : g_stack
    sram_256x128 u_stack (
      .clk   (clk),
      .core_clk (core_clk),
      .clock_enable (clock_enable),
      .test_en (scan_en),
      .ce    (stack_ce),
      .we    (stack_we),
      .addr  (stack_address),
      .wdata (push_entry[128*macro_index +: 128]),
      .rdata (stack_rdata[128*macro_index +: 128])
    );
  end

  assign parent_entry = stack_rdata;

  // pointer, pointer - 1 and an empty flag, so that a pop needs neither a subtraction nor a compare
  // the flag follows a wrap of the pointer as well, which keeps it equal to pointer == 0 for any
  // sequence of pushes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_pointer <= 9'd0;
      stack_top <= 9'h1ff;
      stack_empty <= 1'b1;
    end else if (push_valid) begin
      stack_pointer <= stack_pointer + 9'd1;
      stack_top <= stack_pointer;
      stack_empty <= (stack_pointer == 9'h1ff);
    end else if (pop_request) begin
      stack_pointer <= stack_top;
      stack_top <= stack_top - 9'd1;
      stack_empty <= (stack_top == 9'd0);
    end
  end

  // the macros take their address from a copy of the pointer pair, which is placed beside them,
  // to keep the long wires to the four macros out of the pointer loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_address <= 8'd0;
      pop_address <= 8'hff;
    end else if (push_valid) begin
      push_address <= push_address + 8'd1;
      pop_address <= push_address;
    end else if (pop_request) begin
      push_address <= pop_address;
      pop_address <= pop_address - 8'd1;
    end
  end

  // popped parent and its children
  logic [3:0]  context_busy;
  logic [3:0]  context_ready;
  logic [1:0]  free_context;
  logic        context_available;
  logic [1:0]  parent_rank;
  logic [1:0]  parent_level;
  logic [3:0]  parent_beam;
  logic [1:0]  parent_i13;
  logic [1:0]  parent_n;
  logic [3:0]  child_mask;
  logic [1:0]  child_i13;
  logic [3:0]  pop_mask;
  logic        pop_prune;
  logic [17:0] pop_bound;
  logic [1:0]  pop_rank;
  logic [1:0]  pop_level;
  logic [3:0]  pop_beam;

  assign pop_rank = stack_rdata[1:0];
  assign pop_level = stack_rdata[3:2];
  assign pop_beam = stack_rdata[7:4];
  assign pop_bound = stack_rdata[47:30];
  assign pop_prune = ~prune_disable & best_valid & (pop_bound < best_capacity);

  always_comb begin
    pop_mask = 4'b0000;
    if (pop_level != 2'd1) begin
      pop_mask = 4'b0001;
    end else if (pop_rank == 2'd1) begin
      for (int i = 0; i < 4; i++) begin
        pop_mask[i] = subset[pop_beam + 4'(4 * i)];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        pop_mask[i] = subset[pop_beam + 4'(4 * i + 4)];
      end
    end
  end

  always_comb begin
    free_context = 2'd0;
    context_available = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (!context_busy[i]) begin
        free_context = 2'(i);
        context_available = 1'b1;
      end
    end
  end

  assign search_idle = (state == TREE) & (pop_state == POP_IDLE) & stack_empty & (nodes_in_flight == 5'd0) & ~push_valid;
  assign pop_request = (state == TREE) & (pop_state == POP_IDLE) & ~stack_empty & ~push_valid & context_available;

  // layers of the child
  logic [3:0] other_beam;
  logic [1:0] n_plus_two;
  logic [3:0] layer_beam [4];
  logic [1:0] layer_phase [4];
  logic [1:0] next_i13;
  logic       last_child;

  always_comb begin
    other_beam = (parent_rank == 2'd1) ? parent_beam + {parent_i13_child, 2'b00} : parent_beam + {parent_i13_child, 2'b00} + 4'd4;
    n_plus_two = parent_n + 2'd2;
    layer_beam[0] = parent_beam;
    layer_phase[0] = parent_n;
    layer_beam[1] = other_beam;
    layer_phase[1] = (parent_rank == 2'd1) ? n_plus_two : parent_n;
    layer_beam[2] = parent_beam;
    layer_phase[2] = n_plus_two;
    layer_beam[3] = other_beam;
    layer_phase[3] = n_plus_two;
  end

  assign parent_i13_child = (parent_level == 2'd1) ? issue_i13 : parent_i13;

  always_comb begin
    next_i13 = child_i13;
    last_child = 1'b1;
    for (int i = 3; i >= 0; i--) begin
      if ((2'(i) > child_i13) & child_mask[i]) begin
        next_i13 = 2'(i);
        last_child = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_state <= POP_IDLE;
      parent_valid <= 1'b0;
      context_busy <= 4'd0;
      context_ready <= 4'd0;
    end else begin
      parent_valid <= 1'b0;
      if (node_done & node_release) begin
        context_busy[node_context] <= 1'b0;
        context_ready[node_context] <= 1'b0;
      end
      case (pop_state)
        POP_IDLE: begin
          if (pop_request) begin
            pop_state <= POP_READ;
          end
        end
        POP_READ: begin
          pop_state <= POP_CHECK;
        end
        POP_CHECK: begin
          if (pop_prune | (pop_mask == 4'd0)) begin
            pop_state <= POP_IDLE;
          end else begin
            pop_state <= POP_LOAD;
            parent_valid <= 1'b1;
            parent_context <= free_context;
            context_busy[free_context] <= 1'b1;
          end
        end
        POP_LOAD: begin
          if (parent_loaded) begin
            pop_state <= POP_ISSUE;
            context_ready[parent_context] <= 1'b1;
          end
        end
        default: begin
          if (node_valid & node_ready & last_child) begin
            pop_state <= POP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop_state == POP_CHECK) begin
      parent_rank <= pop_rank;
      parent_level <= pop_level;
      parent_beam <= pop_beam;
      parent_i13 <= stack_rdata[9:8];
      parent_n <= stack_rdata[11:10];
      child_mask <= pop_mask;
      child_i13 <= 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (pop_mask[i]) begin
          child_i13 <= 2'(i);
        end
      end
    end else if ((pop_state == POP_ISSUE) & node_valid & node_ready) begin
      child_i13 <= next_i13;
    end
  end

  // node issue
  logic tree_issue;
  logic prepass_issue;

  // the pre-pass runs group by group (beams g, g+4, g+8, g+12) and each group's gains sit in one
  // table, so the bulk items of a group read while the next group writes the other table, and a
  // group's pre-pass waits until the bulk items of the group two before it have all been issued
  assign prepass_issue = (state == PREPASS) & (prepass_count != 5'd16) & ~(node_valid & ~node_ready) & ({1'b0, prepass_count[3:2]} <= groups_done + 3'd1);
  assign tree_issue = (pop_state == POP_ISSUE) & ~(node_valid & ~node_ready) & ~(node_valid & node_ready & last_child);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else if (prepass_issue | tree_issue) begin
      node_valid <= 1'b1;
    end else if (node_ready) begin
      node_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepass_issue) begin
      node_prepass <= 1'b1;
      node_address <= {buffer, matrix};
      node_depth <= 2'd0;
      node_beam <= {prepass_count[1:0], prepass_count[3:2]};
      node_phase <= 2'd0;
      node_layer_beams <= '0;
      node_layer_phases <= '0;
      node_tag <= TAG_WIDTH'({prepass_count[1:0], prepass_count[3:2], 2'd0});
    end else if (tree_issue) begin
      node_prepass <= 1'b0;
      node_address <= {buffer, matrix};
      node_depth <= parent_level;
      node_beam <= layer_beam[parent_level];
      node_phase <= layer_phase[parent_level];
      node_layer_beams <= {layer_beam[2], layer_beam[1], layer_beam[0]};
      node_layer_phases <= {layer_phase[2], layer_phase[1], layer_phase[0]};
      node_tag <= TAG_WIDTH'({parent_context, issue_release, parent_level, parent_i13_child, layer_beam[parent_level], layer_phase[parent_level]});
    end
  end

  // release the context with the last child
  always_comb begin
    issue_release = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if ((2'(i) > issue_i13) & child_mask[i]) begin
        issue_release = 1'b0;
      end
    end
  end

  assign issue_i13 = (node_valid & node_ready) ? next_i13 : child_i13;

  // search sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      job_done <= 1'b0;
      result_valid <= 1'b0;
      matrix_start <= 1'b0;
      prepass_count <= 5'd0;
      prepass_seen <= 5'd0;
      items_in_flight <= 8'd0;
      nodes_in_flight <= 5'd0;
      nodes <= 16'd0;
    end else begin
      job_done <= 1'b0;
      result_valid <= 1'b0;
      matrix_start <= 1'b0;

      if (prepass_done) begin
        prepass_seen <= prepass_seen + 5'd1;
      end
      // at most 624 nodes a matrix, so the count needs no saturation
      if (node_valid & node_ready) begin
        nodes <= nodes + 16'd1;
      end
      case ({tree_node_taken, node_done})
        2'b10: nodes_in_flight <= nodes_in_flight + 5'd1;
        2'b01: nodes_in_flight <= nodes_in_flight - 5'd1;
        default: ;
      endcase
      case ({item_valid, item_done})
        2'b10: items_in_flight <= items_in_flight + 8'd1;
        2'b01: items_in_flight <= items_in_flight - 8'd1;
        default: ;
      endcase

      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= WAIT;
            matrix <= 5'd0;
          end
        end
        WAIT: begin
          if (job_matrices > matrix) begin
            matrix_start <= 1'b1;
            nodes <= 16'd0;
            prepass_count <= 5'd0;
            prepass_seen <= 5'd0;
            state <= (subset == 16'd0) ? RESULT : PREPASS;
          end else if (job_final) begin
            job_done <= 1'b1;
            state <= IDLE;
          end
        end
        PREPASS: begin
          if (prepass_issue) begin
            prepass_count <= prepass_count + 5'd1;
          end
          if (bulk_state == BULK_DONE) begin
            state <= BULK_WAIT;
          end
        end
        BULK_WAIT: begin
          if ((items_in_flight == 8'd0) & ~item_valid) begin
            state <= TREE;
          end
        end
        TREE: begin
          if (search_idle) begin
            state <= RESULT;
          end
        end
        default: begin
          result_valid <= 1'b1;
          matrix <= matrix + 5'd1;
          state <= WAIT;
        end
      endcase
    end
  end

  // bulk items of a group once its four pre-pass beams are in: bound table entries, rank-1
  // leaves, then level-1 candidates (rank RL down to 2, beams and co-phases downwards)
  logic       bulk_issue;
  logic [1:0] bulk_kind;
  logic [1:0] bulk_rank;
  logic [3:0] bulk_beam;
  logic [1:0] bulk_phase;
  logic       bulk_group_end;

  always_comb begin
    bulk_issue = 1'b0;
    bulk_kind = ITEM_ROOT;
    bulk_rank = item_rank_next;
    bulk_beam = {~item_count[2:1], bulk_group};
    bulk_phase = {1'b0, ~item_count[0]};
    bulk_group_end = 1'b0;
    case (bulk_state)
      BULK_BOUNDS: begin
        bulk_issue = 1'b1;
        bulk_kind = ITEM_BOUND;
        bulk_rank = item_count[3:2] + 2'd1;
        bulk_beam = {2'd0, bulk_group};
        bulk_phase = item_count[1:0];
      end
      BULK_LEAVES: begin
        bulk_issue = subset[{item_count[3:2], bulk_group}];
        bulk_kind = ITEM_LEAF;
        bulk_rank = 2'd0;
        bulk_beam = {item_count[3:2], bulk_group};
        bulk_phase = item_count[1:0];
        bulk_group_end = (item_count == 4'd15) & (rank_limit == 2'd0);
      end
      BULK_ROOTS: begin
        bulk_issue = subset[{~item_count[2:1], bulk_group}];
        bulk_group_end = (item_count[2:0] == 3'd7) & (item_rank_next == 2'd1);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      bulk_state <= BULK_DONE;
      bulk_group <= 2'd0;
      groups_done <= 3'd0;
      item_count <= 4'd0;
      item_rank_next <= 2'd0;
    end else begin
      item_valid <= 1'b0;
      if (matrix_begin) begin
        bulk_state <= BULK_GROUP;
        bulk_group <= 2'd0;
        groups_done <= 3'd0;
      end else if (state == PREPASS) begin
        item_valid <= bulk_issue;
        if (bulk_state != BULK_GROUP) begin
          item_count <= item_count + 4'd1;
        end
        if (bulk_group_end) begin
          bulk_group <= bulk_group + 2'd1;
          groups_done <= groups_done + 3'd1;
        end
        case (bulk_state)
          BULK_GROUP: begin
            item_count <= 4'd0;
            item_rank_next <= rank_limit;
            if (prepass_seen >= {1'b0, bulk_group, 2'b00} + 5'd4) begin
              bulk_state <= (rank_limit == 2'd0) ? BULK_LEAVES : BULK_BOUNDS;
            end
          end
          BULK_BOUNDS: begin
            if (item_count == {rank_limit - 2'd1, 2'b11}) begin
              item_count <= 4'd0;
              bulk_state <= BULK_LEAVES;
            end
          end
          BULK_LEAVES: begin
            if (item_count == 4'd15) begin
              item_count <= 4'd0;
              if (rank_limit != 2'd0) begin
                bulk_state <= BULK_ROOTS;
              end else begin
                bulk_state <= (bulk_group == 2'd3) ? BULK_DONE : BULK_GROUP;
              end
            end
          end
          BULK_ROOTS: begin
            if (item_count[2:0] == 3'd7) begin
              item_count <= 4'd0;
              item_rank_next <= item_rank_next - 2'd1;
              if (item_rank_next == 2'd1) begin
                bulk_state <= (bulk_group == 2'd3) ? BULK_DONE : BULK_GROUP;
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    item_kind <= bulk_kind;
    item_rank <= bulk_rank;
    item_beam <= bulk_beam;
    item_phase <= bulk_phase;
  end

  assign tree_node_taken = node_valid & node_ready & ~node_prepass;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & job_valid) begin
      buffer <= job_buffer;
      rank_limit <= job_rank_limit;
      prune_disable <= job_prune_disable;
      subset <= job_subset;
      snr_scale <= job_snr_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESULT) begin
      if (best_valid) begin
        result_word <= {14'd0, nodes, best_capacity, best_key[1:0], best_key[3:2], best_key[7:4], best_rank, 1'b1, matrix};
      end else begin
        result_word <= {59'd0, matrix};
      end
    end
  end

  // stack depth
  assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> (stack_pointer < 9'd256));

  // pointer copies agree
  assert property (@(posedge clk) disable iff (!rst_n) (stack_empty == (stack_pointer == 9'd0)) & (stack_top == stack_pointer - 9'd1) & (push_address == stack_pointer[7:0]) & (pop_address == stack_top[7:0]));

  // no child before its parent's bound
  assert property (@(posedge clk) disable iff (!rst_n) (node_valid & node_ready & ~node_prepass) |-> context_ready[node_tag[12:11]]);

  // running best in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) (leaf_valid & leaf_beats & ~matrix_begin) |=> (best_valid & (best_capacity == $past(leaf_capacity)) & (best_rank == $past(leaf_rank)) & (best_key == $past(leaf_key))));

endmodule
