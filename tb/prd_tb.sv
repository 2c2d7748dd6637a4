`timescale 1ns / 1ps

module prd_tb;
  import prd_model_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int STALL_CYCLES = 60000;
  localparam int RERUN_ALLOWANCE = 400;
  localparam int PINNED_RERUN_ALLOWANCE = 32;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s: cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $error("prd_tb: too many errors");
      $finish;
    end
  endtask

  // rerun time against the throughput model, decoder waits excluded
  task automatic check_rerun_time();
    int rows, lane_cycles, mask_cycles, limit;
    rows = model.positions / 18;
    if (model.spans == 0)
      limit = 2 * rows + PINNED_RERUN_ALLOWANCE;
    else begin
      lane_cycles = (model.span_steps + 2 * model.spans) / lanes + model.longest_span;
      mask_cycles = 2 * rows + model.span_rows;
      limit = ((lane_cycles > mask_cycles) ? lane_cycles : mask_cycles) + RERUN_ALLOWANCE;
    end
    if (rerun_cycles - rerun_waits > limit)
      fail($sformatf("rerun of result %0d took %0d cycles and %0d waits, limit %0d (%0d spans, %0d steps, longest %0d)",
                     results_seen, rerun_cycles, rerun_waits, limit, model.spans, model.span_steps, model.longest_span));
  endtask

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
        s_data <= #(clk_skew) $urandom;
        s_last <= #(clk_skew) $urandom;
        s_user <= #(clk_skew) $urandom;
      end
    end

    m_ready <= #(clk_skew) ready_percent >= 100 || $urandom_range(0, 99) < ready_percent;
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

  function automatic void new_sector(input int units_m1);
    positions = (units_m1 + 1) * POSITIONS_PER_UNIT;
    truth = new[positions];
    disputed = new[positions];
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

  // runs
  task automatic test_workload();
    read_lanes();
    $display("FIGURE lanes %0d", lanes);
    new_sector(255);
    fill_runs(0, positions, 1, 512, 4, 509, 1);
    $display("workload: %0d positions, %0d disputed", positions, disputed_count());
    run_pattern(3, 5);
    $display("FIGURE rerun_cycles %0d", rerun_cycles);
    if (results_seen != 3)
      fail($sformatf("%0d results, expected 3", results_seen));
    if (rerun_cycles * lanes > 30000)
      fail($sformatf("rerun cycles %0d times %0d lanes exceed 30000", rerun_cycles, lanes));
    apb_check(ADDR_STATUS);
  endtask

  task automatic test_short_spans();
    read_lanes();
    new_sector(255);
    fill_runs(0, positions, 1, 64, 4, 64, 1);
    $display("short spans: %0d positions, %0d disputed", positions, disputed_count());
    ready_percent = 100;
    run_pattern(2, 6);
    $display("FIGURE short_span_rerun_cycles %0d", rerun_cycles);
    if (results_seen != 2)
      fail($sformatf("%0d results, expected 2", results_seen));
    if (rerun_cycles * lanes > 30000)
      fail($sformatf("rerun cycles %0d times %0d lanes exceed 30000", rerun_cycles, lanes));
  endtask

  task automatic test_four_spans();
    read_lanes();
    new_sector(255);
    fill_runs(0, positions, 4, 4, 4, 4, 1);
    run_pattern(2, 6);
    $display("FIGURE four_span_rerun_cycles %0d", rerun_cycles);
    if (results_seen != 2)
      fail($sformatf("%0d results, expected 2", results_seen));
    if (rerun_cycles * lanes > 30000)
      fail($sformatf("rerun cycles %0d times %0d lanes exceed 30000", rerun_cycles, lanes));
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
    read_lanes();
    for (int sector = 0; sector < 8; sector++) begin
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

    if (results_seen != 11)
      fail($sformatf("%0d results, expected 11", results_seen));
    apb_check(ADDR_STATUS);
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
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));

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
      "workload":    test_workload();
      "short_spans": test_short_spans();
      "four_spans":  test_four_spans();
      "random":      test_random();
      "pinned_head": test_pinned_head();
      "shared_rows": test_shared_rows();
      "resets":      test_resets();
      "framing":     test_framing();
      "config":      test_config();
      default:       fail({"unknown test ", test_name});
    endcase

    wait_quiet();
    $display("%s: %0d results, %0d beats accepted, %0d cycles", test_name, results_seen, beats_accepted, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("prd_tb: %0d errors", errors);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
