module prd_rerun
  import prd_rerun_pkg::*;
#(
  parameter int LANES = 2,
  parameter int PLACES = 5,
  parameter int SPANS = 10,
  parameter int TASKS = 6,
  parameter int PIECES = 6,
  parameter int SAMPLE_ROWS = (LANES > 3) ? 4 : 3,
  parameter int ENTRIES = 10 * LANES + 1
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [11:0]      rows,
  input  logic [3:0]       reads,
  input  logic [3:0]       threshold,
  input  logic [31:0][8:0] expected,
  output logic [5:0]       mem_ce,
  output logic [5:0]       mem_we,
  output logic [5:0][10:0] mem_addr,
  output logic [5:0][38:0] mem_wdata,
  input  logic [5:0][38:0] mem_rdata,
  output logic [31:0]      m_tdata,
  output logic             m_tvalid,
  output logic             m_tlast,
  output logic             m_tuser,
  input  logic             m_tready,
  output logic             done,
  output logic             busy
);

  // scheduler
  logic             scan_req;
  logic [10:0]      scan_row;
  logic             scan_grant;
  logic             scan_rvalid;
  logic             look_req;
  logic [10:0]      look_row;
  logic             look_grant;
  logic             look_rvalid;
  logic [LANES-1:0] span_valid;
  span_t            span;
  span_t            span_second;
  logic [LANES-1:0] span_which;
  logic             short_only;
  logic [11:0]      scan_left;
  logic [LANES-1:0] place_done;
  logic [LANES-1:0] span_done;
  logic [10:0]      lane_oldest [LANES];
  logic [LANES-1:0] oldest_two;
  logic [LANES-1:0] rows_asked;
  logic [11:0]      bound_row;
  logic             spans_listed;
  logic             scan_first;
  logic             lane_room;

  prd_scheduler #(
    .LANES   (LANES),
    .PLACES  (PLACES),
    .SPANS   (SPANS),
    .ENTRIES (ENTRIES)
  ) u_scheduler (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .start        (start),
    .finish       (done),
    .rows         (rows),
    .mask_req     (scan_req),
    .mask_row     (scan_row),
    .mask_grant   (scan_grant),
    .mask_rvalid  (scan_rvalid),
    .mask_rdata   (mem_rdata[2][35:0]),
    .look_req     (look_req),
    .look_row     (look_row),
    .look_grant   (look_grant),
    .look_rvalid  (look_rvalid),
    .span_valid   (span_valid),
    .span         (span),
    .span_second  (span_second),
    .span_which   (span_which),
    .short_only   (short_only),
    .scan_left    (scan_left),
    .place_done   (place_done),
    .span_done    (span_done),
    .lane_oldest  (lane_oldest),
    .oldest_two   (oldest_two),
    .rows_asked   (rows_asked),
    .bound_row    (bound_row),
    .spans_listed (spans_listed),
    .scan_first   (scan_first),
    .lane_room    (lane_room),
    .busy         (busy)
  );

  // lanes and their fetch units
  logic [LANES-1:0] row_req;
  logic [10:0]      row_req_row [LANES];
  logic [LANES-1:0] row_grant;
  logic [LANES-1:0] row_rvalid;
  logic [LANES-1:0] piece_valid;
  piece_t [LANES-1:0] piece;
  logic [LANES-1:0] piece_grant;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic              step_valid;
    logic              step_ready;
    logic [15:0]       step_pos;
    logic              step_first;
    logic              step_all_valid;
    logic [3:0]        step_start_state;
    logic              step_last;
    logic              step_sector_end;
    logic signed [5:0] step_sample;
    logic              step_pinned;
    logic              step_pin_value;
    logic [3:0][5:0]   step_tail_sample;
    logic [3:0]        step_tail_value;
    logic              dec_valid;
    logic [15:0]       dec_pos;
    logic              dec_bit;
    logic              flush_valid;
    logic [15:0]       flush_pos;
    logic [50:0]       flush_bits;
    logic              spans_held;
    span_t             lane_span;

    // with four lanes a span can come on either of the scheduler's two buses
    if (LANES > 3) begin : g_bus
      assign lane_span = span_which[i] ? span_second : span;
    end else begin : g_one_bus
      assign lane_span = span;
    end

    prd_fetch #(
      .PLACES      (PLACES),
      .SPANS       (SPANS),
      .TASKS       (TASKS),
      .PIECES      (PIECES),
      .SAMPLE_ROWS (SAMPLE_ROWS)
    ) u_fetch (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .start            (start),
      .finish           (done),
      .reads            (reads),
      .threshold        (threshold),
      .span_valid       (span_valid[i]),
      .span             (lane_span),
      .span_done        (span_done[i]),
      .place_done       (place_done[i]),
      .oldest_row       (lane_oldest[i]),
      .oldest_two       (oldest_two[i]),
      .rows_asked       (rows_asked[i]),
      .spans_held       (spans_held),
      .row_req          (row_req[i]),
      .row_req_row      (row_req_row[i]),
      .row_grant        (row_grant[i]),
      .row_rvalid       (row_rvalid[i]),
      .count0_rdata     (mem_rdata[0][35:0]),
      .count1_rdata     (mem_rdata[1][35:0]),
      .sample_rdata     ({mem_rdata[5][35:0], mem_rdata[4][35:0], mem_rdata[3][35:0]}),
      .step_valid       (step_valid),
      .step_ready       (step_ready),
      .step_pos         (step_pos),
      .step_first       (step_first),
      .step_all_valid   (step_all_valid),
      .step_start_state (step_start_state),
      .step_last        (step_last),
      .step_sector_end  (step_sector_end),
      .step_sample      (step_sample),
      .step_pinned      (step_pinned),
      .step_pin_value   (step_pin_value),
      .step_tail_sample (step_tail_sample),
      .step_tail_value  (step_tail_value),
      .dec_valid        (dec_valid),
      .dec_pos          (dec_pos),
      .dec_bit          (dec_bit),
      .flush_valid      (flush_valid),
      .flush_pos        (flush_pos),
      .flush_bits       (flush_bits),
      .piece_valid      (piece_valid[i]),
      .piece            (piece[i]),
      .piece_grant      (piece_grant[i])
    );

    prd_lane u_lane (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .expected         (expected),
      .spans_held       (spans_held),
      .step_valid       (step_valid),
      .step_ready       (step_ready),
      .step_pos         (step_pos),
      .step_first       (step_first),
      .step_all_valid   (step_all_valid),
      .step_start_state (step_start_state),
      .step_last        (step_last),
      .step_sector_end  (step_sector_end),
      .step_sample      (step_sample),
      .step_pinned      (step_pinned),
      .step_pin_value   (step_pin_value),
      .step_tail_sample (step_tail_sample),
      .step_tail_value  (step_tail_value),
      .dec_valid        (dec_valid),
      .dec_pos          (dec_pos),
      .dec_bit          (dec_bit),
      .flush_valid      (flush_valid),
      .flush_pos        (flush_pos),
      .flush_bits       (flush_bits),
      .idle             ()
    );
  end

  // count and sample reads
  logic        row_ce;
  logic [10:0] row_addr;

  prd_rerun_row_arbiter #(
    .LANES (LANES)
  ) u_row_arbiter (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .start      (start),
    .finish     (done),
    .req        (row_req),
    .req_row    (row_req_row),
    .grant      (row_grant),
    .rvalid     (row_rvalid),
    .row_ce     (row_ce),
    .row_addr   (row_addr)
  );

  // write combiner
  logic [11:0] merge_next;
  logic        row_open;
  logic        write_req;
  logic [10:0] write_row;
  logic [35:0] write_data;
  logic        write_grant;

  prd_combiner #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_combiner (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .start       (start),
    .finish      (done),
    .piece_valid (piece_valid),
    .piece       (piece),
    .piece_grant (piece_grant),
    .mask_req    (write_req),
    .mask_row    (write_row),
    .mask_wdata  (write_data),
    .mask_grant  (write_grant),
    .span_done   (span_done),
    .merge_row   (merge_next),
    .row_open    (row_open)
  );

  // output merger
  logic        merge_req;
  logic        merge_behind;
  logic [10:0] merge_row;
  logic        merge_grant;
  logic        merge_rvalid;

  prd_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .start       (start),
    .rows        (rows),
    .scan_left   (scan_left),
    .short_only  (short_only),
    .bound_row   (bound_row),
    .row_open    (row_open),
    .read_next   (merge_next),
    .mask_req    (merge_req),
    .behind      (merge_behind),
    .mask_row    (merge_row),
    .mask_grant  (merge_grant),
    .mask_rvalid (merge_rvalid),
    .mask_rdata  (mem_rdata[2][35:0]),
    .write_grant (write_grant),
    .write_row   (write_row),
    .write_data  (write_data),
    .m_tdata     (m_tdata),
    .m_tvalid    (m_tvalid),
    .m_tlast     (m_tlast),
    .m_tuser     (m_tuser),
    .m_tready    (m_tready),
    .done        (done)
  );

  // mask port
  logic        mask_ce;
  logic        mask_we;
  logic [10:0] mask_addr;
  logic [38:0] mask_wdata;

  prd_rerun_mask_arbiter #(
    .LANES (LANES)
  ) u_mask_arbiter (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .start        (start),
    .finish       (done),
    .spans_listed (spans_listed),
    .scan_first   (scan_first),
    .lane_room    (lane_room),
    .scan_req     (scan_req),
    .scan_row     (scan_row),
    .scan_grant   (scan_grant),
    .scan_rvalid  (scan_rvalid),
    .write_req    (write_req),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_grant  (write_grant),
    .merge_req    (merge_req),
    .merge_behind (merge_behind),
    .merge_row    (merge_row),
    .merge_grant  (merge_grant),
    .merge_rvalid (merge_rvalid),
    .look_req     (look_req),
    .look_row     (look_row),
    .look_grant   (look_grant),
    .look_rvalid  (look_rvalid),
    .mask_ce      (mask_ce),
    .mask_we      (mask_we),
    .mask_addr    (mask_addr),
    .mask_wdata   (mask_wdata)
  );

  // request bundle, index 2 is the mask
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      mem_ce[m] = row_ce;
      mem_we[m] = 1'b0;
      mem_addr[m] = row_addr;
      mem_wdata[m] = '0;
    end
    mem_ce[2] = mask_ce;
    mem_we[2] = mask_we;
    mem_addr[2] = mask_addr;
    mem_wdata[2] = mask_wdata;
  end

`ifndef SYNTHESIS
  // a merger read never passes a write that the combiner still owes its row
  logic merge_early;

  always_comb begin
    merge_early = u_combiner.cap_valid & (u_combiner.cap.row == merge_row);
    for (int e = 0; e < ENTRIES; e++) begin
      merge_early |= u_combiner.entry_valid[e] & (u_combiner.entry_row[e] == merge_row);
    end
    for (int j = 0; j < LANES; j++) begin
      merge_early |= (j < int'(u_combiner.job_count)) & u_combiner.job_mem[(int'(u_combiner.job_rd) + j) % LANES].write
                   & (u_combiner.job_mem[(int'(u_combiner.job_rd) + j) % LANES].row == merge_row);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n & u_combiner.running) begin
      assert (!(merge_grant && merge_early))
        else $error("merger read of row %0d while the combiner owes it a write", merge_row);
    end
  end
`endif

endmodule
