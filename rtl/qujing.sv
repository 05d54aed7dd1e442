module qujing #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [127:0] gram_data,
  input  logic         gram_valid,
  input  logic         gram_last,
  output logic         gram_ready,

  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  output logic         rpt_last,
  input  logic         rpt_ready,
  input  logic         rpt_start,
  output logic         rpt_done,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic         core_rst_n;
  logic         reg_rst_n;

  logic         start_q;
  logic         core_live;
  logic         start_request;
  logic [2:0]   hold_count;
  logic         hold_open;

  logic         sequencer_enable;
  logic         ingest_enable;
  logic         assembly_enable;
  logic         search_enable;
  logic         cholesky_enable;
  logic         projection_enable;
  logic         sequencer_clk;
  logic         ingest_clk;
  logic         assembly_clk;
  logic         search_clk;
  logic         cholesky_clk;
  logic         projection_clk;

  logic         sequencer_request;
  logic         ingest_request;
  logic         assembly_request;
  logic         crossing_busy;

  logic         start_refused;
  logic         report_open;
  logic         snapshot_request;
  logic         snapshot_capture;
  logic [87:0]  snapshot_data;
  logic         ingest_open;
  logic         ingest_buffer;
  logic         ingest_end;
  logic [4:0]   matrices_written;
  logic         framing_event;
  logic         overflow_event;

  logic         job_valid;
  logic         job_ready;
  logic         job_buffer;
  logic [1:0]   job_rank_limit;
  logic         job_prune_disable;
  logic [15:0]  job_subset;
  logic [63:0]  job_snr_scale;
  logic [4:0]   job_matrices;
  logic         job_final;
  logic         job_done;
  logic         search_busy;

  logic         result_valid;
  logic [63:0]  result_word;

  logic         stream_valid;
  logic         stream_slot;
  logic [4:0]   stream_matrices;
  logic         stream_done;
  logic [20:0]  stream_nodes;
  logic         close_event;
  logic         close_mismatch;
  logic [4:0]   close_matrices;
  logic [20:0]  close_nodes;

  logic         gram_read_enable;
  logic [7:0]   gram_read_address;
  logic [511:0] gram_read_data;

  logic         node_valid;
  logic         node_ready;
  logic         node_prepass;
  logic [5:0]   node_address;
  logic [1:0]   node_depth;
  logic [3:0]   node_beam;
  logic [1:0]   node_phase;
  logic [11:0]  node_layer_beams;
  logic [5:0]   node_layer_phases;
  logic [12:0]  node_tag;

  logic         projection_valid;
  logic         projection_prepass;
  logic [12:0]  projection_tag;
  logic [149:0] projection_cross;
  logic [95:0]  projection_gain;

  logic [63:0]  matrix_snr_scale;
  logic [15:0]  matrix_subset;
  logic         matrix_prune_disable;
  logic [4:0]   matrix_index;
  logic         matrix_start;

  logic         item_valid;
  logic [1:0]   item_kind;
  logic [1:0]   item_rank;
  logic [3:0]   item_beam;
  logic [1:0]   item_phase;
  logic         item_done;

  logic         parent_valid;
  logic [1:0]   parent_context;
  logic [511:0] parent_entry;
  logic         parent_loaded;
  logic         prepass_done;

  logic         best_valid;
  logic [17:0]  best_capacity;
  logic         leaf_valid;
  logic [17:0]  leaf_capacity;
  logic [1:0]   leaf_rank;
  logic [7:0]   leaf_key;
  logic         push_valid;
  logic [511:0] push_entry;
  logic         node_done;
  logic [1:0]   node_context;
  logic         node_release;

  // resets
  sync_reset u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sync_reset u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // report start, taken from the first cycle after the synchronized reset has been released
  always_ff @(posedge clk_core) begin
    start_q <= rpt_start;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
      start_request <= 1'b0;
    end else begin
      core_live <= 1'b1;
      start_request <= start_q & core_live;
    end
  end

  // root clock gate enables, a cycle ahead of the gated edge
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_open) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign hold_open = hold_count != 3'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sequencer_enable <= 1'b1;
      ingest_enable <= 1'b1;
      assembly_enable <= 1'b1;
      search_enable <= 1'b1;
      cholesky_enable <= 1'b1;
      projection_enable <= 1'b1;
    end else begin
      sequencer_enable <= hold_open | start_q | start_request | sequencer_request | crossing_busy;
      ingest_enable <= hold_open | ingest_open | ingest_request | search_busy;
      assembly_enable <= hold_open | search_busy | stream_valid | assembly_request;
      search_enable <= hold_open | search_busy;
      cholesky_enable <= hold_open | search_busy;
      projection_enable <= hold_open | search_busy;
    end
  end

  clock_gate u_sequencer_gate (
    .clk     (clk_core),
    .en      (sequencer_enable),
    .test_en (scan_en),
    .gclk    (sequencer_clk)
  );

  clock_gate u_ingest_gate (
    .clk     (clk_core),
    .en      (ingest_enable),
    .test_en (scan_en),
    .gclk    (ingest_clk)
  );

  clock_gate u_assembly_gate (
    .clk     (clk_core),
    .en      (assembly_enable),
    .test_en (scan_en),
    .gclk    (assembly_clk)
  );

  clock_gate u_search_gate (
    .clk     (clk_core),
    .en      (search_enable),
    .test_en (scan_en),
    .gclk    (search_clk)
  );

  clock_gate u_cholesky_gate (
    .clk     (clk_core),
    .en      (cholesky_enable),
    .test_en (scan_en),
    .gclk    (cholesky_clk)
  );

  clock_gate u_projection_gate (
    .clk     (clk_core),
    .en      (projection_enable),
    .test_en (scan_en),
    .gclk    (projection_clk)
  );

  // periphery
  register_port #(
    .LANES (LANES)
  ) u_register_port (
    .reg_clk          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (sequencer_clk),
    .core_rst_n       (core_rst_n),
    .snapshot_request (snapshot_request),
    .snapshot_capture (snapshot_capture),
    .snapshot_data    (snapshot_data),
    .start_refused    (start_refused),
    .framing_event    (framing_event),
    .overflow_event   (overflow_event),
    .close_event      (close_event),
    .close_mismatch   (close_mismatch),
    .close_matrices   (close_matrices),
    .close_nodes      (close_nodes),
    .report_open      (report_open),
    .core_busy        (crossing_busy)
  );

  report_sequencer u_report_sequencer (
    .clk               (sequencer_clk),
    .rst_n             (core_rst_n),
    .start_request     (start_request),
    .start_refused     (start_refused),
    .report_open       (report_open),
    .snapshot_request  (snapshot_request),
    .snapshot_capture  (snapshot_capture),
    .snapshot_data     (snapshot_data),
    .ingest_open       (ingest_open),
    .ingest_buffer     (ingest_buffer),
    .ingest_end        (ingest_end),
    .matrices_written  (matrices_written),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .search_clocked    (search_enable),
    .job_buffer        (job_buffer),
    .job_rank_limit    (job_rank_limit),
    .job_prune_disable (job_prune_disable),
    .job_subset        (job_subset),
    .job_snr_scale     (job_snr_scale),
    .job_matrices      (job_matrices),
    .job_final         (job_final),
    .job_done          (job_done),
    .search_busy       (search_busy),
    .stream_valid      (stream_valid),
    .stream_slot       (stream_slot),
    .stream_matrices   (stream_matrices),
    .stream_done       (stream_done),
    .stream_nodes      (stream_nodes),
    .close_event       (close_event),
    .close_mismatch    (close_mismatch),
    .close_matrices    (close_matrices),
    .close_nodes       (close_nodes),
    .clock_request     (sequencer_request)
  );

  gram_ingest u_gram_ingest (
    .clk              (ingest_clk),
    .core_clk         (clk_core),
    .clock_enable     (ingest_enable),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .gram_data        (gram_data),
    .gram_valid       (gram_valid),
    .gram_last        (gram_last),
    .gram_ready       (gram_ready),
    .ingest_open      (ingest_open),
    .ingest_buffer    (ingest_buffer),
    .ingest_end       (ingest_end),
    .matrices_written (matrices_written),
    .framing_event    (framing_event),
    .overflow_event   (overflow_event),
    .read_enable      (gram_read_enable),
    .read_address     (gram_read_address),
    .read_data        (gram_read_data),
    .clock_request    (ingest_request)
  );

  report_assembly u_report_assembly (
    .clk             (assembly_clk),
    .core_clk        (clk_core),
    .clock_enable    (assembly_enable),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .search_slot     (job_buffer),
    .stream_valid    (stream_valid),
    .stream_slot     (stream_slot),
    .stream_matrices (stream_matrices),
    .stream_done     (stream_done),
    .stream_nodes    (stream_nodes),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_last        (rpt_last),
    .rpt_ready       (rpt_ready),
    .rpt_done        (rpt_done),
    .clock_request   (assembly_request)
  );

  // search core
  search_control u_search_control (
    .clk               (search_clk),
    .core_clk          (clk_core),
    .clock_enable      (search_enable),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_buffer        (job_buffer),
    .job_rank_limit    (job_rank_limit),
    .job_prune_disable (job_prune_disable),
    .job_subset        (job_subset),
    .job_snr_scale     (job_snr_scale),
    .job_matrices      (job_matrices),
    .job_final         (job_final),
    .job_done          (job_done),
    .result_valid      (result_valid),
    .result_word       (result_word),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_prepass      (node_prepass),
    .node_address      (node_address),
    .node_depth        (node_depth),
    .node_beam         (node_beam),
    .node_phase        (node_phase),
    .node_layer_beams  (node_layer_beams),
    .node_layer_phases (node_layer_phases),
    .node_tag          (node_tag),
    .snr_scale         (matrix_snr_scale),
    .subset            (matrix_subset),
    .prune_disable     (matrix_prune_disable),
    .matrix            (matrix_index),
    .matrix_start      (matrix_start),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_rank         (item_rank),
    .item_beam         (item_beam),
    .item_phase        (item_phase),
    .item_done         (item_done),
    .parent_valid      (parent_valid),
    .parent_context    (parent_context),
    .parent_entry      (parent_entry),
    .parent_loaded     (parent_loaded),
    .prepass_done      (prepass_done),
    .best_valid        (best_valid),
    .best_capacity     (best_capacity),
    .leaf_valid        (leaf_valid),
    .leaf_capacity     (leaf_capacity),
    .leaf_rank         (leaf_rank),
    .leaf_key          (leaf_key),
    .push_valid        (push_valid),
    .push_entry        (push_entry),
    .node_done         (node_done),
    .node_context      (node_context),
    .node_release      (node_release)
  );

  projection_array #(
    .LANES (LANES)
  ) u_projection_array (
    .clk               (projection_clk),
    .rst_n             (core_rst_n),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_prepass      (node_prepass),
    .node_address      (node_address),
    .node_depth        (node_depth),
    .node_beam         (node_beam),
    .node_phase        (node_phase),
    .node_layer_beams  (node_layer_beams),
    .node_layer_phases (node_layer_phases),
    .node_tag          (node_tag),
    .gram_read_enable  (gram_read_enable),
    .gram_read_address (gram_read_address),
    .gram_read_data    (gram_read_data),
    .result_valid      (projection_valid),
    .result_prepass    (projection_prepass),
    .result_tag        (projection_tag),
    .result_cross      (projection_cross),
    .result_gain       (projection_gain)
  );

  cholesky_update u_cholesky_update (
    .clk            (cholesky_clk),
    .core_clk       (clk_core),
    .clock_enable   (cholesky_enable),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .snr_scale      (matrix_snr_scale),
    .subset         (matrix_subset),
    .prune_disable  (matrix_prune_disable),
    .matrix         (matrix_index),
    .matrix_start   (matrix_start),
    .item_valid     (item_valid),
    .item_kind      (item_kind),
    .item_rank      (item_rank),
    .item_beam      (item_beam),
    .item_phase     (item_phase),
    .item_done      (item_done),
    .parent_valid   (parent_valid),
    .parent_context (parent_context),
    .parent_entry   (parent_entry),
    .parent_loaded  (parent_loaded),
    .result_valid   (projection_valid),
    .result_prepass (projection_prepass),
    .result_tag     (projection_tag),
    .result_cross   (projection_cross),
    .result_gain    (projection_gain),
    .prepass_done   (prepass_done),
    .best_valid     (best_valid),
    .best_capacity  (best_capacity),
    .leaf_valid     (leaf_valid),
    .leaf_capacity  (leaf_capacity),
    .leaf_rank      (leaf_rank),
    .leaf_key       (leaf_key),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .node_done      (node_done),
    .node_context   (node_context),
    .node_release   (node_release)
  );

  // scan chains are stitched after placement
  assign scan_out = 22'd0;

endmodule
