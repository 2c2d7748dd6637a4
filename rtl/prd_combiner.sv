module prd_combiner
  import prd_rerun_pkg::*;
#(
  parameter int LANES = 2,
  parameter int ENTRIES = 21
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   finish,
  input  logic [LANES-1:0]       piece_valid,
  input  piece_t [LANES-1:0]     piece,
  output logic [LANES-1:0]       piece_grant,
  output logic                   mask_req,
  output logic [10:0]            mask_row,
  output logic [35:0]            mask_wdata,
  input  logic                   mask_grant,
  output logic [LANES-1:0]       span_done,
  input  logic [11:0]            merge_row,
  output logic                   row_open
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic unit_rst;
  logic gated_clk;
  logic clock_on;
  logic running;

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  assign clock_on = running | start | unit_rst;

  prd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // write queue towards the mask port
  typedef struct packed {
    logic                 write;
    logic [10:0]          row;
    logic [17:0]          flag;
    logic [17:0]          value;
    logic                 last;
    logic [LANE_BITS-1:0] lane;
  } job_t;

  localparam int JOBS = LANES;
  localparam int JOB_BITS = $clog2(JOBS);
  localparam int JOB_COUNT_BITS = $clog2(JOBS + 1);

  job_t                      job_mem [JOBS];
  logic [JOB_BITS-1:0]       job_wr;
  logic [JOB_BITS-1:0]       job_rd;
  logic [JOB_COUNT_BITS-1:0] job_count;
  job_t                      job_head;
  job_t       job_new;
  logic       job_push;
  logic       job_pop;

  function automatic logic [4:0] ones(input logic [17:0] bits);
    logic [4:0] count;
    count = '0;
    for (int c = 0; c < 18; c++) begin
      count = count + 5'(bits[c]);
    end
    return count;
  endfunction

  // captured piece with its row match and the count of columns it owns
  logic                 cap_valid;
  piece_t               cap;
  logic [LANE_BITS-1:0] cap_lane;
  logic [ENTRIES-1:0]   cap_hit;
  logic                 cap_open;
  logic                 cap_whole;
  logic [4:0]           cap_own_count;

  // piece intake, round robin over the lanes
  logic [LANE_BITS-1:0] turn;
  logic [LANE_BITS-1:0] pick;
  logic                 pick_valid;
  logic                 take;
  logic [LANES-1:0]     eligible;
  logic                 room;
  piece_t               incoming;

  // a lane granted last cycle still shows the piece it gave up
  assign eligible = piece_valid & ~piece_grant;
  assign room = (job_count + JOB_COUNT_BITS'(cap_valid)) < JOB_COUNT_BITS'(JOBS);
  assign take = pick_valid & room;

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (eligible[(int'(turn) + k) % LANES]) begin
        pick = LANE_BITS'((int'(turn) + k) % LANES);
        pick_valid = 1'b1;
      end
    end
  end

  // With four lanes the pieces of the lowest row on offer are taken from every lane in one
  // cycle, as one piece, because the short spans of a row come from several lanes and one piece
  // a cycle would bound them. The pieces own disjoint columns and carry the same pins.
  logic [LANES-1:0] taken;
  logic [LANES-1:0] taken_last;

  if (LANES > 3) begin : g_gather
    // the lowest row goes first, so that the later pieces of a row can gather behind it
    always_comb begin
      for (int p = 0; p < LANES; p++) begin
        taken[p] = eligible[p];
        for (int j = 0; j < LANES; j++) begin
          if (eligible[j] & (piece[j].row < piece[p].row)) begin
            taken[p] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      incoming = '0;
      taken_last = '0;
      for (int j = 0; j < LANES; j++) begin
        if (taken[j]) begin
          incoming.row = incoming.row | piece[j].row;
          incoming.flag = incoming.flag | piece[j].flag;
          incoming.own = incoming.own | piece[j].own;
          incoming.value = incoming.value | (piece[j].value & (piece[j].own | piece[j].flag));
          incoming.last = incoming.last | piece[j].last;
          taken_last[j] = piece[j].last;
        end
      end
    end
  end else begin : g_single
    always_comb begin
      taken = '0;
      taken[pick] = 1'b1;
      taken_last = '0;
      incoming = piece[pick];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      turn <= '0;
      piece_grant <= '0;
      cap_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      turn <= '0;
      piece_grant <= '0;
      cap_valid <= 1'b0;
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      piece_grant <= '0;
      cap_valid <= take;
      if (take) begin
        piece_grant <= taken;
        turn <= (int'(pick) == LANES - 1) ? '0 : pick + 1'b1;
      end
    end
  end

  // open rows
  // Every piece of a row carries the same pinned flags and the pinned values, and the pieces
  // own disjoint columns. An entry therefore keeps the values and the count of disputed
  // columns still open, and the closing piece supplies the flags.
  logic [ENTRIES-1:0] entry_valid;
  logic [10:0]        entry_row   [ENTRIES];
  logic [17:0]        entry_value [ENTRIES];
  logic [4:0]         entry_left  [ENTRIES];
  logic [ENTRIES-1:0] free_one;
  logic [ENTRIES-1:0] match;
  logic               own_any;
  logic               whole;
  logic               open_ahead;

  always_comb begin
    free_one = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_one = '0;
        free_one[e] = 1'b1;
      end
    end
  end

  // The row match is taken a cycle early against the entries as they stand. A row that the
  // captured piece opens in this cycle is matched against the captured row instead.
  assign own_any = |incoming.own;
  assign whole = &(incoming.flag | incoming.own);
  assign open_ahead = cap_valid & cap_open & (cap.row == incoming.row);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = own_any & ((entry_valid[e] & (entry_row[e] == incoming.row)) | (open_ahead & free_one[e]));
    end
  end

  logic cap_clk;

  prd_clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (clock_on & take),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap <= incoming;
    cap_lane <= pick;
    cap_hit <= match;
    cap_open <= own_any & ~(|match) & ~whole;
    cap_whole <= own_any & ~(|match) & whole;
    cap_own_count <= ones(incoming.own);
  end

  // merge into the hit entry
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] entry_load;
  logic [17:0]        hit_value;
  logic [4:0]         hit_left;
  logic [4:0]         left_next;
  logic [17:0]        value_next;
  logic               merge_done;
  logic               open_new;

  always_comb begin
    hit_value = '0;
    hit_left = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = cap_valid & cap_hit[e];
      hit_value = hit_value | (entry_value[e] & {18{cap_hit[e]}});
      hit_left = hit_left | (entry_left[e] & {5{cap_hit[e]}});
    end
  end

  assign merge_done = (|hit) & (hit_left == cap_own_count);
  assign closed = merge_done ? hit : '0;
  assign open_new = cap_valid & cap_open;
  assign entry_load = open_new ? free_one : '0;
  assign left_next = open_new ? ones(~cap.flag) - cap_own_count : hit_left - cap_own_count;
  assign value_next = open_new ? cap.value : ((hit_value & ~cap.own) | (cap.value & cap.own));

  always_comb begin
    job_new.write = 1'b0;
    job_new.row = cap.row;
    job_new.flag = cap.flag;
    job_new.value = cap.value;
    job_new.last = cap.last;
    job_new.lane = cap_lane;
    job_push = cap_valid & (cap.last | cap_whole);
    if (merge_done) begin
      job_new.write = 1'b1;
      job_new.value = (hit_value & ~cap.own) | (cap.value & cap.own);
      job_push = 1'b1;
    end else if (cap_whole) begin
      job_new.write = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      entry_valid <= '0;
    end else if (start) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~closed) | (open_new ? free_one : '0);
    end
  end

  // An opening piece writes every column, a merging piece only those it owns. A merge rewrites
  // the row with the same row, so one gate covers the whole entry.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [10:0] row;
    logic [17:0] value;
    logic [4:0]  left;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & (entry_load[e] | hit[e])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= cap.row;
      value <= value_next;
      left <= left_next;
    end

    assign entry_row[e] = row;
    assign entry_value[e] = value;
    assign entry_left[e] = left;
  end

  // open rows up to the row after the merger's next one, registered, so that the check still
  // covers the row the merger reads in the next cycle
  logic [11:0] merge_reach;

  assign merge_reach = merge_row + 12'd1;

  always_ff @(posedge gated_clk) begin
    logic open;
    open = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      open = open | (entry_valid[e] & ({1'b0, entry_row[e]} <= merge_reach));
    end
    row_open <= open;
  end

  // lanes whose span ends with the job, one lane unless pieces were taken together
  logic [LANES-1:0] head_done;

  if (LANES > 3) begin : g_done
    logic [LANES-1:0] cap_done;
    logic [LANES-1:0] job_done [JOBS];

    always_ff @(posedge cap_clk) begin
      cap_done <= taken_last;
    end

    for (genvar j = 0; j < JOBS; j++) begin : g_slot
      logic             slot_clk;
      logic [LANES-1:0] done;

      prd_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_on & job_push & (job_wr == JOB_BITS'(j))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        done <= cap_done;
      end

      assign job_done[j] = done;
    end

    assign head_done = job_done[job_rd];
  end else begin : g_lane_done
    always_comb begin
      head_done = '0;
      head_done[job_head.lane] = 1'b1;
    end
  end

  // writes leave in order, and a span is done once its last piece has left
  assign job_head = job_mem[job_rd];
  assign mask_req = (job_count != '0) & job_head.write;
  assign mask_row = job_head.row;
  assign job_pop = (job_count != '0) & (~job_head.write | mask_grant);

  for (genvar c = 0; c < 18; c++) begin : g_word
    assign mask_wdata[2*c+1] = job_head.flag[c];
    assign mask_wdata[2*c] = job_head.value[c];
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      job_wr <= '0;
      job_rd <= '0;
      job_count <= '0;
      span_done <= '0;
    end else if (start) begin
      job_wr <= '0;
      job_rd <= '0;
      job_count <= '0;
      span_done <= '0;
    end else begin
      if (job_push) begin
        job_wr <= (int'(job_wr) == JOBS - 1) ? '0 : job_wr + 1'b1;
      end
      if (job_pop) begin
        job_rd <= (int'(job_rd) == JOBS - 1) ? '0 : job_rd + 1'b1;
      end
      job_count <= job_count + JOB_COUNT_BITS'(job_push) - JOB_COUNT_BITS'(job_pop);
      span_done <= '0;
      if (job_pop & job_head.last) begin
        span_done <= head_done;
      end
    end
  end

  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic job_clk;
    job_t job;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & job_push & (job_wr == JOB_BITS'(j))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job <= job_new;
    end

    assign job_mem[j] = job;
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (running & ~unit_rst) begin
      assert (!(open_new && entry_valid == '1))
        else $error("combiner entries exhausted");
      assert (!(job_push && job_count == JOB_COUNT_BITS'(JOBS)))
        else $error("write queue overflow");
    end
  end
`endif

endmodule
