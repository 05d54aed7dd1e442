module register_port #(
  parameter int LANES = 4
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        snapshot_request,
  output logic        snapshot_capture,
  output logic [87:0] snapshot_data,

  input  logic        start_refused,
  input  logic        framing_event,
  input  logic        overflow_event,
  input  logic        close_event,
  input  logic        close_mismatch,
  input  logic [4:0]  close_matrices,
  input  logic [20:0] close_nodes,
  input  logic        report_open,

  output logic        core_busy
);

  localparam logic [7:0] VERSION = 8'd2;

  // register domain
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        in_reset;
  logic        live;
  logic        access;

  logic [1:0]  rank_limit;
  logic        prune_disable;
  logic [4:0]  matrix_count;
  logic [15:0] subset;
  logic [15:0] snr_scale [4];
  logic [3:0]  status_flags;
  logic [20:0] node_count;
  logic [4:0]  matrices;
  logic        report_open_sync;
  logic [31:0] read_value;
  logic [3:0]  flags_clear;
  logic [3:0]  flags_set;

  logic        snapshot_req_sync;
  logic        snapshot_ack;
  logic        snapshot_load;

  logic        status_req_sync;
  logic        status_ack;
  logic        status_load;
  logic        status_apply;
  logic [3:0]  applied_flags;
  logic        applied_close;
  logic [4:0]  applied_matrices;
  logic [20:0] applied_nodes;

  // core domain
  logic        snapshot_req;
  logic        snapshot_ack_sync;

  logic        status_req;
  logic        status_ack_sync;
  logic        status_dirty;
  logic [3:0]  pending_flags;
  logic        pending_close;
  logic [4:0]  pending_matrices;
  logic [20:0] pending_nodes;
  logic [3:0]  held_flags;
  logic        held_close;
  logic [4:0]  held_matrices;
  logic [20:0] held_nodes;
  logic [3:0]  new_flags;
  logic        status_launch;

  // port flops
  always_ff @(posedge reg_clk) begin
    req_q <= reg_req;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // the registers and both copies take the reset from this flop, so that an assertion close to
  // an edge reaches all of them at the same edge. Its loads leave it most of the 16 ns cycle to
  // settle, so one stage is enough. The acknowledges also take the reset straight from the
  // synchronizer, which can withhold a copy from the core but never send one that was not made.
  always_ff @(posedge reg_clk) begin
    in_reset <= ~reg_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // four-phase access, done once in the cycle before ack rises
  assign access = req_q & live & ~reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= req_q & live;
    end
  end

  // register file
  assign flags_clear = (access & write_q & (addr_q == 8'h08)) ? wdata_q[3:0] : 4'b0000;
  assign flags_set = status_apply ? applied_flags : 4'b0000;

  always_ff @(posedge reg_clk) begin
    if (in_reset) begin
      rank_limit <= 2'd3;
      prune_disable <= 1'b0;
      matrix_count <= 5'd20;
      subset <= 16'hffff;
      for (int rank = 0; rank < 4; rank++) begin
        snr_scale[rank] <= 16'h0100;
      end
      status_flags <= 4'b0000;
      node_count <= 21'd0;
      matrices <= 5'd0;
    end else begin
      if (access & write_q) begin
        case (addr_q)
          8'h01: begin
            rank_limit <= wdata_q[1:0];
            prune_disable <= wdata_q[8];
          end
          8'h02: begin
            matrix_count <= wdata_q[4:0];
          end
          8'h03: begin
            subset <= wdata_q[15:0];
          end
          8'h04, 8'h05, 8'h06, 8'h07: begin
            snr_scale[addr_q[1:0]] <= wdata_q[15:0];
          end
          default: begin
          end
        endcase
      end
      // a flag set in the cycle of its clear stays set
      status_flags <= (status_flags & ~flags_clear) | flags_set;
      if (status_apply & applied_close) begin
        node_count <= applied_nodes;
        matrices <= applied_matrices;
      end
    end
  end

  always_comb begin
    case (addr_q)
      8'h00: read_value = {16'd0, VERSION, 4'd0, 4'(LANES)};
      8'h01: read_value = {23'd0, prune_disable, 6'd0, rank_limit};
      8'h02: read_value = {27'd0, matrix_count};
      8'h03: read_value = {16'd0, subset};
      8'h04: read_value = {16'd0, snr_scale[0]};
      8'h05: read_value = {16'd0, snr_scale[1]};
      8'h06: read_value = {16'd0, snr_scale[2]};
      8'h07: read_value = {16'd0, snr_scale[3]};
      8'h08: read_value = {23'd0, report_open_sync, 4'd0, status_flags};
      8'h09: read_value = {11'd0, node_count};
      8'h0a: read_value = {27'd0, matrices};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (access & ~write_q) begin
      reg_rdata <= read_value;
    end
  end

  sync_bit u_sync_report_open (
    .clk (reg_clk),
    .d   (report_open),
    .q   (report_open_sync)
  );

  // snapshot, register side: copy on request, held until the request falls
  sync_bit u_sync_snapshot_req (
    .clk (reg_clk),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  assign snapshot_load = snapshot_req_sync & ~snapshot_ack & ~in_reset;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || in_reset) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (snapshot_load) begin
      snapshot_data <= {snr_scale[3], snr_scale[2], snr_scale[1], snr_scale[0], subset, matrix_count, prune_disable, rank_limit};
    end
  end

  // status, register side
  sync_bit u_sync_status_req (
    .clk (reg_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_load = status_req_sync & ~status_ack & ~in_reset;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || in_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (in_reset) begin
      status_apply <= 1'b0;
    end else begin
      status_apply <= status_load;
    end
  end

  // the held word is copied as a whole, then applied from the copy in the next cycle
  always_ff @(posedge reg_clk) begin
    if (status_load) begin
      applied_flags <= held_flags;
      applied_close <= held_close;
      applied_matrices <= held_matrices;
      applied_nodes <= held_nodes;
    end
  end

  // snapshot, core side
  sync_bit u_sync_snapshot_ack (
    .clk (core_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  assign snapshot_capture = snapshot_req & snapshot_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_req) begin
      snapshot_req <= ~snapshot_ack_sync;
    end else begin
      snapshot_req <= snapshot_request & ~snapshot_ack_sync;
    end
  end

  // status, core side: events collect while a transfer is in flight
  sync_bit u_sync_status_ack (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign new_flags = {overflow_event, framing_event, close_event & close_mismatch, start_refused};
  assign status_launch = ~status_req & ~status_ack_sync & status_dirty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
      status_dirty <= 1'b0;
      pending_flags <= 4'b0000;
      pending_close <= 1'b0;
    end else begin
      if (status_launch) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
      if (status_launch) begin
        status_dirty <= (new_flags != 4'b0000) | close_event;
        pending_flags <= new_flags;
        pending_close <= close_event;
      end else begin
        status_dirty <= status_dirty | (new_flags != 4'b0000) | close_event;
        pending_flags <= pending_flags | new_flags;
        pending_close <= pending_close | close_event;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (close_event) begin
      pending_matrices <= close_matrices;
      pending_nodes <= close_nodes;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_launch) begin
      held_flags <= pending_flags;
      held_close <= pending_close;
      held_matrices <= pending_matrices;
      held_nodes <= pending_nodes;
    end
  end

  assign core_busy = snapshot_req | snapshot_ack_sync | status_req | status_ack_sync | status_dirty;

endmodule
