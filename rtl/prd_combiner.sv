module prd_combiner
  import prd_rerun_pkg::*;
#(
  parameter int LANES = 2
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
  output logic [LANES-1:0]       span_done
);

  // two unfinished spans a lane bound the rows shared between spans to this count
  localparam int ENTRIES = 4 * LANES + 1;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic unit_rst;
  logic gated_clk;
  logic running;

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  prd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | start | unit_rst),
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

  job_t       job_mem [4];
  logic [1:0] job_wr;
  logic [1:0] job_rd;
  logic [2:0] job_count;
  job_t       job_head;
  job_t       job_new;
  logic       job_push;
  logic       job_pop;

  // captured piece with its row match
  logic                 cap_valid;
  piece_t               cap;
  logic [LANE_BITS-1:0] cap_lane;
  logic [ENTRIES-1:0]   cap_hit;
  logic                 cap_open;
  logic                 cap_whole;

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
  assign room = (job_count + 3'(cap_valid)) <= 3'd3;
  assign take = pick_valid & room;
  assign incoming = piece[pick];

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
        piece_grant[pick] <= 1'b1;
        turn <= (int'(pick) == LANES - 1) ? '0 : pick + 1'b1;
      end
    end
  end

  // open rows
  logic [ENTRIES-1:0] entry_valid;
  logic [10:0]        entry_row   [ENTRIES];
  logic [17:0]        entry_flag  [ENTRIES];
  logic [17:0]        entry_value [ENTRIES];
  logic [17:0]        entry_cover [ENTRIES];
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

  always_ff @(posedge gated_clk) begin
    if (take) begin
      cap <= incoming;
      cap_lane <= pick;
      cap_hit <= match;
      cap_open <= own_any & ~(|match) & ~whole;
      cap_whole <= own_any & ~(|match) & whole;
    end
  end

  // merge into the hit entry
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] closed;
  logic [17:0]        hit_value;
  logic [17:0]        hit_flag;
  logic               merge_done;
  logic               open_new;

  always_comb begin
    hit_value = '0;
    hit_flag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = cap_valid & cap_hit[e];
      closed[e] = hit[e] & (&(entry_cover[e] | cap.own));
      hit_value = hit_value | (entry_value[e] & {18{cap_hit[e]}});
      hit_flag = hit_flag | (entry_flag[e] & {18{cap_hit[e]}});
    end
  end

  assign merge_done = |closed;
  assign open_new = cap_valid & cap_open;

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
      job_new.flag = hit_flag;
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

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (open_new & free_one[e]) begin
        entry_row[e] <= cap.row;
        entry_flag[e] <= cap.flag;
        entry_value[e] <= cap.value;
        entry_cover[e] <= cap.flag | cap.own;
      end
      if (hit[e]) begin
        entry_value[e] <= (entry_value[e] & ~cap.own) | (cap.value & cap.own);
        entry_cover[e] <= entry_cover[e] | cap.own;
      end
    end
  end

  // writes leave in order, and a span is done once its last piece has left
  assign job_head = job_mem[job_rd];
  assign mask_req = (job_count != 3'd0) & job_head.write;
  assign mask_row = job_head.row;
  assign job_pop = (job_count != 3'd0) & (~job_head.write | mask_grant);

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
        job_wr <= job_wr + 2'd1;
      end
      if (job_pop) begin
        job_rd <= job_rd + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      span_done <= '0;
      if (job_pop & job_head.last) begin
        span_done[job_head.lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_push) begin
      job_mem[job_wr] <= job_new;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (running & ~unit_rst) begin
      assert (!(open_new && entry_valid == '1))
        else $error("combiner entries exhausted");
      assert (!(job_push && job_count == 3'd4))
        else $error("write queue overflow");
    end
  end
`endif

endmodule
