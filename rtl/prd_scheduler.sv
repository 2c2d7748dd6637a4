module prd_scheduler
  import prd_rerun_pkg::*;
#(
  parameter int LANES = 2,
  parameter int PLACES = 5,
  parameter int SPANS = 10,
  parameter int ENTRIES = 21
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             finish,
  input  logic [11:0]      rows,
  output logic             mask_req,
  output logic [10:0]      mask_row,
  input  logic             mask_grant,
  input  logic             mask_rvalid,
  input  logic [35:0]      mask_rdata,
  output logic             look_req,
  output logic [10:0]      look_row,
  input  logic             look_grant,
  input  logic             look_rvalid,
  output logic [LANES-1:0] span_valid,
  output span_t            span,
  output span_t            span_second,
  output logic [LANES-1:0] span_which,
  output logic             short_only,
  output logic [11:0]      scan_left,
  input  logic [LANES-1:0] place_done,
  input  logic [LANES-1:0] span_done,
  input  logic [10:0]      lane_oldest [LANES],
  input  logic [LANES-1:0] oldest_two,
  input  logic [LANES-1:0] rows_asked,
  output logic [11:0]      bound_row,
  output logic             spans_listed,
  output logic             scan_first,
  output logic             lane_room,
  output logic             busy
);

  logic        unit_rst;
  logic        gated_clk;
  logic        clock_on;
  logic        running;
  logic [11:0] rows_q;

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

  assign busy = running;

  // mask row reads
  // Six rows are buffered. A row's slot is held for at least six cycles from the grant to
  // the pop, so six let the scan leave a row every cycle inside a long span, which no lane can
  // take before its end is read.
  localparam int BUFFERED = 6;

  logic [11:0] read_row;
  logic [2:0]  reads_held;
  logic [35:0] row_fifo [BUFFERED];
  logic [2:0]  fifo_wr;
  logic [2:0]  fifo_rd;
  logic [2:0]  fifo_count;
  logic        pop;
  logic        read_go;
  logic        tail_skip;
  logic [11:0] tail_first;

  function automatic logic [17:0] head_flag_of(input logic [35:0] word);
    for (int c = 0; c < 18; c++) begin
      head_flag_of[c] = word[2*c+1];
    end
  endfunction

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (int'(slot) == BUFFERED - 1) ? '0 : slot + 3'd1;
  endfunction

  assign mask_req = running & (read_row < rows_q) & (reads_held < 3'(BUFFERED));
  assign mask_row = read_row[10:0];
  assign read_go = mask_req & mask_grant;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      read_row <= '0;
      reads_held <= '0;
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      read_row <= '0;
      reads_held <= '0;
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      if (tail_skip) begin
        read_row <= rows_q;
      end else if (read_go) begin
        read_row <= read_row + 12'd1;
      end
      reads_held <= reads_held + 3'(read_go) - 3'(pop);
      if (mask_rvalid) begin
        fifo_wr <= slot_after(fifo_wr);
      end
      if (pop) begin
        fifo_rd <= slot_after(fifo_rd);
      end
      fifo_count <= fifo_count + 3'(mask_rvalid) - 3'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      rows_q <= rows;
    end
  end

  for (genvar b = 0; b < BUFFERED; b++) begin : g_buffer
    logic        buffer_clk;
    logic [35:0] word;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & mask_rvalid & (fifo_wr == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= mask_rdata;
    end

    assign row_fifo[b] = word;
  end

  // span events in the head row
  logic [35:0] head;
  logic        head_valid;
  logic [17:0] head_flag;
  logic [17:0] head_value;
  logic [3:0]  tail_flag;
  logic [3:0]  tail_value;
  logic [21:0] ext_flag;
  logic [21:0] ext_value;
  logic [17:0] start_event;
  logic [17:0] end_event;
  logic [4:0]  scan_col;
  logic [17:0] col_mask;
  logic [17:0] start_live;
  logic [17:0] end_live;
  logic [4:0]  start_col;
  logic [4:0]  end_col;
  logic        start_hit;
  logic        end_hit;
  logic        start_before;
  logic [3:0]  window;
  logic        end_more;
  logic [17:0] after_mask;
  logic [17:0] restart_live;
  logic        restart_hit;
  logic [4:0]  restart_col;
  logic [3:0]  restart_window;
  logic [17:0] end_rest;
  logic [4:0]  end_second_col;
  logic        end_third;
  logic [17:0] after_second;
  logic [17:0] restart_second_live;
  logic        restart_second_hit;
  logic [4:0]  restart_second_col;
  logic [3:0]  restart_second_window;

  assign head = row_fifo[fifo_rd];
  assign head_valid = fifo_count != 3'd0;

  for (genvar c = 0; c < 18; c++) begin : g_col
    assign head_flag[c] = head[2*c+1];
    assign head_value[c] = head[2*c];
  end

  // positions c-4 to c-1 of column c sit at ext bits c to c+3
  assign ext_flag = {head_flag, tail_flag};
  assign ext_value = {head_value, tail_value};

  for (genvar c = 0; c < 18; c++) begin : g_event
    assign start_event[c] = ~ext_flag[c+4] & (&ext_flag[c+3:c]);
    assign end_event[c] = (&ext_flag[c+4:c+1]) & ~ext_flag[c];
  end

  function automatic logic [4:0] lowest(input logic [17:0] bits);
    lowest = 5'd0;
    for (int i = 17; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 5'(i);
      end
    end
  endfunction

  assign col_mask = 18'h3ffff << scan_col;
  assign start_live = start_event & col_mask;
  assign end_live = end_event & col_mask;
  assign start_hit = |start_live;
  assign end_hit = |end_live;
  assign start_col = lowest(start_live);
  assign end_col = lowest(end_live);
  assign start_before = start_hit & (start_col < end_col);
  assign window = ext_value[start_col +: 4];

  // a start after the last end of the row opens the next span in the same cycle
  assign end_rest = end_live & (end_live - 18'd1);
  assign end_more = |end_rest;
  assign after_mask = 18'h3fffe << end_col;
  assign restart_live = start_event & after_mask;
  assign restart_hit = |restart_live;
  assign restart_col = lowest(restart_live);
  assign restart_window = ext_value[restart_col +: 4];

  // the second end of the row and the start after it, for two spans in one cycle
  assign end_second_col = lowest(end_rest);
  assign end_third = |(end_rest & (end_rest - 18'd1));
  assign after_second = 18'h3fffe << end_second_col;
  assign restart_second_live = start_event & after_second;
  assign restart_second_hit = |restart_second_live;
  assign restart_second_col = lowest(restart_second_live);
  assign restart_second_window = ext_value[restart_second_col +: 4];

  // scan state
  logic [11:0] scan_row;
  logic [15:0] base_pos;
  logic        scan_done;
  logic        open_valid;
  span_t       open_span;
  logic        pend_valid;
  span_t       pend_span;
  span_t       new_span;
  span_t       restart_span;
  span_t       close_span;
  span_t       final_span;
  span_t       second_span;
  span_t       after_span;
  span_t       open_next;
  logic        open_next_hit;
  logic [4:0]  scan_next_col;
  logic        scan_rows_left;
  logic        scan_step;
  logic        emit;
  logic        emit_second;
  logic        drop;
  logic        final_step;
  logic        hand;
  logic        hand_second;
  logic        queue_room;
  logic        open_after;

  always_comb begin
    new_span = open_span;
    new_span.first_row = scan_row[10:0];
    new_span.first_col = start_col;
    new_span.first_pos = base_pos + 16'(start_col);
    new_span.start_state = {window[0], window[1], window[2], window[3]};
    new_span.all_valid = 1'b0;
    new_span.sector_end = 1'b0;
  end

  always_comb begin
    restart_span = open_span;
    restart_span.first_row = scan_row[10:0];
    restart_span.first_col = restart_col;
    restart_span.first_pos = base_pos + 16'(restart_col);
    restart_span.start_state = {restart_window[0], restart_window[1], restart_window[2], restart_window[3]};
    restart_span.all_valid = 1'b0;
    restart_span.sector_end = 1'b0;
  end

  always_comb begin
    close_span = start_before ? new_span : open_span;
    close_span.last_row = scan_row[10:0];
    close_span.last_col = end_col;
    close_span.sector_end = (scan_row == rows_q - 12'd1) & (end_col == 5'd17);
  end

  always_comb begin
    final_span = open_span;
    final_span.last_row = 11'(rows_q - 12'd1);
    final_span.last_col = 5'd17;
    final_span.sector_end = 1'b1;
  end

  always_comb begin
    second_span = restart_span;
    second_span.last_row = scan_row[10:0];
    second_span.last_col = end_second_col;
    second_span.sector_end = (scan_row == rows_q - 12'd1) & (end_second_col == 5'd17);
  end

  always_comb begin
    after_span = open_span;
    after_span.first_row = scan_row[10:0];
    after_span.first_col = restart_second_col;
    after_span.first_pos = base_pos + 16'(restart_second_col);
    after_span.start_state = {restart_second_window[0], restart_second_window[1], restart_second_window[2],
                              restart_second_window[3]};
    after_span.all_valid = 1'b0;
    after_span.sector_end = 1'b0;
  end

  // the first span opens at position 0 and is dropped if positions 0 to 3 are all pinned
  assign drop = (scan_row == 12'd0) & (end_col == 5'd3);
  assign scan_rows_left = scan_row != rows_q;

  // With four lanes the scan closes up to two spans a cycle into a queue of found spans. It
  // goes on while the queue holds two or fewer, so it does not wait for this cycle's hand-off.
  if (LANES > 3) begin : g_scan_two
    logic take_two;

    assign scan_step = running & ~scan_done & scan_rows_left & head_valid & ~(end_hit & ~drop & ~queue_room);
    assign take_two = scan_step & end_hit & ~drop & end_more;
    assign emit = scan_step & end_hit & ~drop;
    assign emit_second = take_two;
    assign pop = scan_step & (take_two ? ~end_third : ~end_more);
    assign final_step = running & ~scan_done & ~scan_rows_left & ~(open_valid & ~queue_room);
    assign scan_next_col = (take_two ? end_second_col : end_col) + 5'd1;
    assign open_next_hit = take_two ? restart_second_hit : (end_hit ? restart_hit : start_hit);
    assign open_next = take_two ? after_span : (end_hit ? restart_span : new_span);
    assign open_after = take_two ? restart_second_hit : (end_hit ? restart_hit : (open_valid | start_hit));
  end else begin : g_scan_one
    // a span can close in the cycle that the pending one is handed, and the row is left with its
    // last span end
    assign scan_step = running & ~scan_done & scan_rows_left & head_valid & ~(end_hit & ~drop & pend_valid & ~hand);
    assign emit = scan_step & end_hit & ~drop;
    assign emit_second = 1'b0;
    assign pop = scan_step & ~end_more;
    assign final_step = running & ~scan_done & ~scan_rows_left & ~(open_valid & pend_valid);
    assign scan_next_col = end_col + 5'd1;
    assign open_next_hit = end_hit ? restart_hit : start_hit;
    assign open_next = end_hit ? restart_span : new_span;
    assign open_after = end_hit ? restart_hit : (open_valid | start_hit);
  end

  // Once the rows left are known to be wholly pinned and no span is open, the scan ends at once.
  assign tail_skip = pop & ~open_after & (scan_row + 12'd1 >= tail_first);

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      scan_row <= '0;
      scan_col <= '0;
      scan_done <= 1'b0;
      open_valid <= 1'b0;
    end else if (start) begin
      scan_row <= '0;
      scan_col <= '0;
      scan_done <= 1'b0;
      open_valid <= 1'b1;
    end else begin
      if (scan_step & end_hit) begin
        open_valid <= 1'b0;
        scan_col <= scan_next_col;
      end
      if (pop) begin
        scan_row <= tail_skip ? rows_q : scan_row + 12'd1;
        scan_col <= '0;
      end
      if (pop & open_next_hit) begin
        open_valid <= 1'b1;
      end
      if (final_step) begin
        scan_done <= 1'b1;
        open_valid <= 1'b0;
      end
    end
  end

  // pinned tail look-ahead
  // In cycles that nobody else asks the mask port for, rows are read downward from the last one.
  // Results return in order, so each wholly pinned row lowers the tail's first row by one, until
  // a row with a disputed position is seen or the scan has asked for the row itself.
  logic [11:0] look_next;
  logic        look_on;
  logic        look_found;
  logic        look_go;

  assign look_req = running & look_on & ~scan_done & (look_next >= read_row);
  assign look_row = look_next[10:0];
  assign look_go = look_req & look_grant;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      look_on <= 1'b0;
      look_found <= 1'b0;
      look_next <= '0;
      tail_first <= '0;
    end else if (start) begin
      look_on <= rows != 12'd0;
      look_found <= 1'b0;
      look_next <= rows - 12'd1;
      tail_first <= rows;
    end else begin
      if (look_go) begin
        look_next <= look_next - 12'd1;
        if (look_next == 12'd0) begin
          look_on <= 1'b0;
        end
      end
      if (look_rvalid & ~look_found) begin
        if (&head_flag_of(mask_rdata)) begin
          tail_first <= tail_first - 12'd1;
        end else begin
          look_found <= 1'b1;
          look_on <= 1'b0;
        end
      end
    end
  end

  logic row_clk;
  logic open_clk;
  logic pend_clk;
  logic open_load;
  logic pend_load;

  assign open_load = pop & open_next_hit;

  prd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (clock_on & (start | pop)),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  prd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (clock_on & (start | open_load)),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  prd_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (clock_on & ~start & pend_load),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge row_clk) begin
    if (start) begin
      base_pos <= '0;
      tail_flag <= '0;
      tail_value <= '0;
    end else begin
      base_pos <= base_pos + 16'd18;
      tail_flag <= head_flag[17:14];
      tail_value <= head_value[17:14];
    end
  end

  always_ff @(posedge open_clk) begin
    if (start) begin
      open_span <= '0;
      open_span.all_valid <= 1'b1;
    end else begin
      open_span <= open_next;
    end
  end

  // found spans
  // The oldest found span that is not yet handed is pend_span. With four lanes it heads a queue
  // of four, from which up to two spans are handed a cycle.
  logic             second_valid;
  span_t            pend_second;
  logic [LANES-1:0] choice_second;
  logic             free_second;

  if (LANES > 3) begin : g_queue
    localparam int QUEUE = 4;

    span_t      queue [QUEUE];
    span_t      queue_next [QUEUE];
    span_t      stored [1:QUEUE-1];
    span_t      found;
    logic [2:0] queue_count;
    logic [2:0] kept;
    logic [1:0] pops;
    logic [1:0] pushes;
    logic       final_push;

    assign final_push = final_step & open_valid;
    assign pops = 2'(hand) + 2'(hand_second);
    assign pushes = 2'(emit) + 2'(emit_second) + 2'(final_push);
    assign kept = queue_count - 3'(pops);
    assign found = final_push ? final_span : close_span;

    // the spans left move down by the number handed, and new ones follow them
    always_comb begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_next[i] = queue[i];
        if ((3'(i) < kept) & (pops == 2'd1)) begin
          queue_next[i] = queue[(i + 1) % QUEUE];
        end else if ((3'(i) < kept) & (pops == 2'd2)) begin
          queue_next[i] = queue[(i + 2) % QUEUE];
        end else if (3'(i) < kept) begin
          queue_next[i] = queue[i];
        end else if (3'(i) == kept) begin
          queue_next[i] = found;
        end else if (3'(i) == kept + 3'd1) begin
          queue_next[i] = second_span;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        queue_count <= '0;
      end else if (start) begin
        queue_count <= '0;
      end else begin
        queue_count <= kept + 3'(pushes);
      end
    end

    assign pend_load = hand | emit | final_push;

    always_ff @(posedge pend_clk) begin
      pend_span <= queue_next[0];
      for (int i = 1; i < QUEUE; i++) begin
        stored[i] <= queue_next[i];
      end
    end

    always_comb begin
      queue[0] = pend_span;
      for (int i = 1; i < QUEUE; i++) begin
        queue[i] = stored[i];
      end
    end

    assign pend_valid = queue_count != '0;
    assign second_valid = queue_count > 3'd1;
    assign pend_second = queue[1];
    assign queue_room = queue_count < 3'd3;
  end else begin : g_pending
    assign pend_load = emit | (final_step & open_valid);

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        pend_valid <= 1'b0;
      end else if (start) begin
        pend_valid <= 1'b0;
      end else begin
        if (hand) begin
          pend_valid <= 1'b0;
        end
        if (emit) begin
          pend_valid <= 1'b1;
        end
        if (final_step & open_valid) begin
          pend_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge pend_clk) begin
      if (final_step & open_valid) begin
        pend_span <= final_span;
      end else begin
        pend_span <= close_span;
      end
    end

    assign second_valid = 1'b0;
    assign pend_second = '0;
    assign queue_room = 1'b0;
  end

  // hand-off, least loaded lane first, counting a place or list entry that frees in this cycle as free
  localparam int COUNT_BITS = $clog2(PLACES + 1);
  localparam int LIST_COUNT_BITS = $clog2(SPANS + 1);
  localparam int RESERVE_BITS = $clog2(ENTRIES + 2);

  logic [COUNT_BITS-1:0]      lane_count [LANES];
  logic [LIST_COUNT_BITS-1:0] list_count [LANES];
  logic [LANES-1:0]           choice;
  logic                       lane_free;

  // long spans
  // A lane steps its spans in order, so a span handed behind a long span waits for all of its
  // steps. A lane with a long span in a place takes a short span only once it has asked for
  // every row of the long one, which leaves at most TASKS rows to step, and lanes without a long
  // span come first. A long span waits for a lane without one, unless every lane holds one. It
  // then goes to a lane that has asked for every row, so that the lane fetches its first rows
  // while it steps the last ones. rows_asked falls only a cycle after span_valid, so a lane is
  // not taken as asked in the cycle after a hand-off to it.
  localparam int LONG_ROWS = 8;

  logic [COUNT_BITS-1:0] long_releases [LANES];
  logic [LANES-1:0]      lane_long;
  logic                  pend_long;

  assign pend_long = (pend_span.last_row - pend_span.first_row) >= 11'(LONG_ROWS);

  for (genvar i = 0; i < LANES; i++) begin : g_long
    assign lane_long[i] = long_releases[i] > COUNT_BITS'(place_done[i]);
  end

  always_comb begin
    logic [COUNT_BITS:0] least;
    logic [COUNT_BITS:0] load;
    choice = '0;
    lane_free = 1'b0;
    least = {1'b1, COUNT_BITS'(PLACES)};
    for (int i = 0; i < LANES; i++) begin
      load = {lane_long[i], lane_count[i] - COUNT_BITS'(place_done[i])};
      if ((~lane_long[i] | (rows_asked[i] & ~span_valid[i] & (~pend_long | (&lane_long)))) & (load < least)
          & (lane_count[i] - COUNT_BITS'(place_done[i]) < COUNT_BITS'(PLACES))
          & (list_count[i] - LIST_COUNT_BITS'(span_done[i]) < LIST_COUNT_BITS'(SPANS))) begin
        least = load;
        choice = '0;
        choice[i] = 1'b1;
        lane_free = 1'b1;
      end
    end
  end

  // rerun progress, for the mask port's turns
  // With four lanes the mask port binds on rows of short spans, where each row takes a scan read,
  // a write and a merger read. The scan goes before the merger as long as some lane without a long
  // span has a free place (lane_room), and the merger reads the rows that it is behind on in the
  // idle port cycles of the next long spans. It catches up first only once the rows left to scan
  // (scan_left) are few for its lag, or START_CLEAR cycles into a rerun that has had no long
  // span (short_only), where no idle cycles will come (prd_merger).
  if (LANES > 3) begin : g_progress
    localparam int START_CLEAR = 512;

    logic [9:0] start_count;
    logic       long_seen;

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        start_count <= '0;
        long_seen <= 1'b0;
      end else if (start) begin
        start_count <= '0;
        long_seen <= 1'b0;
      end else begin
        if (|lane_long) begin
          long_seen <= 1'b1;
        end
        if (start_count != 10'(START_CLEAR)) begin
          start_count <= start_count + 10'd1;
        end
      end
    end

    assign short_only = ~long_seen & (start_count == 10'(START_CLEAR));
    assign scan_left = rows_q - scan_row;

    always_comb begin
      lane_room = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        lane_room |= (open_valid | spans_listed) & ~lane_long[i] & (lane_count[i] < COUNT_BITS'(PLACES));
      end
    end
  end else begin : g_turns
    assign short_only = 1'b0;
    assign scan_left = '0;
    assign lane_room = 1'b0;
  end

  // places to be released until the lane's last long span has left its place
  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      for (int i = 0; i < LANES; i++) begin
        long_releases[i] <= '0;
      end
    end else if (start) begin
      for (int i = 0; i < LANES; i++) begin
        long_releases[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (hand & choice[i] & pend_long) begin
          long_releases[i] <= lane_count[i] + COUNT_BITS'(1) - COUNT_BITS'(place_done[i]);
        end else if (place_done[i] & (long_releases[i] != '0)) begin
          long_releases[i] <= long_releases[i] - COUNT_BITS'(1);
        end
      end
    end
  end

  // combiner reserve
  // A listed span can leave at most its first and last built rows open in the combiner, and the
  // next unhanded span one more. A span is handed only while the reserve of all listed spans
  // stays below ENTRIES, so a piece never finds the combiner full.
  logic [RESERVE_BITS-1:0] reserved;
  logic [RESERVE_BITS-1:0] released;
  logic [RESERVE_BITS-1:0] reserve_left;
  logic [10:0]             pend_built;
  logic                    pend_two;
  logic                    room;

  assign pend_built = (~pend_span.sector_end & (pend_span.last_col < 5'd4)) ? pend_span.last_row - 11'd1
                                                                            : pend_span.last_row;
  assign pend_two = pend_built != pend_span.first_row;

  always_comb begin
    released = '0;
    for (int i = 0; i < LANES; i++) begin
      if (span_done[i]) begin
        released = released + (oldest_two[i] ? RESERVE_BITS'(2) : RESERVE_BITS'(1));
      end
    end
  end

  assign reserve_left = reserved - released;
  assign room = reserve_left + (pend_two ? RESERVE_BITS'(2) : RESERVE_BITS'(1)) <= RESERVE_BITS'(ENTRIES - 1);
  assign hand = pend_valid & lane_free & room;

  // second hand-off
  // With four lanes the next found span goes out in the same cycle to the least loaded of the
  // other lanes, when neither span is long and the reserve holds both.
  logic [LANES-1:0]        given;
  logic [RESERVE_BITS-1:0] reserve_added;

  if (LANES > 3) begin : g_hand_two
    logic [10:0] second_built;
    logic        second_two;
    logic        second_long;
    logic        room_second;

    assign second_long = (pend_second.last_row - pend_second.first_row) >= 11'(LONG_ROWS);
    assign second_built = (~pend_second.sector_end & (pend_second.last_col < 5'd4)) ? pend_second.last_row - 11'd1
                                                                                    : pend_second.last_row;
    assign second_two = second_built != pend_second.first_row;
    assign room_second = reserve_left + (pend_two ? RESERVE_BITS'(2) : RESERVE_BITS'(1))
                         + (second_two ? RESERVE_BITS'(2) : RESERVE_BITS'(1)) <= RESERVE_BITS'(ENTRIES - 1);

    always_comb begin
      logic [COUNT_BITS:0] least;
      logic [COUNT_BITS:0] load;
      choice_second = '0;
      free_second = 1'b0;
      least = {1'b1, COUNT_BITS'(PLACES)};
      for (int i = 0; i < LANES; i++) begin
        load = {lane_long[i], lane_count[i] - COUNT_BITS'(place_done[i])};
        if (~choice[i] & (~lane_long[i] | rows_asked[i]) & (load < least)
            & (lane_count[i] - COUNT_BITS'(place_done[i]) < COUNT_BITS'(PLACES))
            & (list_count[i] - LIST_COUNT_BITS'(span_done[i]) < LIST_COUNT_BITS'(SPANS))) begin
          least = load;
          choice_second = '0;
          choice_second[i] = 1'b1;
          free_second = 1'b1;
        end
      end
    end

    assign hand_second = hand & second_valid & ~pend_long & ~second_long & free_second & room_second;
    assign given = (hand ? choice : '0) | (hand_second ? choice_second : '0);
    assign reserve_added = (hand ? (pend_two ? RESERVE_BITS'(2) : RESERVE_BITS'(1)) : '0)
                           + (hand_second ? (second_two ? RESERVE_BITS'(2) : RESERVE_BITS'(1)) : '0);

    logic second_clk;

    prd_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (clock_on & hand_second),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      span_second <= pend_second;
    end

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        span_which <= '0;
      end else if (start) begin
        span_which <= '0;
      end else begin
        span_which <= hand_second ? choice_second : '0;
      end
    end
  end else begin : g_hand_one
    assign choice_second = '0;
    assign free_second = 1'b0;
    assign hand_second = 1'b0;
    assign given = hand ? choice : '0;
    assign reserve_added = hand ? (pend_two ? RESERVE_BITS'(2) : RESERVE_BITS'(1)) : '0;
    assign span_second = '0;
    assign span_which = '0;
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      span_valid <= '0;
      reserved <= '0;
      for (int i = 0; i < LANES; i++) begin
        lane_count[i] <= '0;
        list_count[i] <= '0;
      end
    end else if (start) begin
      span_valid <= '0;
      reserved <= '0;
      for (int i = 0; i < LANES; i++) begin
        lane_count[i] <= '0;
        list_count[i] <= '0;
      end
    end else begin
      span_valid <= given;
      reserved <= reserve_left + reserve_added;
      for (int i = 0; i < LANES; i++) begin
        lane_count[i] <= lane_count[i] + COUNT_BITS'(given[i]) - COUNT_BITS'(place_done[i]);
        list_count[i] <= list_count[i] + LIST_COUNT_BITS'(given[i]) - LIST_COUNT_BITS'(span_done[i]);
      end
    end
  end

  logic span_clk;

  prd_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (clock_on & hand),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span <= pend_span;
  end

  // a lane without a span waits for the span that the scan has open, so the scan goes first
  always_comb begin
    scan_first = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      scan_first |= open_valid & (lane_count[i] == '0);
    end
  end

  always_comb begin
    spans_listed = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      spans_listed |= list_count[i] != '0;
    end
  end

  // merger bound
  // The bound is taken over two cycles from one snapshot, in which the settled row passes the
  // same register stage as the lists, so a span handed in this cycle is never missed. Rows
  // below an earlier bound stay finished, so the lag only delays the merger.
  localparam int PAIRS = (LANES + 2) / 2;

  logic [11:0] settled;
  logic [11:0] floor_row [2*PAIRS];
  logic [11:0] pair_low  [PAIRS];
  logic [11:0] bound_next;

  always_comb begin
    if (pend_valid) begin
      settled = {1'b0, pend_span.first_row};
    end else if (open_valid) begin
      settled = {1'b0, open_span.first_row};
    end else begin
      settled = scan_row;
    end
  end

  always_comb begin
    for (int k = 0; k < 2 * PAIRS; k++) begin
      floor_row[k] = 12'hfff;
    end
    floor_row[0] = settled;
    for (int i = 0; i < LANES; i++) begin
      if (list_count[i] != '0) begin
        floor_row[i+1] = {1'b0, lane_oldest[i]};
      end
    end
  end

  always_comb begin
    bound_next = pair_low[0];
    for (int k = 1; k < PAIRS; k++) begin
      if (pair_low[k] < bound_next) begin
        bound_next = pair_low[k];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      bound_row <= '0;
      for (int k = 0; k < PAIRS; k++) begin
        pair_low[k] <= '0;
      end
    end else if (start) begin
      bound_row <= '0;
      for (int k = 0; k < PAIRS; k++) begin
        pair_low[k] <= '0;
      end
    end else begin
      bound_row <= bound_next;
      for (int k = 0; k < PAIRS; k++) begin
        pair_low[k] <= (floor_row[2*k+1] < floor_row[2*k]) ? floor_row[2*k+1] : floor_row[2*k];
      end
    end
  end

endmodule
