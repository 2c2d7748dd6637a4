module prd_fetch
  import prd_rerun_pkg::*;
(
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               finish,
  input  logic [3:0]         reads,
  input  logic [3:0]         threshold,
  input  logic               span_valid,
  input  span_t              span,
  output logic               row_req,
  output logic [10:0]        row_req_row,
  input  logic               row_grant,
  input  logic               row_rvalid,
  input  logic [35:0]        count0_rdata,
  input  logic [35:0]        count1_rdata,
  input  logic [107:0]       sample_rdata,
  output logic               step_valid,
  input  logic               step_ready,
  output logic [15:0]        step_pos,
  output logic               step_first,
  output logic               step_all_valid,
  output logic [3:0]         step_start_state,
  output logic               step_last,
  output logic               step_sector_end,
  output logic signed [5:0]  step_sample,
  output logic               step_pinned,
  output logic               step_pin_value,
  input  logic               dec_valid,
  input  logic [15:0]        dec_pos,
  input  logic               dec_bit,
  input  logic               flush_valid,
  input  logic [15:0]        flush_pos,
  input  logic [47:0]        flush_bits,
  output logic               piece_valid,
  output piece_t             piece,
  input  logic               piece_grant
);

  localparam int PIECE_DEPTH = 8;
  localparam int TASKS = 8;
  localparam int TASK_BITS = $clog2(TASKS);
  localparam int SAMPLE_ROWS = 4;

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

  // held spans
  span_t      span_mem   [2];
  logic [2:0] span_flush [2];
  logic       span_wr;
  logic [10:0] span_rows;

  // a flush ending at column 11 or later covers three rows, otherwise four, and never more than the span has
  assign span_rows = span.last_row - span.first_row;

  always_ff @(posedge gated_clk) begin
    if (span_valid) begin
      span_mem[span_wr] <= span;
      span_flush[span_wr] <= (span_rows < 11'd3) ? 3'(span_rows) + 3'd1 : ((span.last_col >= 5'd11) ? 3'd3 : 3'd4);
    end
  end

  // row tasks, one per row of a span
  logic [10:0] task_row   [TASKS];
  logic [4:0]  task_lo    [TASKS];
  logic [4:0]  task_hi    [TASKS];
  logic        task_first [TASKS];
  logic        task_last  [TASKS];
  logic        task_slot  [TASKS];
  logic [17:0] pin_flag   [TASKS];
  logic [17:0] pin_value  [TASKS];
  logic [107:0] sample_mem [SAMPLE_ROWS];

  logic [3:0]  req_ptr;
  logic [3:0]  arrive_ptr;
  logic [3:0]  ready_ptr;
  logic [3:0]  step_ptr;
  logic [3:0]  build_ptr;

  // request generator
  logic [1:0]  gen_spans;
  logic        gen_slot;
  logic        gen_fresh;
  logic [10:0] gen_row;
  span_t       gen_span;
  logic [10:0] gen_cur;
  logic        gen_last;
  logic [3:0]  ahead_built;
  logic [3:0]  ahead_stepped;
  logic        alloc;

  assign gen_span = span_mem[gen_slot];
  assign gen_cur = gen_fresh ? gen_span.first_row : gen_row;
  assign gen_last = gen_cur == gen_span.last_row;
  assign ahead_built = req_ptr - build_ptr;
  assign ahead_stepped = req_ptr - step_ptr;
  assign alloc = running & (gen_spans != 2'd0) & (~row_req | row_grant) & (ahead_built < 4'(TASKS)) & (ahead_stepped < 4'(SAMPLE_ROWS));

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      span_wr <= 1'b0;
      gen_spans <= '0;
      gen_slot <= 1'b0;
      gen_fresh <= 1'b1;
      row_req <= 1'b0;
      req_ptr <= '0;
    end else if (start) begin
      running <= 1'b1;
      span_wr <= 1'b0;
      gen_spans <= '0;
      gen_slot <= 1'b0;
      gen_fresh <= 1'b1;
      row_req <= 1'b0;
      req_ptr <= '0;
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      if (span_valid) begin
        span_wr <= ~span_wr;
      end
      gen_spans <= gen_spans + 2'(span_valid) - 2'(alloc & gen_last);
      if (alloc) begin
        row_req <= 1'b1;
        req_ptr <= req_ptr + 4'd1;
        gen_fresh <= gen_last;
        if (gen_last) begin
          gen_slot <= ~gen_slot;
        end
      end else if (row_grant) begin
        row_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (alloc) begin
      row_req_row <= gen_cur;
      gen_row <= gen_cur + 11'd1;
      task_row[req_ptr[TASK_BITS-1:0]] <= gen_cur;
      task_lo[req_ptr[TASK_BITS-1:0]] <= gen_fresh ? gen_span.first_col : 5'd0;
      task_hi[req_ptr[TASK_BITS-1:0]] <= gen_last ? gen_span.last_col : 5'd17;
      task_first[req_ptr[TASK_BITS-1:0]] <= gen_fresh;
      task_last[req_ptr[TASK_BITS-1:0]] <= gen_last;
      task_slot[req_ptr[TASK_BITS-1:0]] <= gen_slot;
    end
  end

  // read data and pins
  logic [71:0] count_q;
  logic        count_q_valid;
  logic [TASK_BITS-1:0] count_q_index;
  logic [17:0] row_pinned;
  logic [17:0] row_pin_value;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      arrive_ptr <= '0;
      ready_ptr <= '0;
      count_q_valid <= 1'b0;
    end else if (start) begin
      arrive_ptr <= '0;
      ready_ptr <= '0;
      count_q_valid <= 1'b0;
    end else begin
      count_q_valid <= row_rvalid;
      if (row_rvalid) begin
        arrive_ptr <= arrive_ptr + 4'd1;
      end
      if (count_q_valid) begin
        ready_ptr <= ready_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_rvalid) begin
      count_q <= {count1_rdata, count0_rdata};
      count_q_index <= arrive_ptr[TASK_BITS-1:0];
      sample_mem[arrive_ptr[$clog2(SAMPLE_ROWS)-1:0]] <= sample_rdata;
    end
    if (count_q_valid) begin
      pin_flag[count_q_index] <= row_pinned;
      pin_value[count_q_index] <= row_pin_value;
    end
  end

  for (genvar c = 0; c < 18; c++) begin : g_pin
    prd_pin_rule u_pin_rule (
      .count1    (count_q[4*c +: 4]),
      .reads     (reads),
      .threshold (threshold),
      .pinned    (row_pinned[c]),
      .value     (row_pin_value[c])
    );
  end

  // stepper
  logic [TASK_BITS-1:0] step_index;
  logic         step_fresh;
  logic [4:0]   step_col;
  logic [15:0]  step_next_pos;
  logic [4:0]   s_col;
  logic         s_first;
  logic         s_row_end;
  logic         s_last;
  span_t        s_span;
  logic [15:0]  s_pos;
  logic [107:0] s_samples;
  logic [17:0]  s_flags;
  logic [17:0]  s_values;
  logic [3:0]   owed_rows;
  logic [3:0]   owed_next;
  logic [2:0]   s_flush_rows;
  logic         flush_row;
  logic [3:0]   piece_count;
  logic [3:0]   piece_count_next;
  logic [4:0]   fits;
  logic         step_go;

  assign step_index = step_ptr[TASK_BITS-1:0];
  assign s_col = step_fresh ? task_lo[step_index] : step_col;
  assign s_first = task_first[step_index] & step_fresh;
  assign s_row_end = s_col == task_hi[step_index];
  assign s_last = task_last[step_index] & s_row_end;
  assign s_span = span_mem[task_slot[step_index]];
  assign s_pos = s_first ? s_span.first_pos : step_next_pos;
  assign s_samples = sample_mem[step_ptr[$clog2(SAMPLE_ROWS)-1:0]];
  assign s_flags = pin_flag[step_index];
  assign s_values = pin_value[step_index];

  assign s_flush_rows = span_flush[task_slot[step_index]];

  // Hold steps while the piece queue could not take what the lane still owes. The room is
  // registered from the next-state counts, so fits[k] is exact for a flush of k rows.
  assign step_go = (step_ptr != ready_ptr) & (~step_valid | step_ready) & fits[s_last ? s_flush_rows : 3'd0];
  assign owed_next = owed_rows + ((step_go & s_last) ? 4'(s_flush_rows) : 4'd0) - 4'(flush_row);

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      step_valid <= 1'b0;
      step_ptr <= '0;
      step_fresh <= 1'b1;
      owed_rows <= '0;
      fits <= '0;
    end else if (start) begin
      step_valid <= 1'b0;
      step_ptr <= '0;
      step_fresh <= 1'b1;
      owed_rows <= '0;
      fits <= '1;
    end else begin
      for (int k = 0; k < 5; k++) begin
        fits[k] <= 6'(piece_count_next) + 6'(owed_next) + 6'(k) + 6'd2 <= 6'(PIECE_DEPTH);
      end
      if (step_go) begin
        step_valid <= 1'b1;
        step_fresh <= s_row_end;
        if (s_row_end) begin
          step_ptr <= step_ptr + 4'd1;
        end
      end else if (step_ready) begin
        step_valid <= 1'b0;
      end
      owed_rows <= owed_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_go) begin
      step_col <= s_col + 5'd1;
      step_next_pos <= s_pos + 16'd1;
      step_pos <= s_pos;
      step_first <= s_first;
      step_all_valid <= s_span.all_valid;
      step_start_state <= s_span.start_state;
      step_last <= s_last;
      step_sector_end <= s_span.sector_end & s_last;
      step_sample <= s_samples[6*s_col +: 6];
      step_pinned <= s_flags[s_col];
      step_pin_value <= s_values[s_col];
    end
  end

  // row builder
  logic [TASK_BITS-1:0] build_index;
  logic         build_fresh;
  logic [4:0]   build_col;
  logic [15:0]  build_pos;
  logic [17:0]  dec_bits;
  logic         flush_active;
  logic [64:0]  flush_stream;
  logic         flush_armed;
  logic [47:0]  armed_bits;
  logic [6:0]   armed_shift;
  logic [4:0]   b_col;
  logic [4:0]   b_hi;
  logic [4:0]   b_lo;
  span_t        b_span;
  logic [15:0]  b_pos;
  logic         b_done;
  logic [17:0]  b_bits;
  logic [17:0]  b_fill_mask;
  logic [17:0]  b_range;
  logic [17:0]  b_own;
  logic [47:0]  flush_reversed;
  logic [5:0]   flush_span;
  logic [47:0]  flush_wait_bits [2];
  logic [5:0]   flush_wait_pos  [2];
  logic [1:0]   flush_waiting;
  logic         flush_wait_wr;
  logic         flush_wait_rd;
  logic         flush_take;
  logic [47:0]  take_bits;
  logic [5:0]   take_pos;
  logic         piece_push;
  piece_t       piece_new;

  assign build_index = build_ptr[TASK_BITS-1:0];
  assign b_lo = task_lo[build_index];
  assign b_hi = task_hi[build_index];
  assign b_col = build_fresh ? b_lo : build_col;
  assign b_span = span_mem[task_slot[build_index]];
  assign b_pos = (task_first[build_index] & build_fresh) ? b_span.first_pos : build_pos;

  // the final span of a sector can end one step after the span before it, so flushes can queue
  assign flush_take = ~flush_active & ~flush_armed & ((flush_waiting != 2'd0) | flush_valid);
  assign take_bits = (flush_waiting != 2'd0) ? flush_wait_bits[flush_wait_rd] : flush_bits;
  assign take_pos = (flush_waiting != 2'd0) ? flush_wait_pos[flush_wait_rd] : flush_pos[5:0];

  // Flush bit i is position flush_pos - i. A taken flush waits one cycle while its shift is
  // found, and then stream bit j is column j of the row being built, so each row shifts by 18.
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      flush_reversed[i] = armed_bits[47-i];
    end
  end

  assign flush_span = take_pos - b_pos[5:0];

  always_comb begin
    b_fill_mask = '0;
    b_bits = dec_bits;
    b_done = 1'b0;
    if (flush_active) begin
      b_fill_mask = 18'h3ffff << b_col;
      b_bits = (dec_bits & ~b_fill_mask) | (flush_stream[17:0] & b_fill_mask);
      b_done = 1'b1;
    end else if (dec_valid) begin
      b_bits[b_col] = dec_bit;
      b_done = b_col == b_hi;
    end
  end

  assign b_range = (18'h3ffff << b_lo) & (18'h3ffff >> (5'd17 - b_hi));
  assign b_own = b_range & ~pin_flag[build_index];
  assign flush_row = flush_active;
  assign piece_push = b_done & ((|b_own) | task_last[build_index]);

  always_comb begin
    piece_new.row = task_row[build_index];
    piece_new.flag = pin_flag[build_index];
    piece_new.value = (pin_value[build_index] & pin_flag[build_index]) | (b_bits & b_own);
    piece_new.own = b_own;
    piece_new.last = task_last[build_index];
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      build_ptr <= '0;
      build_fresh <= 1'b1;
      flush_active <= 1'b0;
      flush_armed <= 1'b0;
      flush_waiting <= '0;
      flush_wait_wr <= 1'b0;
      flush_wait_rd <= 1'b0;
    end else if (start) begin
      build_ptr <= '0;
      build_fresh <= 1'b1;
      flush_active <= 1'b0;
      flush_armed <= 1'b0;
      flush_waiting <= '0;
      flush_wait_wr <= 1'b0;
      flush_wait_rd <= 1'b0;
    end else begin
      flush_armed <= flush_take;
      if (flush_armed) begin
        flush_active <= 1'b1;
      end
      if (flush_valid & ~(flush_take & (flush_waiting == 2'd0))) begin
        flush_wait_wr <= ~flush_wait_wr;
      end
      if (flush_take & (flush_waiting != 2'd0)) begin
        flush_wait_rd <= ~flush_wait_rd;
      end
      flush_waiting <= flush_waiting + {1'b0, flush_valid & ~(flush_take & (flush_waiting == 2'd0))} - {1'b0, flush_take & (flush_waiting != 2'd0)};
      if (b_done) begin
        build_ptr <= build_ptr + 4'd1;
        build_fresh <= 1'b1;
      end else if (dec_valid) begin
        build_fresh <= 1'b0;
      end
      if (flush_active & task_last[build_index]) begin
        flush_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    dec_bits <= b_bits;
    if (dec_valid) begin
      build_col <= b_col + 5'd1;
      build_pos <= b_pos + 16'd1;
    end
    // the free slot takes every flush, and only a queued one moves the pointer
    if (flush_valid) begin
      flush_wait_bits[flush_wait_wr] <= flush_bits;
      flush_wait_pos[flush_wait_wr] <= flush_pos[5:0];
    end
    if (flush_take) begin
      armed_bits <= take_bits;
      armed_shift <= 7'd64 - 7'(flush_span) - 7'(b_col);
    end
    if (flush_armed) begin
      flush_stream <= {flush_reversed, 17'b0} >> armed_shift;
    end else if (flush_active) begin
      flush_stream <= flush_stream >> 18;
    end
  end

  // pieces waiting for the combiner
  piece_t      piece_mem [PIECE_DEPTH];
  logic [2:0]  piece_wr;
  logic [2:0]  piece_rd;

  assign piece_valid = piece_count != 4'd0;
  assign piece_count_next = piece_count + 4'(piece_push) - 4'(piece_grant);
  assign piece = piece_mem[piece_rd];

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      piece_wr <= '0;
      piece_rd <= '0;
      piece_count <= '0;
    end else if (start) begin
      piece_wr <= '0;
      piece_rd <= '0;
      piece_count <= '0;
    end else begin
      if (piece_push) begin
        piece_wr <= piece_wr + 3'd1;
      end
      if (piece_grant) begin
        piece_rd <= piece_rd + 3'd1;
      end
      piece_count <= piece_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (piece_push) begin
      piece_mem[piece_wr] <= piece_new;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (running & ~unit_rst) begin
      assert (!(piece_push && piece_count == 4'(PIECE_DEPTH)))
        else $error("piece queue overflow");
      assert (!(flush_valid && flush_waiting == 2'd2))
        else $error("flush queue overflow");
      assert (!(flush_valid && dec_valid))
        else $error("flush and decision together");
      assert (!(dec_valid && flush_active))
        else $error("decision during a flush");
      assert (!(dec_valid && dec_pos != b_pos))
        else $error("decision out of order");
    end
  end
`endif

endmodule
