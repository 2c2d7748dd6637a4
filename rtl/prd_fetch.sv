module prd_fetch
  import prd_rerun_pkg::*;
#(
  parameter int PLACES = 5,
  parameter int SPANS = 10,
  parameter int TASKS = 6,
  parameter int PIECES = 6,
  parameter int SAMPLE_ROWS = 3
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               finish,
  input  logic [3:0]         reads,
  input  logic [3:0]         threshold,
  input  logic               span_valid,
  input  span_t              span,
  input  logic               span_done,
  output logic               place_done,
  output logic [10:0]        oldest_row,
  output logic               oldest_two,
  output logic               rows_asked,
  output logic               spans_held,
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
  output logic [3:0][5:0]    step_tail_sample,
  output logic [3:0]         step_tail_value,
  input  logic               dec_valid,
  input  logic [15:0]        dec_pos,
  input  logic               dec_bit,
  input  logic               flush_valid,
  input  logic [15:0]        flush_pos,
  input  logic [50:0]        flush_bits,
  output logic               piece_valid,
  output piece_t             piece,
  input  logic               piece_grant
);

  // cycles from a last step leaving the stepper to its flush
  localparam int FLUSH_DELAY = 8;

  localparam int SLOT_BITS = (PLACES > 1) ? $clog2(PLACES) : 1;
  localparam int HELD_BITS = $clog2(PLACES + 1);
  localparam int LIST_BITS = (SPANS > 1) ? $clog2(SPANS) : 1;
  localparam int LISTED_BITS = $clog2(SPANS + 1);
  localparam int TASK_BITS = (TASKS > 1) ? $clog2(TASKS) : 1;
  localparam int TASK_COUNT_BITS = $clog2(TASKS + 1);
  localparam int PIECE_BITS = (PIECES > 1) ? $clog2(PIECES) : 1;
  localparam int PIECE_COUNT_BITS = $clog2(PIECES + 1);
  localparam int SAMPLE_BITS = (SAMPLE_ROWS > 1) ? $clog2(SAMPLE_ROWS) : 1;
  localparam int SAMPLE_COUNT_BITS = $clog2(SAMPLE_ROWS + 1);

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

  function automatic logic [15:0] position(input logic [10:0] row, input logic [4:0] col);
    return {1'b0, row, 4'b0} + {4'b0, row, 1'b0} + {11'b0, col};
  endfunction

  function automatic logic [TASK_BITS-1:0] task_after(input logic [TASK_BITS-1:0] index, input logic two);
    int next;
    next = int'(index) + (two ? 2 : 1);
    return TASK_BITS'((next >= TASKS) ? next - TASKS : next);
  endfunction

  function automatic logic [PIECE_BITS-1:0] piece_after(input logic [PIECE_BITS-1:0] index);
    return (int'(index) == PIECES - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] sample_after(input logic [SAMPLE_BITS-1:0] index);
    return (int'(index) == SAMPLE_ROWS - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
    return (int'(slot) == PLACES - 1) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [LIST_BITS-1:0] list_after(input logic [LIST_BITS-1:0] index);
    return (int'(index) == SPANS - 1) ? '0 : index + 1'b1;
  endfunction

  // spans in their places, from hand-off to the last loop step
  typedef struct packed {
    logic [10:0] first_row;
    logic [4:0]  first_col;
    logic [10:0] last_row;
    logic [4:0]  last_col;
    logic [3:0]  start_state;
    logic        all_valid;
    logic        sector_end;
  } held_t;

  held_t                held [PLACES];
  held_t                incoming;
  logic [SLOT_BITS-1:0] held_wr;
  logic [SLOT_BITS-1:0] held_rd;
  logic [HELD_BITS-1:0] places_held;

  assign incoming = '{span.first_row, span.first_col, span.last_row, span.last_col, span.start_state,
                      span.all_valid, span.sector_end};

  // Storage entries have clock gates of their own instead of hold multiplexers. Each gate takes
  // clk with the unit enable folded in, so that no gate sits behind another.
  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic  place_clk;
    held_t place;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & span_valid & (held_wr == SLOT_BITS'(p))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place <= incoming;
    end

    assign held[p] = place;
  end

  // a tail that runs into the next row leaves that row with trailing positions only, and the
  // row is read for the tail but neither stepped nor built
  function automatic logic crosses(input held_t h);
    return ~h.sector_end & (h.last_col < 5'd4);
  endfunction

  // column of the last loop step in the row that holds it
  function automatic logic [4:0] stop_col(input held_t h);
    if (h.sector_end) begin
      return h.last_col;
    end else if (h.last_col < 5'd4) begin
      return h.last_col + 5'd14;
    end else begin
      return h.last_col - 5'd4;
    end
  endfunction

  // spans from hand-off until the last decision is in a combiner entry or written
  logic [10:0]            list_row [SPANS];
  logic [SPANS-1:0]       list_two;
  logic [LIST_BITS-1:0]   list_wr;
  logic [LIST_BITS-1:0]   list_rd;
  logic [LISTED_BITS-1:0] listed;
  logic [10:0]            incoming_built;

  // a span shares at most its first and last built rows, one row if they are the same
  assign incoming_built = crosses(incoming) ? incoming.last_row - 11'd1 : incoming.last_row;

  for (genvar l = 0; l < SPANS; l++) begin : g_list
    logic        list_clk;
    logic [10:0] row;
    logic        two;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & span_valid & (list_wr == LIST_BITS'(l))),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      row <= span.first_row;
      two <= incoming_built != span.first_row;
    end

    assign list_row[l] = row;
    assign list_two[l] = two;
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      list_wr <= '0;
      list_rd <= '0;
      listed <= '0;
    end else if (start) begin
      list_wr <= '0;
      list_rd <= '0;
      listed <= '0;
    end else begin
      if (span_valid) begin
        list_wr <= list_after(list_wr);
      end
      if (span_done) begin
        list_rd <= list_after(list_rd);
      end
      listed <= listed + LISTED_BITS'(span_valid) - LISTED_BITS'(span_done);
    end
  end

  // first row of the oldest listed span, from the scheduler's register while it is on its way
  assign oldest_row = (listed == '0) ? span.first_row : list_row[list_rd];
  assign oldest_two = list_two[list_rd];
  assign spans_held = listed != '0;

  // columns a task covers in its row
  function automatic logic [4:0] low_col(input held_t h, input logic first);
    return first ? h.first_col : 5'd0;
  endfunction

  function automatic logic [4:0] high_col(input held_t h, input logic stop);
    return (stop & ~crosses(h)) ? h.last_col : 5'd17;
  endfunction

  // row tasks, one for each row a span covers, from the request until the stepper leaves it
  // Tasks of one row share the sample row of its one read. The stepper takes the rest from the
  // place of its span, and a task's row follows from the span's first row.
  logic                   task_first  [TASKS];
  logic                   task_stop   [TASKS];
  logic [SAMPLE_BITS-1:0] task_sample [TASKS];

  // sample rows with the pins of their row
  logic [107:0]           sample_mem   [SAMPLE_ROWS];
  logic [17:0]            sample_flag  [SAMPLE_ROWS];
  logic [17:0]            sample_value [SAMPLE_ROWS];
  logic [SAMPLE_ROWS-1:0] sample_ready;

  // Rows the stepper has left wait in pieces for the builder and then for the combiner. A piece
  // keeps all that the builder and the combiner need, because the place is freed at the span's
  // last step and the sample row as soon as the stepper leaves it.
  logic [10:0]            piece_row   [PIECES];
  logic                   piece_stop  [PIECES];
  logic [4:0]             piece_low   [PIECES];
  logic [4:0]             piece_high  [PIECES];
  logic [17:0]            piece_flag  [PIECES];
  logic [17:0]            piece_value [PIECES];

  logic [TASK_BITS-1:0]         req_index;
  logic [TASK_BITS-1:0]         step_index;
  logic [PIECE_BITS-1:0]        enter_index;
  logic [PIECE_BITS-1:0]        build_index;
  logic [PIECE_BITS-1:0]        piece_index;
  logic [SAMPLE_BITS-1:0]       sample_new;
  logic [SAMPLE_BITS-1:0]       sample_last;
  logic [SAMPLE_BITS-1:0]       sample_wr;
  logic [SAMPLE_BITS-1:0]       sample_rd;
  logic [TASK_COUNT_BITS-1:0]   tasks_held;
  logic [SAMPLE_COUNT_BITS-1:0] rows_held;
  logic [PIECE_COUNT_BITS-1:0]  pieces_open;
  logic [PIECE_COUNT_BITS-1:0]  pieces_held;

  // request generator
  logic [HELD_BITS-1:0] gen_spans;
  logic [SLOT_BITS-1:0] gen_slot;
  logic                 gen_fresh;
  held_t                gen_span;
  logic                 gen_idle;
  logic [10:0]          gen_cur;
  logic [10:0]          gen_next;
  logic                 gen_last;
  logic                 gen_cross;
  logic                 gen_stop;
  logic                 gen_share;
  logic                 alloc;
  logic                 alloc_read;
  logic [10:0]          last_row;
  logic                 last_valid;

  // a span handed to an idle generator is requested straight from the scheduler
  assign gen_idle = gen_spans == '0;
  assign gen_span = gen_idle ? incoming : held[gen_slot];
  assign gen_cur = gen_fresh ? gen_span.first_row : last_row + 11'd1;
  assign gen_next = gen_cur + 11'd1;
  assign gen_last = gen_cur == gen_span.last_row;
  assign gen_cross = crosses(gen_span);
  assign gen_stop = gen_cross ? (gen_next == gen_span.last_row) : gen_last;

  // the newest sample row is kept until a later one is read, so the next task can share it
  assign gen_share = last_valid & (gen_cur == last_row);

  // every row of the held spans has been asked for
  assign rows_asked = gen_idle;
  assign alloc = running & (~gen_idle | span_valid) & (tasks_held < TASK_COUNT_BITS'(TASKS))
               & (gen_share | ((~row_req | row_grant) & (rows_held < SAMPLE_COUNT_BITS'(SAMPLE_ROWS))));
  assign alloc_read = alloc & ~gen_share;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      held_wr <= '0;
      held_rd <= '0;
      places_held <= '0;
      gen_spans <= '0;
      gen_slot <= '0;
      gen_fresh <= 1'b1;
      row_req <= 1'b0;
      req_index <= '0;
      last_valid <= 1'b0;
      sample_new <= '0;
    end else if (start) begin
      running <= 1'b1;
      held_wr <= '0;
      held_rd <= '0;
      places_held <= '0;
      gen_spans <= '0;
      gen_slot <= '0;
      gen_fresh <= 1'b1;
      row_req <= 1'b0;
      req_index <= '0;
      last_valid <= 1'b0;
      sample_new <= '0;
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      if (span_valid) begin
        held_wr <= slot_after(held_wr);
      end
      if (step_go & s_last) begin
        held_rd <= slot_after(held_rd);
      end
      places_held <= places_held + HELD_BITS'(span_valid) - HELD_BITS'(step_go & s_last);
      gen_spans <= gen_spans + HELD_BITS'(span_valid) - HELD_BITS'(alloc & gen_last);
      if (alloc) begin
        req_index <= task_after(req_index, 1'b0);
        last_valid <= 1'b1;
        gen_fresh <= gen_last;
        if (gen_last) begin
          gen_slot <= slot_after(gen_slot);
        end
      end
      if (alloc_read) begin
        row_req <= 1'b1;
        sample_new <= sample_after(sample_new);
      end else if (row_grant) begin
        row_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (alloc_read) begin
      row_req_row <= gen_cur;
      sample_last <= sample_new;
    end
    if (alloc) begin
      last_row <= gen_cur;
      task_first[req_index] <= gen_fresh;
      task_stop[req_index] <= gen_stop;
      task_sample[req_index] <= gen_share ? sample_last : sample_new;
    end
  end

  // read data and pins
  logic [71:0] counts;
  logic [17:0] row_pinned;
  logic [17:0] row_pin_value;

  assign counts = {count1_rdata, count0_rdata};

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      sample_wr <= '0;
    end else if (start) begin
      sample_wr <= '0;
    end else begin
      if (row_rvalid) begin
        sample_wr <= sample_after(sample_wr);
      end
    end
  end

  for (genvar r = 0; r < SAMPLE_ROWS; r++) begin : g_sample
    logic         sample_clk;
    logic [107:0] samples;
    logic [17:0]  flag;
    logic [17:0]  value;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & row_rvalid & (sample_wr == SAMPLE_BITS'(r))),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      samples <= sample_rdata;
      flag <= row_pinned;
      value <= row_pin_value;
    end

    assign sample_mem[r] = samples;
    assign sample_flag[r] = flag;
    assign sample_value[r] = value;
  end

  for (genvar c = 0; c < 18; c++) begin : g_pin
    prd_pin_rule u_pin_rule (
      .count1    (counts[4*c +: 4]),
      .reads     (reads),
      .threshold (threshold),
      .pinned    (row_pinned[c]),
      .value     (row_pin_value[c])
    );
  end

  // stepper
  logic                   step_fresh;
  logic [4:0]             step_col;
  held_t                  s_span;
  logic [TASK_BITS-1:0]   s_next_index;
  logic [SAMPLE_BITS-1:0] s_sample;
  logic [SAMPLE_BITS-1:0] s_next_sample;
  logic [4:0]             s_col;
  logic [4:0]             s_end;
  logic                   s_first;
  logic                   s_row_end;
  logic                   s_last;
  logic                   s_skip;
  logic [10:0]            s_row;
  logic [10:0]            row_left;
  logic [15:0]            s_pos;
  logic [21:0][7:0]       s_window;
  logic [21:0][7:0]       s_view;
  logic [2:0]             step_rows;
  logic [2:0]             s_rows;
  logic [4:0]             build_wait;
  logic                   s_tail_ready;
  logic                   s_flush_room;
  logic                   s_piece_room;
  logic                   step_go;
  logic                   step_advance;
  logic [SAMPLE_BITS-1:0] s_keep;
  logic                   sample_free;

  assign s_span = held[held_rd];
  assign s_next_index = task_after(step_index, 1'b0);
  assign s_sample = task_sample[step_index];
  assign s_next_sample = task_sample[s_next_index];
  assign s_col = step_fresh ? low_col(s_span, task_first[step_index]) : step_col;
  assign s_end = task_stop[step_index] ? stop_col(s_span) : 5'd17;
  assign s_first = task_first[step_index] & step_fresh;
  assign s_row_end = s_col == s_end;
  assign s_last = task_stop[step_index] & s_row_end;
  assign s_skip = s_last & crosses(s_span);
  assign s_pos = s_first ? position(s_row, s_span.first_col) : step_pos + 16'd1;

  // A span's tasks are rows in order and only its tail row is skipped, so a task that is not
  // the span's first is one row after the task the stepper left last.
  assign s_row = task_first[step_index] ? s_span.first_row : row_left + 11'd1;

  // columns of the row, then the first four of the next for the trailing positions of L
  always_comb begin
    for (int c = 0; c < 18; c++) begin
      s_window[c] = {sample_flag[s_sample][c], sample_value[s_sample][c], sample_mem[s_sample][6*c +: 6]};
    end
    for (int c = 0; c < 4; c++) begin
      s_window[18 + c] = {1'b0, sample_value[s_next_sample][c], sample_mem[s_next_sample][6*c +: 6]};
    end
  end

  // The step column and the four after it come from one shift. The shift stays at the window's
  // full width, because Verilator cuts the operand of a size cast to the cast's width first.
  assign s_view = s_window >> {s_col, 3'b000};

  // rows of the span so far, at most the four that a flush can reach
  always_comb begin
    s_rows = step_rows;
    if (step_fresh) begin
      s_rows = task_first[step_index] ? 3'd1 : ((step_rows == 3'd4) ? 3'd4 : step_rows + 3'd1);
    end
  end

  // The last step waits for the row its tail runs into, and until the builder will be on the
  // last row of the flush before at the latest when its flush returns, because the lane cannot
  // hold a flush back. build_wait counts the cycles until the builder is idle, with every flush
  // taken at its largest row count. A row is left only into a free piece.
  assign s_tail_ready = ~s_skip | ((tasks_held >= TASK_COUNT_BITS'(2)) & sample_ready[s_next_sample]);
  assign s_flush_room = ~s_last | (build_wait <= 5'(FLUSH_DELAY + 1));
  assign s_piece_room = ~s_row_end | (pieces_open < PIECE_COUNT_BITS'(PIECES));
  assign step_go = (tasks_held != '0) & sample_ready[s_sample] & s_tail_ready & s_flush_room & s_piece_room
                 & (~step_valid | step_ready);
  assign step_advance = step_go & s_row_end;

  // A sample row is freed once the stepper has left every task of it. The newest is kept while
  // no task is ahead of the stepper, so that the next task can still share it.
  assign s_keep = (tasks_held != '0) ? s_sample : sample_last;
  assign sample_free = (rows_held != '0) & (sample_rd != s_keep);

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      place_done <= 1'b0;
      step_valid <= 1'b0;
      step_index <= '0;
      enter_index <= '0;
      sample_rd <= '0;
      step_fresh <= 1'b1;
      build_wait <= '0;
    end else if (start) begin
      place_done <= 1'b0;
      step_valid <= 1'b0;
      step_index <= '0;
      enter_index <= '0;
      sample_rd <= '0;
      step_fresh <= 1'b1;
      build_wait <= '0;
    end else begin
      place_done <= step_go & s_last;
      if (step_go & s_last) begin
        build_wait <= 5'(FLUSH_DELAY) + 5'(s_rows);
      end else if (build_wait != '0) begin
        build_wait <= build_wait - 5'd1;
      end
      if (sample_free) begin
        sample_rd <= sample_after(sample_rd);
      end
      if (step_go) begin
        step_valid <= 1'b1;
        step_fresh <= s_row_end;
        if (s_row_end) begin
          step_index <= task_after(step_index, s_skip);
          enter_index <= piece_after(enter_index);
        end
      end else if (step_ready) begin
        step_valid <= 1'b0;
      end
    end
  end

  logic step_clk;

  prd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (clock_on & step_go),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_rows <= s_rows;
    step_col <= s_col + 5'd1;
    step_pos <= s_pos;
    step_first <= s_first;
    step_all_valid <= s_span.all_valid;
    step_start_state <= s_span.start_state;
    step_last <= s_last;
    step_sector_end <= s_span.sector_end & s_last;
    step_sample <= s_view[0][5:0];
    step_pin_value <= s_view[0][6];
    step_pinned <= s_view[0][7];
    for (int k = 0; k < 4; k++) begin
      step_tail_sample[k] <= s_view[k + 1][5:0];
      step_tail_value[k] <= s_view[k + 1][6];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_advance) begin
      row_left <= s_row;
    end
  end

  // row builder
  logic                  build_fresh;
  logic [4:0]            build_col;
  logic [17:0]           dec_bits;
  logic                  flush_active;
  logic [67:0]           flush_stream;
  logic [4:0]            b_col;
  logic [4:0]            b_hi;
  logic [15:0]           b_row_pos;
  logic [15:0]           b_next_pos;
  logic [6:0]            b_base;
  logic                  b_done;
  logic [17:0]           b_bits;
  logic [17:0]           b_fill_mask;
  logic [50:0]           flush_reversed;
  logic [6:0]            flush_shift;

  assign b_hi = piece_high[build_index];
  assign b_col = build_fresh ? piece_low[build_index] : build_col;
  assign b_row_pos = position(piece_row[build_index], 5'd0);
  assign b_next_pos = position(piece_row[piece_after(build_index)], 5'd0);
  assign b_base = b_row_pos[6:0];

  // Flush bit i is position flush_pos - i. The stream is aligned so that its bit j is column j
  // of the row being built, and each further row shifts it by 18. A flush that arrives while
  // the last row of the one before is built is aligned to the next piece.
  always_comb begin
    for (int i = 0; i < 51; i++) begin
      flush_reversed[i] = flush_bits[50-i];
    end
  end

  assign flush_shift = 7'd67 - flush_pos[6:0] + (flush_active ? b_next_pos[6:0] : b_base);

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

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      build_index <= '0;
      build_fresh <= 1'b1;
      flush_active <= 1'b0;
    end else if (start) begin
      build_index <= '0;
      build_fresh <= 1'b1;
      flush_active <= 1'b0;
    end else begin
      if (b_done) begin
        build_index <= piece_after(build_index);
        build_fresh <= 1'b1;
      end else if (dec_valid) begin
        build_fresh <= 1'b0;
      end
      if (flush_valid) begin
        flush_active <= 1'b1;
      end else if (flush_active & piece_stop[build_index]) begin
        flush_active <= 1'b0;
      end
    end
  end

  logic flush_clk;

  prd_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (clock_on & (flush_valid | flush_active)),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge gated_clk) begin
    dec_bits <= b_bits;
    if (dec_valid) begin
      build_col <= b_col + 5'd1;
    end
  end

  always_ff @(posedge flush_clk) begin
    if (flush_valid) begin
      flush_stream <= {flush_reversed, 17'b0} >> flush_shift;
    end else begin
      flush_stream <= flush_stream >> 18;
    end
  end

  // a row enters a piece with the pins of its sample row, then a built row keeps its pinned
  // values and takes the decisions elsewhere
  logic [17:0] built_value;

  assign built_value = (piece_value[build_index] & piece_flag[build_index]) | (b_bits & ~piece_flag[build_index]);

  for (genvar p = 0; p < PIECES; p++) begin : g_piece
    logic        enter;
    logic        enter_clk;
    logic [10:0] row;
    logic        stop;
    logic [4:0]  low;
    logic [4:0]  high;
    logic [17:0] flag;
    logic [17:0] value;

    assign enter = step_advance & (enter_index == PIECE_BITS'(p));

    prd_clock_gate u_enter_gate (
      .clk         (clk),
      .enable      (clock_on & enter),
      .test_enable (scan_en),
      .gated_clk   (enter_clk)
    );

    always_ff @(posedge enter_clk) begin
      row <= s_row;
      stop <= task_stop[step_index];
      low <= low_col(s_span, task_first[step_index]);
      high <= high_col(s_span, task_stop[step_index]);
      flag <= sample_flag[s_sample];
    end

    always_ff @(posedge gated_clk) begin
      if (b_done & (build_index == PIECE_BITS'(p))) begin
        value <= built_value;
      end else if (enter) begin
        value <= sample_value[s_sample];
      end
    end

    assign piece_row[p] = row;
    assign piece_stop[p] = stop;
    assign piece_low[p] = low;
    assign piece_high[p] = high;
    assign piece_flag[p] = flag;
    assign piece_value[p] = value;
  end

  // built rows wait for the combiner
  logic [17:0] p_range;

  assign p_range = (18'h3ffff << piece_low[piece_index]) & (18'h3ffff >> (5'd17 - piece_high[piece_index]));
  assign piece_valid = pieces_held != '0;

  always_comb begin
    piece.row = piece_row[piece_index];
    piece.flag = piece_flag[piece_index];
    piece.value = piece_value[piece_index];
    piece.own = p_range & ~piece_flag[piece_index];
    piece.last = piece_stop[piece_index];
  end

  // occupancy counts
  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      piece_index <= '0;
      tasks_held <= '0;
      rows_held <= '0;
      sample_ready <= '0;
      pieces_open <= '0;
      pieces_held <= '0;
    end else if (start) begin
      piece_index <= '0;
      tasks_held <= '0;
      rows_held <= '0;
      sample_ready <= '0;
      pieces_open <= '0;
      pieces_held <= '0;
    end else begin
      if (piece_grant) begin
        piece_index <= piece_after(piece_index);
      end
      tasks_held <= tasks_held + TASK_COUNT_BITS'(alloc) - (step_advance ? TASK_COUNT_BITS'(s_skip ? 2 : 1) : '0);
      rows_held <= rows_held + SAMPLE_COUNT_BITS'(alloc_read) - SAMPLE_COUNT_BITS'(sample_free);
      for (int r = 0; r < SAMPLE_ROWS; r++) begin
        if (row_rvalid && sample_wr == SAMPLE_BITS'(r)) begin
          sample_ready[r] <= 1'b1;
        end else if (sample_free && sample_rd == SAMPLE_BITS'(r)) begin
          sample_ready[r] <= 1'b0;
        end
      end
      pieces_open <= pieces_open + PIECE_COUNT_BITS'(step_advance) - PIECE_COUNT_BITS'(piece_grant);
      pieces_held <= pieces_held + PIECE_COUNT_BITS'(b_done) - PIECE_COUNT_BITS'(piece_grant);
    end
  end

`ifndef SYNTHESIS
  logic        piece_first [PIECES];
  logic [15:0] build_pos;
  logic [15:0] b_pos;

  always_ff @(posedge gated_clk) begin
    if (step_advance) begin
      piece_first[enter_index] <= task_first[step_index];
    end
  end

  assign b_pos = (piece_first[build_index] & build_fresh) ? position(piece_row[build_index], piece_low[build_index]) : build_pos;

  always_ff @(posedge gated_clk) begin
    if (dec_valid) begin
      build_pos <= b_pos + 16'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (running & ~unit_rst) begin
      assert (!(flush_valid && flush_active && !piece_stop[build_index]))
        else $error("flush while the builder is busy");
      assert (!(step_valid && step_last && !step_ready))
        else $error("last step held by the lane");
      assert (!(flush_valid && dec_valid))
        else $error("flush and decision together");
      assert (!(dec_valid && flush_active))
        else $error("decision during a flush");
      assert (!(dec_valid && dec_pos != b_pos))
        else $error("decision out of order");
      assert (!(flush_valid && !flush_active && (flush_pos[6:0] - b_pos[6:0]) > 7'd50))
        else $error("flush does not reach the next undecided position");
      assert (!((dec_valid || flush_active) && pieces_open == pieces_held))
        else $error("decision for a row the stepper has not left");
    end
  end
`endif

endmodule
