module report_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_request,
  output logic        start_refused,
  output logic        report_open,

  output logic        snapshot_request,
  input  logic        snapshot_capture,
  input  logic [87:0] snapshot_data,

  output logic        ingest_open,
  output logic        ingest_buffer,
  input  logic        ingest_end,
  input  logic [4:0]  matrices_written,

  output logic        job_valid,
  input  logic        job_ready,
  input  logic        search_clocked,
  output logic        job_buffer,
  output logic [1:0]  job_rank_limit,
  output logic        job_prune_disable,
  output logic [15:0] job_subset,
  output logic [63:0] job_snr_scale,
  output logic [4:0]  job_matrices,
  output logic        job_final,
  input  logic        job_done,
  output logic        search_busy,

  output logic        stream_valid,
  output logic        stream_slot,
  output logic [4:0]  stream_matrices,
  input  logic        stream_done,
  input  logic [20:0] stream_nodes,

  output logic        close_event,
  output logic        close_mismatch,
  output logic [4:0]  close_matrices,
  output logic [20:0] close_nodes,

  output logic        clock_request
);

  // two report entries in a ring, entry e uses Gram buffer e and report slot e
  logic [1:0]  entry_open;
  logic [1:0]  entry_snapshot;
  logic [1:0]  entry_ingested;
  logic [1:0]  entry_searched;
  logic [4:0]  entry_matrices [2];

  logic [1:0]  entry_rank_limit [2];
  logic        entry_prune_disable [2];
  logic [15:0] entry_subset [2];
  logic [63:0] entry_snr_scale [2];
  logic [4:0]  entry_matrix_count [2];

  logic        tail;
  logic        head;
  logic        snapshot_pointer;
  logic        ingest_pointer;
  logic        search_pointer;
  logic        job_active;

  logic        start_accept;
  logic        job_take;
  logic        close;

  assign close = stream_done;
  assign start_accept = start_request & (~entry_open[tail] | (close & (tail == head)));

  // snapshot, ingest, search and stream each follow the opening order
  assign snapshot_request = entry_open[snapshot_pointer] & ~entry_snapshot[snapshot_pointer];

  assign ingest_open = entry_open[ingest_pointer] & ~entry_ingested[ingest_pointer];
  assign ingest_buffer = ingest_pointer;

  assign job_valid = entry_open[search_pointer] & entry_snapshot[search_pointer] & ~entry_searched[search_pointer] & ~job_active;
  assign job_buffer = search_pointer;
  assign job_rank_limit = entry_rank_limit[search_pointer];
  assign job_prune_disable = entry_prune_disable[search_pointer];
  assign job_subset = entry_subset[search_pointer];
  assign job_snr_scale = entry_snr_scale[search_pointer];
  assign job_final = entry_ingested[search_pointer];
  assign job_matrices = entry_ingested[search_pointer] ? entry_matrices[search_pointer] : matrices_written;
  assign search_busy = job_valid | job_active;

  // search_control's ready counts only at an edge that its clock gate lets through
  assign job_take = job_valid & job_ready & search_clocked;

  assign stream_valid = entry_open[head] & entry_searched[head];
  assign stream_slot = head;
  assign stream_matrices = entry_matrices[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_open <= 2'b00;
      entry_snapshot <= 2'b00;
      entry_ingested <= 2'b00;
      entry_searched <= 2'b00;
      tail <= 1'b0;
      head <= 1'b0;
      snapshot_pointer <= 1'b0;
      ingest_pointer <= 1'b0;
      search_pointer <= 1'b0;
      job_active <= 1'b0;
      start_refused <= 1'b0;
      report_open <= 1'b0;
    end else begin
      start_refused <= start_request & ~start_accept;

      if (close) begin
        entry_open[head] <= 1'b0;
        head <= ~head;
      end

      if (start_accept) begin
        entry_open[tail] <= 1'b1;
        entry_snapshot[tail] <= 1'b0;
        entry_ingested[tail] <= 1'b0;
        entry_searched[tail] <= 1'b0;
        tail <= ~tail;
      end

      if (snapshot_capture) begin
        entry_snapshot[snapshot_pointer] <= 1'b1;
        snapshot_pointer <= ~snapshot_pointer;
      end

      if (ingest_end) begin
        entry_ingested[ingest_pointer] <= 1'b1;
        ingest_pointer <= ~ingest_pointer;
      end

      if (job_take) begin
        job_active <= 1'b1;
      end
      if (job_done) begin
        job_active <= 1'b0;
        entry_searched[search_pointer] <= 1'b1;
        search_pointer <= ~search_pointer;
      end

      report_open <= (entry_open & ~({1'b0, close} << head)) != 2'b00 | start_accept;
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    if (ingest_end) begin
      entry_matrices[ingest_pointer] <= matrices_written;
    end
    if (snapshot_capture) begin
      entry_rank_limit[snapshot_pointer] <= snapshot_data[1:0];
      entry_prune_disable[snapshot_pointer] <= snapshot_data[2];
      entry_matrix_count[snapshot_pointer] <= snapshot_data[7:3];
      entry_subset[snapshot_pointer] <= snapshot_data[23:8];
      entry_snr_scale[snapshot_pointer] <= snapshot_data[87:24];
    end
  end

  // report close, reported to the register domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_event <= 1'b0;
    end else begin
      close_event <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      close_mismatch <= entry_matrices[head] != entry_matrix_count[head];
      close_matrices <= entry_matrices[head];
      close_nodes <= stream_nodes;
    end
  end

  assign clock_request = (entry_open != 2'b00) | close_event;

endmodule
