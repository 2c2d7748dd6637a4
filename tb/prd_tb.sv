`timescale 1ns / 1ps

module prd_tb;
  import prd_model_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int STALL_CYCLES = 60000;
  localparam int RERUN_ALLOWANCE = 400;
  localparam int PINNED_RERUN_ALLOWANCE = 32;
  localparam int LANE_CYCLE_BUDGET = 30000;

  // clocks
  real period_ns = 1.0;
  logic clk = 0;
  logic pclk = 0;

  // inputs change a little after their edge, so that no simulator can order them before the dut's flops
  realtime clk_skew = 0.1;
  realtime pclk_skew = 0.5;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    clk_skew = period_ns / 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 200 MHz with an arbitrary phase against clk
  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // dut
  logic        rst_n = 0;
  logic        presetn = 0;
  logic [31:0] s_data = 0;
  logic        s_valid = 0;
  logic        s_last = 0;
  logic        s_user = 0;
  logic        m_ready = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic        scan_en = 0;
  logic [16:0] scan_in = 0;

  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [16:0] scan_out;

  prd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_data),
    .s_axis_tvalid (s_valid),
    .s_axis_tlast  (s_last),
    .s_axis_tuser  (s_user),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_ready),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state
  prd_model model = new();
  string    test_name = "workload";
  int       seed = 1;
  int       errors = 0;
  string    first_error = "";
  longint   cycle = 0;
  int       lanes = 0;

  typedef struct {
    logic [31:0] data;
    logic        last;
    logic        user;
    int          gap;
  } source_beat_t;

  source_beat_t source_q[$];
  int       gap_left = 0;
  int       ready_percent = 100;

  int       reset_request = 0;
  int       reset_left = 0;
  int       rst_high_edges = 0;
  bit       expect_accept_at_e4 = 0;
  bit       output_stalled = 0;
  logic [33:0] stalled_beat = 0;

  longint   last_in_cycle = 0;
  longint   last_progress = 0;
  int       rerun_cycles = 0;
  int       rerun_waits = 0;
  int       results_seen = 0;
  int       beats_seen = 0;
  int       beats_accepted = 0;

  // bounds; plusargs may only tighten them
  int       rerun_allowance = RERUN_ALLOWANCE;
  int       pinned_rerun_allowance = PINNED_RERUN_ALLOWANCE;
  int       lane_cycle_budget = LANE_CYCLE_BUDGET;
  int       rerun_limit = 0;
  bit       figures_reported[string];

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s: cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors, first: %s", errors, first_error);
      $error("prd_tb: too many errors");
      $finish;
    end
  endtask

  // rerun time against the stepped-position model, decoder waits excluded
  task automatic check_rerun_time();
    int rows, lane_cycles, mask_cycles;
    rows = model.positions / 18;

    // an unknown lane count would make the limit X, and an X compare never fails
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("rerun of result %0d not checked, lane count %0d not read", results_seen, lanes));
      return;
    end

    if (model.spans == 0)
      rerun_limit = 2 * rows + pinned_rerun_allowance;
    else begin
      lane_cycles = (model.span_steps + 2 * model.spans) / lanes + model.longest_span;
      mask_cycles = 2 * rows + model.span_rows;
      rerun_limit = ((lane_cycles > mask_cycles) ? lane_cycles : mask_cycles) + rerun_allowance;
    end
    $display("rerun of result %0d: %0d cycles, %0d waits, model limit %0d (%0d spans, %0d stepped, longest %0d, %0d of %0d rows)",
             results_seen, rerun_cycles, rerun_waits, rerun_limit, model.spans, model.span_steps, model.longest_span,
             model.span_rows, rows);
    if (rerun_cycles - rerun_waits > rerun_limit)
      fail($sformatf("rerun of result %0d took %0d cycles less %0d waits, above the model limit %0d (%0d spans, %0d stepped, longest %0d, %0d rows)",
                     results_seen, rerun_cycles, rerun_waits, rerun_limit, model.spans, model.span_steps, model.longest_span,
                     model.span_rows));
  endtask

  // Idle data and the sink's ready take their own generator, so that the test's stimulus does
  // not depend on the design's timing and two versions of the design see the same sectors.
  int unsigned cycle_state = 32'h2545_f491;

  function automatic int unsigned cycle_random();
    cycle_state ^= cycle_state << 13;
    cycle_state ^= cycle_state >> 17;
    cycle_state ^= cycle_state << 5;
    return cycle_state;
  endfunction

  // port trace
  // +port_trace prints every output, and the handshake inputs, at each falling clock edge, so
  // that two versions of the design can be compared on one run.
  bit port_trace = 0;

  initial
    port_trace = $test$plusargs("port_trace");

  always @(negedge clk)
    if (port_trace)
      $display("PORT clk %0d %b %h %b %b %b %b %h", cycle, s_axis_tready, m_axis_tdata, m_axis_tvalid,
               m_axis_tlast, m_axis_tuser, m_ready, scan_out);

  always @(negedge pclk)
    if (port_trace)
      $display("PORT pclk %0d %h %b %b %b %b", cycle, prdata, pready, pslverr, psel, penable);

  // stream checker, source, sink and core reset, all on one edge
  always @(posedge clk) begin
    bit accepted;
    bit expected_ready;
    cycle++;

    if (!rst_n)
      rst_high_edges = 0;
    else if (rst_high_edges < 1000)
      rst_high_edges++;

    // handshake outputs
    expected_ready = rst_n && rst_high_edges >= 4 && model.result.size() == 0;
    if (s_axis_tready !== expected_ready)
      fail($sformatf("s_axis_tready %b, expected %b (edges since reset release %0d, beats pending %0d)",
                     s_axis_tready, expected_ready, rst_high_edges, model.result.size()));
    if (!rst_n && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid %b while rst_n is 0", m_axis_tvalid));

    // input side
    accepted = s_valid && s_axis_tready === 1'b1;
    if (accepted) begin
      source_beat_t b;
      b = source_q.pop_front();
      if (expect_accept_at_e4) begin
        if (rst_high_edges != 4)
          fail($sformatf("first beat after reset accepted at edge %0d after release, expected 4", rst_high_edges));
        expect_accept_at_e4 = 0;
      end
      if (model.accept_beat(b.data, b.last, b.user)) begin
        last_in_cycle = cycle;
        rerun_waits = 0;
        if (!model.checked_pins_ok)
          fail("model: trellis decision differs from a pinned value");
      end
      beats_accepted++;
      last_progress = cycle;
      if (source_q.size() > 0)
        gap_left = source_q[0].gap;
    end

    // output side
    if (rst_n && output_stalled) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tlast, m_axis_tuser} !== stalled_beat)
        fail("output beat withdrawn or changed while m_axis_tready was 0");
    end
    output_stalled = 0;
    if (rst_n && m_axis_tvalid !== 1'b0) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");
      else if (model.result.size() == 0)
        fail($sformatf("output beat %h (tlast %b tuser %b) with none expected", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      else if (m_ready) begin
        beat_t e;
        e = model.result.pop_front();
        if (m_axis_tdata !== e.data || m_axis_tlast !== e.last || m_axis_tuser !== e.user)
          fail($sformatf("result %0d beat %0d: got %h tlast %b tuser %b, expected %h tlast %b tuser %b",
                         results_seen, beats_seen, m_axis_tdata, m_axis_tlast, m_axis_tuser, e.data, e.last, e.user));
        beats_seen++;
        last_progress = cycle;
        if (e.last) begin
          rerun_cycles = cycle - last_in_cycle;
          check_rerun_time();
          results_seen++;
          beats_seen = 0;
        end
      end else begin
        rerun_waits++;
        output_stalled = 1;
        stalled_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
      end
    end

    // watchdog
    if ((source_q.size() > 0 || model.result.size() > 0) && cycle - last_progress > STALL_CYCLES && reset_left == 0) begin
      fail($sformatf("no progress for %0d cycles (source %0d beats, %0d result beats pending)",
                     STALL_CYCLES, source_q.size(), model.result.size()));
      last_progress = cycle;
    end

    // core reset, asserted and released on this edge
    if (reset_request > 0) begin
      rst_n <= #(clk_skew) 0;
      reset_left = reset_request;
      reset_request = 0;
      model.reset();
      output_stalled = 0;
      beats_seen = 0;
      last_progress = cycle;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n <= #(clk_skew) 1;
    end

    // next input beat
    if (!s_valid || accepted) begin
      if (source_q.size() > 0 && gap_left == 0) begin
        s_valid <= #(clk_skew) 1;
        s_data <= #(clk_skew) source_q[0].data;
        s_last <= #(clk_skew) source_q[0].last;
        s_user <= #(clk_skew) source_q[0].user;
      end else begin
        if (gap_left > 0)
          gap_left--;
        s_valid <= #(clk_skew) 0;
        s_data <= #(clk_skew) cycle_random();
        s_last <= #(clk_skew) cycle_random() & 1;
        s_user <= #(clk_skew) cycle_random() & 1;
      end
    end

    m_ready <= #(clk_skew) ready_percent >= 100 || cycle_random() % 100 < ready_percent;
  end

  // apb reset checks
  int presetn_high_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_high_edges = 0;
      if (pready !== 1'b0)
        fail($sformatf("pready %b while presetn is 0 (psel %b penable %b)", pready, psel, penable));
    end else begin
      if (presetn_high_edges < 1000)
        presetn_high_edges++;
      if (presetn_high_edges <= 2 && pready !== 1'b0)
        fail($sformatf("pready is 1 at pclk edge %0d after presetn release", presetn_high_edges));
    end
  end

  // apb master; called just after a rising pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    aborted = 0;
    rdata = 0;
    slverr = 0;
    psel <= #(pclk_skew) 1;
    penable <= #(pclk_skew) 0;
    pwrite <= #(pclk_skew) write;
    paddr <= #(pclk_skew) addr;
    pwdata <= #(pclk_skew) data;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      psel <= #(pclk_skew) 0;
      return;
    end
    penable <= #(pclk_skew) 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        psel <= #(pclk_skew) 0;
        penable <= #(pclk_skew) 0;
        return;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        fail("pready unknown");
      waited++;
      if (waited > 2000) begin
        fail($sformatf("apb transfer to %h never completed", addr));
        aborted = 1;
        psel <= #(pclk_skew) 0;
        penable <= #(pclk_skew) 0;
        return;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    psel <= #(pclk_skew) 0;
    penable <= #(pclk_skew) 0;
    paddr <= #(pclk_skew) $urandom;
    pwdata <= #(pclk_skew) $urandom;
    pwrite <= #(pclk_skew) $urandom;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr, aborted;
    @(posedge pclk);
    apb_transfer(1, addr, data, rdata, slverr, aborted);
    if (slverr !== !model.mapped(addr))
      fail($sformatf("apb write %h: pslverr %b", addr, slverr));
    if (!slverr)
      model.write_reg(addr, data);
  endtask

  task automatic apb_check(input logic [11:0] addr);
    logic [31:0] rdata, expected;
    bit slverr, aborted;
    @(posedge pclk);
    apb_transfer(0, addr, 0, rdata, slverr, aborted);
    expected = model.read_reg(addr, lanes);
    if (slverr !== !model.mapped(addr))
      fail($sformatf("apb read %h: pslverr %b", addr, slverr));
    if (rdata !== expected)
      fail($sformatf("apb read %h: %h, expected %h", addr, rdata, expected));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr);
    bit aborted;
    @(posedge pclk);
    apb_transfer(0, addr, 0, rdata, slverr, aborted);
  endtask

  task automatic read_lanes();
    logic [31:0] rdata;
    bit slverr;
    apb_read(ADDR_CONFIG, rdata, slverr);
    lanes = rdata[2:0];
    if (slverr || rdata[31:3] != 0 || lanes < 2 || lanes > 4)
      fail($sformatf("CONFIG reads %h, pslverr %b", rdata, slverr));
  endtask

  task automatic core_reset(input int length);
    reset_request = length;
    wait (reset_request == 0);
    wait (reset_left == 0);
    @(posedge clk);
  endtask

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int calm;
    calm = 0;
    while (calm < 16) begin
      @(posedge clk);
      if (source_q.size() == 0 && !s_valid && model.result.size() == 0 && reset_left == 0 && reset_request == 0)
        calm++;
      else
        calm = 0;
    end
  endtask

  // sector images
  typedef logic [31:0] read_image_t[];

  int       positions = 0;
  bit       truth[];
  bit       disputed[];
  int       forced_sample[int];

  function automatic void new_sector(input int units_m1);
    positions = (units_m1 + 1) * POSITIONS_PER_UNIT;
    truth = new[positions];
    disputed = new[positions];
    forced_sample.delete();
    foreach (truth[p]) begin
      truth[p] = $urandom & 1;
      disputed[p] = 0;
    end
  endfunction

  // alternate pinned runs and spans from the given position
  function automatic void fill_runs(input int from, input int to, input int span_min, input int span_max,
                                    input int pin_min, input int pin_max, input bit start_pinned);
    int p;
    bit in_span;
    p = from;
    in_span = !start_pinned;
    while (p < to) begin
      int run;
      run = in_span ? $urandom_range(span_min, span_max) : $urandom_range(pin_min, pin_max);
      for (int i = 0; i < run && p < to; i++, p++)
        disputed[p] = in_span;
      in_span = !in_span;
    end
  endfunction

  function automatic void mark(input int first, input int count);
    for (int p = first; p < first + count && p < positions; p++)
      disputed[p] = 1;
  endfunction

  // one read: hard decisions flipped where flip_disputed marks, noisy samples of the truth
  function automatic read_image_t make_read(input bit flip_disputed, input int flip_percent, input int noise,
                                            input int taps[5]);
    read_image_t image;
    image = new[positions / 4];
    foreach (image[b]) begin
      image[b] = 0;
      for (int i = 0; i < 4; i++) begin
        int p, x, j;
        bit hard;
        p = 4 * b + i;
        j = 0;
        for (int k = 0; k < 5; k++)
          j |= ((p - k >= 0) ? int'(truth[p - k]) : int'($urandom & 1)) << k;
        x = expected_sample(taps, j) + $urandom_range(0, 2 * noise) - noise;
        if (forced_sample.exists(p))
          x = forced_sample[p];
        if (x > 31)
          x = 31;
        if (x < -32)
          x = -32;
        hard = truth[p] ^ (flip_disputed && disputed[p]) ^ ($urandom_range(0, 99) < flip_percent);
        image[b][8*i +: 8] = {1'($urandom), hard, 6'(x)};
      end
    end
    return image;
  endfunction

  function automatic void send_read(input read_image_t image, input bit user, input int gap_percent = 0,
                                    input int max_gap = 3);
    foreach (image[b]) begin
      source_beat_t s;
      s.data = image[b];
      s.user = user && b == 0;
      s.last = b == image.size() - 1;
      s.gap = (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) ? $urandom_range(1, max_gap) : 0;
      source_q.push_back(s);
    end
    if (source_q.size() == image.size())
      gap_left = source_q[0].gap;
  endfunction

  function automatic void send_raw(input logic [31:0] data, input bit user, input bit last);
    source_beat_t s;
    s.data = data;
    s.user = user;
    s.last = last;
    s.gap = 0;
    source_q.push_back(s);
  endfunction

  function automatic void current_taps(output int taps[5]);
    taps[0] = tap_value(model.taps_a[5:0]);
    taps[1] = tap_value(model.taps_a[13:8]);
    taps[2] = tap_value(model.taps_a[21:16]);
    taps[3] = tap_value(model.taps_a[29:24]);
    taps[4] = tap_value(model.taps_b[5:0]);
  endfunction

  task automatic set_sector(input int units_m1);
    apb_write(ADDR_SECTOR, units_m1);
  endtask

  // sector of the given pattern over n reads
  // The disputed bits are flipped in the last read and every second one before it, so that a mask
  // value left from the accumulate pass differs from the rerun's decision.
  task automatic run_pattern(input int reads, input int noise, input int gap_percent = 0);
    int taps[5];
    current_taps(taps);
    for (int r = 0; r < reads; r++)
      send_read(make_read((reads - 1 - r) % 2 == 0, 0, noise, taps), r == 0, gap_percent);
    wait_quiet();
  endtask

  function automatic int disputed_count();
    int n;
    n = 0;
    foreach (disputed[p])
      n += disputed[p];
    return n;
  endfunction

  // built sector measured by the span rule
  int       shape_spans;
  int       shape_stepped;
  int       shape_shortest;
  int       shape_longest;
  int       shape_head;
  int       shape_gap_min;
  int       shape_gap_max;
  bit       shape_last_tail;
  int       shape_lengths[int];

  function automatic void add_shape_span(input int first, input int last);
    int length;
    length = last - first + 1;
    shape_spans++;
    shape_stepped += length;
    if (length < shape_shortest)
      shape_shortest = length;
    if (length > shape_longest)
      shape_longest = length;
    if (shape_lengths.exists(length))
      shape_lengths[length]++;
    else
      shape_lengths[length] = 1;
  endfunction

  function automatic void measure_shape();
    int first, last, run;
    shape_spans = 0;
    shape_stepped = 0;
    shape_shortest = positions;
    shape_longest = 0;
    shape_head = 0;
    shape_gap_min = positions;
    shape_gap_max = 0;
    shape_lengths.delete();
    first = -1;
    last = -1;
    run = 0;
    for (int p = 0; p < positions; p++) begin
      if (!disputed[p]) begin
        run++;
        if (run == 4 && first >= 0) begin
          add_shape_span(first, last);
          first = -1;
        end
      end else begin
        if (first < 0 && last < 0)
          shape_head = p;
        else if (first < 0) begin
          if (run < shape_gap_min)
            shape_gap_min = run;
          if (run > shape_gap_max)
            shape_gap_max = run;
        end
        if (first < 0)
          first = (last < 0 && p < 4) ? 0 : p;
        last = p;
        run = 0;
      end
    end
    shape_last_tail = first < 0;
    if (first >= 0)
      add_shape_span(first, positions - 1);
  endfunction

  function automatic void show_shape();
    string last_span;
    if (shape_last_tail)
      last_span = "last span with tail";
    else
      last_span = "last span at the sector end";
    $display("%s: %0d positions, %0d spans, %0d disputed, %0d stepped, span lengths %0d to %0d, head %0d, pinned runs %0d to %0d, %s",
             test_name, positions, shape_spans, disputed_count(), shape_stepped, shape_shortest, shape_longest, shape_head,
             shape_gap_min, shape_gap_max, last_span);
  endfunction

  task automatic expect_shape(input bit ok, input string what);
    if (!ok)
      fail({"sector not as built: ", what});
  endtask

  // span lengths seen, each from first to last and nothing else
  task automatic expect_lengths(input int first, input int last);
    for (int length = first; length <= last; length++)
      expect_shape(shape_lengths.exists(length), $sformatf("no span of %0d positions", length));
    expect_shape(shape_shortest >= first && shape_longest <= last,
                 $sformatf("span lengths %0d to %0d, expected %0d to %0d", shape_shortest, shape_longest, first, last));
  endtask

  // figures of a sector run
  // The model's span figures of the last rerun must equal the bench's measure of the built sector,
  // because the model limit is computed from them.
  task automatic report_sector(input string figure, input int expected_results, input bit lane_budget);
    if (results_seen != expected_results)
      fail($sformatf("%0d results, expected %0d", results_seen, expected_results));
    if (model.spans != shape_spans || model.span_steps != shape_stepped || model.longest_span != shape_longest ||
        model.disputed_positions != disputed_count())
      fail($sformatf("model counts %0d spans, %0d stepped, longest %0d, %0d disputed; bench built %0d, %0d, %0d, %0d",
                     model.spans, model.span_steps, model.longest_span, model.disputed_positions, shape_spans,
                     shape_stepped, shape_longest, disputed_count()));
    if (rerun_cycles <= 0) begin
      fail({"no rerun time measured for ", figure});
      return;
    end
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("no figures for %s, lane count %0d not read", figure, lanes));
      return;
    end

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE %s %0d", figure, rerun_cycles);
    if (lane_budget)
      $display("%s: model limit %0d, %0d lane cycles against %0d", figure, rerun_limit, rerun_cycles * lanes,
               lane_cycle_budget);
    else
      $display("%s: model limit %0d, %0d lane cycles, not held to %0d", figure, rerun_limit, rerun_cycles * lanes,
               lane_cycle_budget);
    figures_reported[figure] = 1;
    if (lane_budget && rerun_cycles * lanes > lane_cycle_budget)
      fail($sformatf("%s %0d times %0d lanes is above %0d", figure, rerun_cycles, lanes, lane_cycle_budget));
  endtask

  // runs
  task automatic test_workload();
    read_lanes();
    new_sector(255);
    fill_runs(0, positions, 1, 512, 4, 509, 1);
    measure_shape();
    show_shape();
    run_pattern(3, 5);
    report_sector("rerun_cycles", 3, 1);
    apb_check(ADDR_STATUS);
  endtask

  task automatic test_short_spans();
    int p;
    read_lanes();
    new_sector(255);
    fill_runs(0, positions, 1, 64, 4, 64, 1);
    measure_shape();
    show_shape();
    ready_percent = 100;
    run_pattern(2, 6);
    report_sector("short_span_rerun_cycles", 2, 1);

    // spans of five or six rows, each followed by short spans
    // A short span's last step can then reach a lane while the row builder still writes the
    // four rows of the long span's flush, and must wait for it.
    set_sector(63);
    new_sector(63);
    p = 4;
    while (positions - p > 120) begin
      int length;
      length = $urandom_range(73, 100);
      mark(p, length);
      p += length + 4;
      repeat ($urandom_range(1, 3)) begin
        length = $urandom_range(1, 4);
        mark(p, length);
        p += length + 4;
      end
    end
    measure_shape();
    show_shape();
    expect_shape(shape_head == 4 && shape_gap_min == 4, "pinned runs of four between spans");
    expect_shape(shape_shortest == 1 && shape_longest >= 73, "spans of 1 to 4 and of 73 to 100");
    run_pattern(2, 6);
    if (results_seen != 4)
      fail($sformatf("%0d results, expected 4", results_seen));
  endtask

  task automatic test_four_spans();
    read_lanes();
    new_sector(255);
    fill_runs(0, positions, 4, 4, 4, 4, 1);
    measure_shape();
    show_shape();
    expect_shape(shape_spans == 4608 && shape_gap_min == 4 && shape_gap_max == 4 && shape_head == 4,
                 "four-position spans");
    expect_lengths(4, 4);
    run_pattern(2, 6);
    report_sector("four_span_rerun_cycles", 2, 1);

    mixed_sector(4);
  endtask

  // one to seven
  // Each length from 1 to 7 is drawn 658 times and two more spans of four are added, in random
  // order, every span behind a pinned run of four. The 4,608 spans then hold exactly half of the
  // sector and the last one ends at the sector end, without a tail.
  task automatic test_one_to_seven();
    int lengths[$];
    int p;
    read_lanes();
    new_sector(255);
    for (int length = 1; length <= 7; length++)
      repeat (658) lengths.push_back(length);
    lengths.push_back(4);
    lengths.push_back(4);
    for (int i = lengths.size() - 1; i > 0; i--) begin
      int j, swap;
      j = $urandom_range(0, i);
      swap = lengths[i];
      lengths[i] = lengths[j];
      lengths[j] = swap;
    end
    p = 0;
    foreach (lengths[i]) begin
      p += 4;
      mark(p, lengths[i]);
      p += lengths[i];
    end
    measure_shape();
    show_shape();
    expect_shape(p == positions, $sformatf("spans fill %0d of %0d positions", p, positions));
    expect_shape(shape_spans == 4608 && disputed_count() == positions / 2, "4,608 spans holding half the sector");
    expect_shape(shape_head == 4 && shape_gap_min == 4 && shape_gap_max == 4, "pinned runs of exactly four");
    expect_lengths(1, 7);
    for (int length = 1; length <= 7; length++)
      expect_shape(shape_lengths.exists(length) && shape_lengths[length] >= 658,
                   $sformatf("too few spans of %0d positions", length));
    run_pattern(2, 12);
    report_sector("one_to_seven_rerun_cycles", 2, 1);
  endtask

  // tail decisions
  // Pinned runs and spans of 45 to 60 alternate until at most 540 positions are left. Four more
  // pairs and a closing pinned run then take the rest, each grown from 45 by random steps, so every
  // span ends with a tail.
  // With ordinary taps every valid state has the same survivor bit 47 steps back, so a wrong best
  // state goes unseen. Taps h0 = 3 and h4 = -3 with a period-four truth in the spans and no noise
  // keep survivors apart, and the best state then decides bits in the loop and the tail.
  task automatic test_tail_spans();
    int runs[$];
    int p, left, tail_inside;
    read_lanes();
    apb_write(ADDR_TAPS_A, 32'h0000_0003);
    apb_write(ADDR_TAPS_B, 32'h0000_003D);
    new_sector(255);
    p = 0;
    while (positions - p > 540) begin
      int pinned, length;
      pinned = $urandom_range(45, 60);
      length = $urandom_range(45, 60);
      mark(p + pinned, length);
      p += pinned + length;
    end
    left = positions - p - 9 * 45;
    repeat (9) runs.push_back(45);
    while (left > 0) begin
      int k;
      k = $urandom_range(0, 8);
      if (runs[k] < 60) begin
        runs[k]++;
        left--;
      end
    end
    for (int k = 0; k < 4; k++) begin
      mark(p + runs[2 * k], runs[2 * k + 1]);
      p += runs[2 * k] + runs[2 * k + 1];
    end
    p += runs[8];
    for (int q = 4; q < positions; q++)
      if (disputed[q])
        truth[q] = truth[q - 4];
    measure_shape();
    show_shape();
    tail_inside = 0;
    foreach (shape_lengths[length])
      if (length >= 47)
        tail_inside += shape_lengths[length];
    $display("%s: %0d spans with all three tail decisions inside the span", test_name, tail_inside);
    expect_shape(p == positions, $sformatf("runs fill %0d of %0d positions", p, positions));
    expect_shape(shape_head >= 45 && shape_head <= 60 && shape_gap_min >= 45 && shape_gap_max <= 60,
                 "pinned runs of 45 to 60");
    expect_shape(shape_last_tail, "last span without a tail");
    expect_lengths(45, 60);
    run_pattern(2, 0);
    report_sector("tail_span_rerun_cycles", 2, 1);

    // pinned singles inside long spans
    // Every third position of a span is pinned to 1 and position L-2 to 0. States 4 to 7 of the
    // tail's first level are then invalid, and some carry stale metrics below the best valid one.
    set_sector(63);
    new_sector(63);
    p = 4;
    while (positions - p > 165) begin
      int length;
      length = $urandom_range(101, 161);
      mark(p, length);
      for (int q = p + 2; q < p + length - 1; q += 3)
        {disputed[q], truth[q]} = 2'b01;
      {disputed[p + length - 3], truth[p + length - 3]} = 2'b00;
      p += length + 4;
    end
    measure_shape();
    show_shape();
    expect_shape(shape_head == 4 && shape_gap_min == 4 && shape_gap_max == 4 && shape_last_tail,
                 "pinned runs of four, last span with tail");
    expect_shape(shape_shortest >= 101 && shape_longest <= 161, "span lengths 101 to 161");
    run_pattern(2, 0);
    if (results_seen != 4)
      fail($sformatf("%0d results, expected 4", results_seen));
  endtask

  // long spans
  // Each span is 256 disputed positions with a single pinned position in 252 of the 255 gaps
  // between them. A pinned run of four comes before every span, so the last span ends at the
  // sector end.
  task automatic test_long_spans();
    int p;
    read_lanes();
    new_sector(255);
    p = 0;
    for (int s = 0; s < 72; s++) begin
      bit adjacent[255];
      int left;
      p += 4;
      adjacent = '{default: 0};
      left = 3;
      while (left > 0) begin
        int k;
        k = $urandom_range(0, 254);
        if (!adjacent[k]) begin
          adjacent[k] = 1;
          left--;
        end
      end
      for (int d = 0; d < 256; d++) begin
        mark(p, 1);
        p += (d < 255 && !adjacent[d]) ? 2 : 1;
      end
    end
    measure_shape();
    show_shape();
    expect_shape(p == positions, $sformatf("spans fill %0d of %0d positions", p, positions));
    expect_shape(shape_spans == 72 && disputed_count() == 72 * 256 && shape_stepped == 72 * 508,
                 "72 spans of 508 with 256 disputed each");
    expect_shape(shape_head == 4 && shape_gap_min == 4 && shape_gap_max == 4, "pinned runs of four");
    expect_lengths(508, 508);
    run_pattern(2, 12);
    report_sector("long_span_rerun_cycles", 2, 0);
  endtask

  // mixed spans
  // 4,580 spans of one position, one of 28 and 27 of 512 in random order, every span behind a
  // pinned run of four. The spans hold exactly half of the sector and the last one ends at the
  // sector end.
  task automatic mixed_sector(input int expected_results);
    int lengths[$];
    int p;
    new_sector(255);
    repeat (4580) lengths.push_back(1);
    lengths.push_back(28);
    repeat (27) lengths.push_back(512);
    for (int i = lengths.size() - 1; i > 0; i--) begin
      int j, swap;
      j = $urandom_range(0, i);
      swap = lengths[i];
      lengths[i] = lengths[j];
      lengths[j] = swap;
    end
    p = 0;
    foreach (lengths[i]) begin
      p += 4;
      mark(p, lengths[i]);
      p += lengths[i];
    end
    measure_shape();
    show_shape();
    expect_shape(p == positions, $sformatf("spans fill %0d of %0d positions", p, positions));
    expect_shape(shape_spans == 4608 && disputed_count() == positions / 2 && shape_stepped == positions / 2,
                 "4,608 spans holding half the sector");
    expect_shape(shape_head == 4 && shape_gap_min == 4 && shape_gap_max == 4, "pinned runs of exactly four");
    expect_shape(!shape_last_tail, "last span not at the sector end");
    expect_shape(shape_lengths.size() == 3 && shape_lengths.exists(1) && shape_lengths.exists(28) &&
                 shape_lengths.exists(512) && shape_lengths[1] == 4580 && shape_lengths[28] == 1 &&
                 shape_lengths[512] == 27, "4,580 spans of one, one of 28 and 27 of 512");
    run_pattern(2, 12);
    report_sector("mixed_span_rerun_cycles", expected_results, 1);
  endtask

  task automatic test_mixed_spans();
    read_lanes();
    mixed_sector(2);
  endtask

  task automatic random_config();
    logic [31:0] thresh_a, thresh_b;
    thresh_a = $urandom;
    thresh_b = $urandom;
    apb_write(ADDR_THRESH_A, thresh_a);
    apb_write(ADDR_THRESH_B, thresh_b);
    apb_write(ADDR_TAPS_A, $urandom);
    apb_write(ADDR_TAPS_B, $urandom);
    apb_write(ADDR_SECTOR, {$urandom} & 32'hFFFF_FF00 | $urandom_range(0, 3));
    apb_check(ADDR_THRESH_A);
    apb_check(ADDR_THRESH_B);
    apb_check(ADDR_TAPS_A);
    apb_check(ADDR_TAPS_B);
    apb_check(ADDR_SECTOR);
  endtask

  task automatic test_random();
    int sectors;
    sectors = 8;
    if ($value$plusargs("sectors=%d", sectors))
      ;
    read_lanes();
    for (int sector = 0; sector < sectors; sector++) begin
      int reads, flip, noise, taps[5];
      random_config();
      new_sector(model.sector_units_m1);
      current_taps(taps);
      reads = $urandom_range(1, 5);
      flip = $urandom_range(0, 30);
      noise = $urandom_range(0, 12);
      ready_percent = $urandom_range(30, 100);
      $display("sector %0d: units %0d, %0d reads, thresholds %h %h, taps %h %h, flips %0d%%, noise %0d",
               sector, model.sector_units_m1 + 1, reads, model.thresh_b, model.thresh_a, model.taps_b, model.taps_a,
               flip, noise);
      for (int r = 0; r < reads; r++)
        send_read(make_read(0, flip, noise, taps), r == 0, $urandom_range(0, 40));
      wait_quiet();
      apb_check(ADDR_STATUS);
    end
    if (results_seen == 0)
      fail("no results");
  endtask

  // long pinned head, spans at both ends of the sector
  task automatic test_pinned_head();
    read_lanes();
    ready_percent = 100;
    set_sector(6);

    new_sector(6);
    mark(900, 6);
    run_pattern(2, 6);

    new_sector(6);
    mark(0, 10);
    mark(300, 3);
    mark(positions - 7, 7);
    run_pattern(2, 6);

    new_sector(6);
    mark(3, 5);
    mark(positions - 9, 6);
    run_pattern(3, 4);

    new_sector(6);
    mark(0, 1);
    mark(positions - 1, 1);
    run_pattern(2, 8);

    new_sector(6);
    run_pattern(2, 8);

    for (int trailing = 1; trailing <= 3; trailing++)
      end_pinned_sector(trailing);
    last_row_sector();
    reread_row_sector();
    full_list_sector();

    if (results_seen != 24)
      fail($sformatf("%0d results, expected 24", results_seen));
    apb_check(ADDR_STATUS);
  endtask

  // model spans of the last rerun against the built sector
  task automatic expect_model_spans();
    expect_shape(model.spans == shape_spans && model.span_steps == shape_stepped &&
                 model.disputed_positions == disputed_count(),
                 $sformatf("model counts %0d spans, %0d stepped, %0d disputed; bench built %0d, %0d, %0d",
                           model.spans, model.span_steps, model.disputed_positions, shape_spans, shape_stepped,
                           disputed_count()));
  endtask

  // one to three pinned positions at the sector end
  // With one, the last span is forced to samples 8, 16 and 4 behind the start state 1101, and P-1
  // to a sample of 16. Under taps 4, 8, 4, 0, 0 that sample turns the decision at P-2 from 0 to 1,
  // which the model's trellis cut before P-1 confirms.
  task automatic end_pinned_sector(input int trailing);
    bit pinned[], value[], whole[], cut[];
    int last;
    new_sector(6);
    last = positions - 1 - trailing;
    fill_runs(0, last - 12, 1, 40, 4, 30, 1);
    mark(last - 2, 3);
    if (trailing == 1) begin
      {truth[last - 6], truth[last - 5], truth[last - 4], truth[last - 3]} = 4'b1101;
      for (int p = last - 2; p < positions; p++)
        truth[p] = 1;
      forced_sample[last - 2] = 8;
      forced_sample[last - 1] = 16;
      forced_sample[last] = 4;
      forced_sample[last + 1] = 16;
    end
    measure_shape();
    show_shape();
    expect_shape(!shape_last_tail, "last span not at the sector end");
    for (int p = last; p < positions; p++)
      expect_shape(disputed[p] == (p == last),
                   $sformatf("last disputed position not at P-%0d with the rest pinned", trailing + 1));
    run_pattern(2, 6);
    expect_model_spans();

    if (trailing == 1) begin
      expect_shape(model.read_taps[0] == 4 && model.read_taps[1] == 8 && model.read_taps[2] == 4 &&
                   model.read_taps[3] == 0 && model.read_taps[4] == 0, "taps other than 4, 8, 4, 0, 0");
      expect_shape(model.sample[last + 1] == 16 && truth[last + 1], "P-1 not pinned to 1 with a sample of 16");
      pinned = new[positions];
      value = new[positions];
      foreach (pinned[p]) begin
        pinned[p] = !disputed[p];
        value[p] = truth[p];
      end
      trellis(positions, model.read_taps, model.sample, pinned, value, whole);
      trellis(positions - 1, model.read_taps, model.sample, pinned, value, cut);
      expect_shape(whole[last] == 1 && cut[last] == 0,
                   $sformatf("decision at P-2 is %0d, and %0d without the step at P-1", whole[last], cut[last]));
    end
  endtask

  // last span alone in the last row
  // Row 2,047 holds pinned positions 36,846 to 36,854 and the span 36,855 to 36,863. The span
  // before it ends at 36,841, so its trailing positions close row 2,046 and no other span
  // touches the last row.
  task automatic last_row_sector();
    int alone, previous;
    set_sector(255);
    new_sector(255);
    alone = positions - 9;
    fill_runs(0, alone - 25, 1, 40, 4, 30, 1);
    mark(alone - 19, 6);
    mark(alone, 9);
    measure_shape();
    show_shape();
    previous = alone - 1;
    while (previous > 0 && !disputed[previous])
      previous--;
    expect_shape(alone == 36855 && alone / 18 == 2047 && alone % 18 == 9 && !shape_last_tail,
                 "last span not at 36,855 to the sector end");
    for (int p = alone; p < positions; p++)
      expect_shape(disputed[p], $sformatf("position %0d of the last span pinned", p));
    expect_shape(previous == 36841 && (previous + 4) / 18 == 2046 && (previous + 4) % 18 == 17,
                 $sformatf("span before the last one ends at %0d, expected 36,841", previous));
    run_pattern(2, 6);
    expect_model_spans();
  endtask

  // one span in the same row of two reruns
  // Reads 2 and 3 of the sector leave the same single span, positions 363 to 368 in row 20, with
  // samples of 16 and then -16. The fetch requested row 20 last in the rerun of read 2, so
  // holding that row into the next rerun would step read 2's samples. The model's trellis with
  // those samples in row 20 must decide the span otherwise.
  task automatic reread_row_sector();
    int taps[5], first, last, row;
    read_image_t earlier;
    bit pinned[], value[], fresh[], stale[];
    byte stale_sample[];
    bit differ;
    set_sector(6);
    new_sector(6);
    first = 363;
    last = first + 5;
    row = first / 18;
    mark(first, last - first + 1);
    measure_shape();
    show_shape();
    expect_shape(shape_spans == 1 && (last + 4) / 18 == row, "one span with its tail inside row 20");
    current_taps(taps);
    for (int p = first; p <= last; p++)
      forced_sample[p] = 16;
    send_read(make_read(1, 0, 6, taps), 1);
    earlier = make_read(0, 0, 6, taps);
    send_read(earlier, 0);
    for (int p = first; p <= last; p++)
      forced_sample[p] = -16;
    send_read(make_read(1, 0, 6, taps), 0);
    wait_quiet();
    expect_model_spans();

    pinned = new[positions];
    value = new[positions];
    stale_sample = new[positions];
    foreach (pinned[p]) begin
      pinned[p] = !disputed[p];
      value[p] = truth[p];
      stale_sample[p] = model.sample[p];
    end
    for (int p = 18 * row; p < 18 * row + 18; p++)
      stale_sample[p] = byte'(signed'(earlier[p / 4][8 * (p % 4) +: 6]));
    trellis(positions, model.read_taps, model.sample, pinned, value, fresh);
    trellis(positions, model.read_taps, stale_sample, pinned, value, stale);
    differ = 0;
    for (int p = first; p <= last; p++)
      differ |= fresh[p] != stale[p];
    expect_shape(differ, "read 2's samples decide the span as read 3's do");
  endtask

  // full span lists behind long spans
  // A lane that steps a nine-row span falls behind the other, then refills its list with spans
  // far above its head, so the merger waits at the head of a full list, in every entry in turn.
  task automatic full_list_sector();
    int p;
    set_sector(127);
    new_sector(127);
    p = 36;
    while (p + 538 <= positions) begin
      mark(p, 150);
      p += 158;
      repeat (2) begin
        repeat (30) begin
          mark(p, 1);
          p += 5;
        end
        p += 40;
      end
    end
    measure_shape();
    show_shape();
    expect_shape(shape_spans == 34 * 61 && shape_lengths.size() == 2 && shape_lengths[150] == 34 &&
                 shape_head == 36 && shape_gap_min == 4 && shape_gap_max == 44 && shape_last_tail,
                 "34 spans of 150, each followed by 60 of one position");
    run_pattern(2, 6);
    expect_model_spans();
  endtask

  // spans separated by four pinned positions in mid-row, two long ones among them
  task automatic test_shared_rows();
    int p;
    read_lanes();
    ready_percent = 100;
    set_sector(9);
    new_sector(9);
    p = 11;
    for (int s = 0; s < 10; s++) begin
      int length;
      length = (s == 0 || s == 6) ? 500 : 14;
      mark(p, length);
      p += length + 4;
    end
    run_pattern(2, 6);

    for (int trial = 0; trial < 6; trial++) begin
      int units;
      units = $urandom_range(3, 9);
      set_sector(units);
      new_sector(units);
      p = $urandom_range(0, 20);
      while (p < positions) begin
        int length;
        length = ($urandom_range(0, 9) == 0) ? $urandom_range(200, 500) : $urandom_range(1, 30);
        mark(p, length);
        p += length + (($urandom_range(0, 3) == 0) ? $urandom_range(5, 40) : 4);
      end
      ready_percent = trial % 2 ? 100 : 60;
      run_pattern(2, 7, trial % 3 == 2 ? 20 : 0);
    end
    if (results_seen != 14)
      fail($sformatf("%0d results, expected 14", results_seen));

    ready_percent = 100;
    lane_choice_sector();
    report_sector("lane_choice_rerun_cycles", 16, 0);
  endtask

  // lane choice at the rerun start
  // Five spans of seven rows behind pinned runs of four, then one of nine rows, start a sector of
  // 224 rows that is pinned after them, so the model's lane term (497 cycles with two lanes) lies
  // above its mask term (492). The lane rule spreads the six spans over the empty lanes. A lane
  // passed over as if it held a long span leaves one lane to step all six.
  task automatic lane_choice_sector();
    int p;
    set_sector(27);
    new_sector(27);
    p = 18;
    repeat (5) begin
      mark(p, 122);
      p += 126;
    end
    mark(p + 17, 124);
    measure_shape();
    show_shape();
    expect_shape(shape_spans == 6 && shape_head == 18 && shape_gap_min == 4 && shape_gap_max == 21 && shape_last_tail,
                 "six spans behind a pinned row");
    expect_shape(shape_lengths.size() == 2 && shape_lengths.exists(122) && shape_lengths.exists(124) &&
                 shape_lengths[122] == 5, "five spans of 122 and one of 124");
    run_pattern(2, 6);
  endtask

  // one short sector of two reads with some spans
  task automatic short_traffic(input int units_m1, input int reads = 2);
    int taps[5];
    new_sector(units_m1);
    fill_runs(0, positions, 1, 40, 4, 30, 1);
    current_taps(taps);
    for (int r = 0; r < reads; r++)
      send_read(make_read((reads - 1 - r) % 2 == 0, 0, 5, taps), r == 0);
  endtask

  task automatic rewrite_config(input int units_m1);
    apb_core_settle();
    apb_write(ADDR_SECTOR, units_m1);
    apb_write(ADDR_THRESH_A, THRESH_A_DEFAULT);
    apb_write(ADDR_THRESH_B, THRESH_B_DEFAULT);
    apb_write(ADDR_TAPS_A, TAPS_A_DEFAULT);
    apb_write(ADDR_TAPS_B, TAPS_B_DEFAULT);
  endtask

  task automatic apb_reset(input int length);
    @(posedge pclk);
    presetn <= #(pclk_skew) 0;
    repeat (length) @(posedge pclk);
    presetn <= #(pclk_skew) 1;
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit slverr, aborted;
    int base;
    read_lanes();
    ready_percent = 100;

    // exact release: a beat offered through the reset is taken at the fourth edge
    reset_request = 20;
    wait (reset_left > 0);
    send_raw($urandom, 0, 0);
    expect_accept_at_e4 = 1;
    wait (reset_left == 0);
    wait_quiet();
    if (expect_accept_at_e4)
      fail("beat offered through the reset was never accepted");
    rewrite_config(0);
    short_traffic(0, 1);
    wait_quiet();

    // core reset in mid-read, then realignment on the next sector
    set_sector(1);
    short_traffic(1);
    base = beats_accepted;
    wait (beats_accepted > base + 90);
    if (model.state != READ)
      fail("core reset did not land in mid-read");
    core_reset(20);
    rewrite_config(1);
    short_traffic(1);
    wait_quiet();

    // core reset in mid-output with the output throttled
    ready_percent = 20;
    short_traffic(1);
    wait (model.result.size() > 0);
    wait (beats_seen >= 5);
    if (model.result.size() == 0)
      fail("core reset did not land in mid-output");
    core_reset(20);
    ready_percent = 100;
    rewrite_config(1);

    // the abandoned rerun leaves nothing busy
    apb_check(ADDR_STATUS);
    short_traffic(1);
    wait_quiet();

    // apb reset alone in mid-traffic
    short_traffic(1, 3);
    wait (beats_accepted > 0 && source_q.size() < 100);
    apb_reset(4);
    apb_check(ADDR_SECTOR);
    wait_quiet();

    // both resets together
    short_traffic(1, 3);
    wait (source_q.size() < 120);
    @(posedge pclk);
    presetn <= #(pclk_skew) 0;
    reset_request = 20;
    repeat (4) @(posedge pclk);
    presetn <= #(pclk_skew) 1;
    wait (reset_left == 0);
    rewrite_config(1);
    short_traffic(1);
    wait_quiet();

    // access in the first cycle after an apb reset
    for (int k = 0; k < 3; k++) begin
      @(posedge pclk);
      presetn <= #(pclk_skew) 0;
      repeat (4) @(posedge pclk);
      presetn <= #(pclk_skew) 1;
      apb_transfer(1, ADDR_TAPS_A, 32'h0305_0703 + k, rdata, slverr, aborted);
      if (slverr || aborted)
        fail("write in the first cycle after the apb reset failed");
      else
        model.write_reg(ADDR_TAPS_A, 32'h0305_0703 + k);
      apb_check(ADDR_TAPS_A);
    end

    // apb reset in each cycle of a transfer
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          @(posedge pclk);
          apb_transfer(1, ADDR_THRESH_A, 32'h1111_1111 * (k + 1), rdata, slverr, aborted);
        end
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          presetn <= #(pclk_skew) 0;
          repeat (4) @(posedge pclk);
          presetn <= #(pclk_skew) 1;
        end
      join
      apb_read(ADDR_THRESH_A, rdata, slverr);
      if (slverr)
        fail("read after an apb reset in mid-transfer failed");
      else if (rdata != model.thresh_a && rdata != 32'h1111_1111 * (k + 1))
        fail($sformatf("THRESH_A %h after an apb reset in mid-transfer", rdata));
      apb_write(ADDR_THRESH_A, THRESH_A_DEFAULT);
    end

    // core reset in each clk cycle of a transfer
    for (int k = 0; k < 48; k++) begin
      fork
        begin
          @(posedge pclk);
          apb_transfer(1, ADDR_TAPS_B, 32'h15, rdata, slverr, aborted);
        end
        begin
          @(posedge pclk);
          wait_clk(k);
          core_reset(20);
        end
      join
      wait_clk(8);
      apb_core_settle();
      apb_read(ADDR_TAPS_B, rdata, slverr);
      if (slverr || (rdata != 0 && rdata != 32'h15))
        fail($sformatf("TAPS_B %h pslverr %b after a core reset in mid-transfer", rdata, slverr));
      apb_write(ADDR_TAPS_B, 0);
    end

    // apb access during a held core reset
    reset_request = 400;
    wait (reset_left > 0);
    repeat (8) @(posedge pclk);
    apb_read(ADDR_SECTOR, rdata, slverr);
    if (!slverr || rdata !== 0)
      fail($sformatf("read during core reset: prdata %h pslverr %b", rdata, slverr));
    @(posedge pclk);
    apb_transfer(1, ADDR_SECTOR, 32'h3, rdata, slverr, aborted);
    if (!slverr)
      fail("write during core reset answered without pslverr");
    wait (reset_left == 0);

    // access in the first cycle after the core reset: an error means no effect
    @(posedge clk);
    wait (rst_n == 1);
    @(posedge pclk);
    apb_transfer(1, ADDR_SECTOR, 32'h2, rdata, slverr, aborted);
    if (!slverr)
      model.write_reg(ADDR_SECTOR, 32'h2);
    apb_check(ADDR_SECTOR);
    apb_core_settle();
    apb_check(ADDR_SECTOR);

    rewrite_config(1);
    short_traffic(1);
    wait_quiet();
    apb_check(ADDR_STATUS);
  endtask

  // retry until the bridge no longer sees the core in reset
  task automatic apb_core_settle();
    logic [31:0] rdata;
    bit slverr;
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_CONFIG, rdata, slverr);
      if (!slverr)
        return;
    end
    fail("bridge still answers pslverr long after the core reset");
  endtask

  // framing errors and recovery
  task automatic test_framing();
    int taps[5];
    read_image_t image;
    read_lanes();
    ready_percent = 100;
    set_sector(1);
    current_taps(taps);

    // early tlast, then a new sector at once
    new_sector(1);
    image = make_read(0, 10, 5, taps);
    for (int b = 0; b < 30; b++)
      send_raw(image[b], b == 0, b == 29);
    short_traffic(1);
    wait_quiet();
    if (!model.frame_err)
      fail("model saw no framing error");
    apb_check(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h1);
    apb_check(ADDR_STATUS);

    // early tlast in a reread
    short_traffic(1, 1);
    image = make_read(0, 10, 5, taps);
    for (int b = 0; b < 50; b++)
      send_raw(image[b], 0, b == 49);
    image = make_read(0, 10, 5, taps);
    send_read(image, 0);
    short_traffic(1);
    wait_quiet();
    apb_check(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h3);

    // missing tlast: dropped through the next tlast, a sector inside the drop is lost
    short_traffic(1, 1);
    image = make_read(0, 10, 5, taps);
    for (int b = 0; b < 72; b++)
      send_raw(image[b], 0, 0);
    for (int b = 0; b < 10; b++)
      send_raw(image[b], 0, 0);
    short_traffic(1, 1);
    short_traffic(1);
    wait_quiet();
    apb_check(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h1);

    // tuser in mid-read starts the new sector
    short_traffic(1, 1);
    image = make_read(0, 10, 5, taps);
    for (int b = 0; b < 40; b++)
      send_raw(image[b], 0, 0);
    short_traffic(1, 2);
    wait_quiet();
    apb_check(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h1);

    // a first read without tuser after an error is dropped
    image = make_read(0, 10, 5, taps);
    for (int b = 0; b < 3; b++)
      send_raw(image[b], 0, b == 2);
    image = make_read(0, 10, 5, taps);
    send_read(image, 0);
    short_traffic(1);
    wait_quiet();
    apb_check(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h1);
    apb_check(ADDR_STATUS);

    // tuser in mid-read of the counted last beat
    short_traffic(1, 1);
    image = make_read(0, 10, 5, taps);
    for (int b = 0; b < 71; b++)
      send_raw(image[b], 0, 0);
    short_traffic(1);
    wait_quiet();
    apb_check(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h1);
    apb_check(ADDR_STATUS);
    if (model.frame_errors != 6)
      fail($sformatf("%0d framing errors made, expected 6", model.frame_errors));
  endtask

  // configuration changes during a pass, threshold 0, read overflow
  task automatic test_config();
    int taps[5];
    int base;
    logic [31:0] rdata;
    bit slverr;
    read_lanes();
    ready_percent = 100;

    // sector length written during the first read is held for the sector
    set_sector(3);
    new_sector(3);
    fill_runs(0, positions, 1, 40, 4, 30, 1);
    current_taps(taps);
    send_read(make_read(1, 0, 5, taps), 1, 80, 6);
    wait (beats_accepted > 10);
    apb_write(ADDR_SECTOR, 1);
    apb_write(ADDR_TAPS_A, 32'h02_3C_0A_06);
    apb_write(ADDR_THRESH_A, 32'h0000_0010);
    if (source_q.size() == 0)
      fail("configuration writes did not land inside the read");
    wait_quiet();
    send_read(make_read(0, 0, 5, taps), 0, 30);
    wait_quiet();
    send_read(make_read(0, 0, 5, taps), 0, 30);
    wait_quiet();
    apb_check(ADDR_STATUS);

    // new sector takes the new length and taps
    new_sector(1);
    current_taps(taps);
    fill_runs(0, positions, 1, 40, 4, 30, 1);
    send_read(make_read(1, 0, 5, taps), 1);
    send_read(make_read(0, 0, 5, taps), 0);
    wait_quiet();

    // a threshold written during a reread is held for that read and its rerun
    apb_write(ADDR_THRESH_A, THRESH_A_DEFAULT);
    new_sector(1);
    for (int r = 0; r < 2; r++)
      send_read(make_read(0, 25, 6, taps), r == 0);
    wait_quiet();
    base = beats_accepted;
    send_read(make_read(0, 25, 6, taps), 0, 80, 6);
    wait (beats_accepted > base + 4);
    // T(3) drops from 3 to 1
    apb_write(ADDR_THRESH_A, 32'h8765_4121);
    if (source_q.size() == 0)
      fail("threshold write did not land inside the read");
    wait_quiet();
    apb_check(ADDR_STATUS);

    // threshold 0 pins every position that is not a tie
    apb_write(ADDR_THRESH_A, 32'h0000_0000);
    apb_write(ADDR_THRESH_B, 32'h0000_0000);
    new_sector(1);
    for (int r = 0; r < 4; r++)
      send_read(make_read(0, 35, 6, taps), r == 0);
    wait_quiet();
    apb_check(ADDR_STATUS);

    // sixteen and more reads of a short sector
    apb_write(ADDR_THRESH_A, 32'h4444_3321);
    apb_write(ADDR_THRESH_B, 32'h0BA9_8766);
    apb_write(ADDR_SECTOR, 0);
    new_sector(0);
    for (int r = 0; r < 18; r++) begin
      send_read(make_read(0, 25, 6, taps), r == 0);
      if (r == 14 || r == 15) begin
        wait_quiet();
        apb_check(ADDR_STATUS);
      end
    end
    wait_quiet();
    apb_check(ADDR_STATUS);
    if (!model.overflow || model.reads != 15)
      fail("model did not reach the read overflow");
    apb_write(ADDR_STATUS, 32'h2);
    apb_check(ADDR_STATUS);

    // the next sector starts a fresh count
    send_read(make_read(0, 25, 6, taps), 1);
    wait_quiet();
    apb_check(ADDR_STATUS);

    // busy during a read
    apb_write(ADDR_SECTOR, 3);
    new_sector(3);
    send_read(make_read(0, 25, 6, taps), 1, 70, 6);
    wait (beats_accepted > 5);
    apb_read(ADDR_STATUS, rdata, slverr);
    if (!rdata[8] || slverr)
      fail($sformatf("STATUS %h in mid-read, BUSY expected", rdata));
    wait_quiet();
    apb_read(ADDR_STATUS, rdata, slverr);
    if (rdata[8])
      fail("BUSY set after the result was sent");

    // unmapped addresses and read-only registers
    apb_check(12'h01C);
    apb_check(12'hFFC);
    apb_write(12'h020, 32'hFFFF_FFFF);
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_check(ADDR_CONFIG);
    apb_check(ADDR_SECTOR | 12'h3);
  endtask

  // main
  initial begin
    longint max_cycles;
    string figures[$];
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("rerun_allowance=%d", rerun_allowance))
      ;
    if ($value$plusargs("pinned_rerun_allowance=%d", pinned_rerun_allowance))
      ;
    if ($value$plusargs("lane_cycle_budget=%d", lane_cycle_budget))
      ;
    if (rerun_allowance != RERUN_ALLOWANCE || pinned_rerun_allowance != PINNED_RERUN_ALLOWANCE ||
        lane_cycle_budget != LANE_CYCLE_BUDGET)
      $display("bounds changed: allowance %0d, pinned allowance %0d, lane cycle budget %0d",
               rerun_allowance, pinned_rerun_allowance, lane_cycle_budget);
    if (rerun_allowance > RERUN_ALLOWANCE || pinned_rerun_allowance > PINNED_RERUN_ALLOWANCE ||
        lane_cycle_budget > LANE_CYCLE_BUDGET)
      fail("a bound plusarg may only tighten its bound");
    void'($urandom(seed));
    cycle_state ^= seed;

    max_cycles = 3_000_000;
    fork
      begin
        wait (cycle > max_cycles);
        fail("watchdog: run did not finish");
        $display("BENCH FAIL");
        $error("prd_tb: watchdog");
        $finish;
      end
    join_none

    // both resets at power-up
    repeat (24) @(posedge clk);
    rst_n <= #(clk_skew) 1;
    @(posedge pclk);
    presetn <= #(pclk_skew) 1;
    wait_clk(40);

    case (test_name)
      "workload":     test_workload();
      "short_spans":  test_short_spans();
      "four_spans":   test_four_spans();
      "one_to_seven": test_one_to_seven();
      "tail_spans":   test_tail_spans();
      "long_spans":   test_long_spans();
      "mixed_spans":  test_mixed_spans();
      "random":       test_random();
      "pinned_head":  test_pinned_head();
      "shared_rows":  test_shared_rows();
      "resets":       test_resets();
      "framing":      test_framing();
      "config":       test_config();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_quiet();

    // figures that each sector run owes
    case (test_name)
      "workload":     figures.push_back("rerun_cycles");
      "short_spans":  figures.push_back("short_span_rerun_cycles");
      "four_spans": begin
        figures.push_back("four_span_rerun_cycles");
        figures.push_back("mixed_span_rerun_cycles");
      end
      "one_to_seven": figures.push_back("one_to_seven_rerun_cycles");
      "shared_rows":  figures.push_back("lane_choice_rerun_cycles");
      "tail_spans":   figures.push_back("tail_span_rerun_cycles");
      "long_spans":   figures.push_back("long_span_rerun_cycles");
      "mixed_spans":  figures.push_back("mixed_span_rerun_cycles");
      default: ;
    endcase
    foreach (figures[i])
      if (!figures_reported.exists(figures[i]))
        fail({"sector run ended without its figure ", figures[i]});
    $display("%s: %0d results, %0d beats accepted, %0d cycles", test_name, results_seen, beats_accepted, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL with %0d errors, first: %s", errors, first_error);
      $error("prd_tb: %0d errors", errors);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
