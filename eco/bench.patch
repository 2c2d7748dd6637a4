--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -125,6 +125,9 @@
   int       pinned_rerun_allowance = PINNED_RERUN_ALLOWANCE;
   int       lane_cycle_budget = LANE_CYCLE_BUDGET;
   int       rerun_limit = 0;
+  int       serial_cycles = 0;
+  int       corrected_limit = 0;
+  bit       stepped_limit_held = 1;
   bit       figures_reported[string];
 
   task automatic fail(input string message);
@@ -161,10 +164,26 @@
     $display("rerun of result %0d: %0d cycles, %0d waits, model limit %0d (%0d spans, %0d stepped, longest %0d, %0d of %0d rows)",
              results_seen, rerun_cycles, rerun_waits, rerun_limit, model.spans, model.span_steps, model.longest_span,
              model.span_rows, rows);
-    if (rerun_cycles - rerun_waits > rerun_limit)
+    if (stepped_limit_held && rerun_cycles - rerun_waits > rerun_limit)
       fail($sformatf("rerun of result %0d took %0d cycles less %0d waits, above the model limit %0d (%0d spans, %0d stepped, longest %0d, %0d rows)",
                      results_seen, rerun_cycles, rerun_waits, rerun_limit, model.spans, model.span_steps, model.longest_span,
                      model.span_rows));
+
+    // corrected model
+    // The model limit already holds the larger of its two terms with the allowance, so only the
+    // serial term can raise it.
+    serial_cycles = 0;
+    corrected_limit = rerun_limit;
+    if (model.spans > 0) begin
+      serial_cycles = model.serial_cycles[lanes];
+      if (serial_cycles + rerun_allowance > corrected_limit)
+        corrected_limit = serial_cycles + rerun_allowance;
+    end
+    $display("rerun of result %0d: serial term %0d, corrected limit %0d, %0d above the model limit%s", results_seen,
+             serial_cycles, corrected_limit, corrected_limit - rerun_limit, stepped_limit_held ? "" : ", model limit not held");
+    if (rerun_cycles - rerun_waits > corrected_limit)
+      fail($sformatf("rerun of result %0d took %0d cycles less %0d waits, above the corrected limit %0d (serial term %0d)",
+                     results_seen, rerun_cycles, rerun_waits, corrected_limit, serial_cycles));
   endtask
 
   // Idle data and the sink's ready take their own generator, so that the test's stimulus does
@@ -671,7 +690,10 @@
 
     $display("FIGURE lanes %0d", lanes);
     $display("FIGURE %s %0d", figure, rerun_cycles);
-    if (lane_budget)
+    if (!stepped_limit_held)
+      $display("%s: model limit %0d not held, corrected limit %0d, %0d lane cycles, not held to %0d", figure, rerun_limit,
+               corrected_limit, rerun_cycles * lanes, lane_cycle_budget);
+    else if (lane_budget)
       $display("%s: model limit %0d, %0d lane cycles against %0d", figure, rerun_limit, rerun_cycles * lanes,
                lane_cycle_budget);
     else
@@ -1028,6 +1050,144 @@
     if (results_seen != 24)
       fail($sformatf("%0d results, expected 24", results_seen));
     apb_check(ADDR_STATUS);
+
+    pinned_end_sectors();
+    clean_start_sector();
+  endtask
+
+  // busy start, pinned to the sector end
+  // Both sectors keep the lanes busy up to their last span and are pinned from there to the end.
+  // They come after the other sectors, so that those draw the same random values as before.
+  task automatic pinned_end_sectors();
+    int p;
+    $display("%s: appended sectors from cycle %0d", test_name, cycle);
+    set_sector(255);
+
+    // spans of 512 in rows 0 to 389, then one-position spans in columns 4 and 9 of rows 390 to 539
+    new_sector(255);
+    for (int k = 0; k < 13; k++)
+      mark(7 + 540 * k, 512);
+    for (int row = 390; row < 540; row++) begin
+      mark(18 * row + 4, 1);
+      mark(18 * row + 9, 1);
+    end
+    measure_shape();
+    show_shape();
+    expect_shape(shape_spans == 313 && shape_stepped == 6956 && shape_longest == 512 && shape_head == 7 &&
+                 shape_last_tail, "313 spans, 6,956 stepped, longest 512, pinned to the end");
+    expect_shape(shape_lengths.size() == 2 && shape_lengths.exists(512) && shape_lengths.exists(1) &&
+                 shape_lengths[512] == 13 && shape_lengths[1] == 300, "13 spans of 512 and 300 of one position");
+    stepped_limit_held = 0;
+    run_pattern(2, 6);
+    expect_model_spans();
+    expect_shape(model.span_rows == 540, $sformatf("spans touch %0d rows, expected 540", model.span_rows));
+    expect_shape(lanes != 2 || rerun_limit == 5036, $sformatf("model limit %0d with two lanes, expected 5,036", rerun_limit));
+    report_sector("pinned_end_512_rerun_cycles", 26, 0);
+    stepped_limit_held = 1;
+
+    // 40 spans of 150, each followed by 60 of one position, all behind pinned runs of four
+    new_sector(255);
+    p = 0;
+    repeat (40) begin
+      p += 4;
+      mark(p, 150);
+      p += 150;
+      repeat (60) begin
+        p += 4;
+        mark(p, 1);
+        p += 1;
+      end
+    end
+    measure_shape();
+    show_shape();
+    expect_shape(p == 18160 && shape_spans == 2440 && shape_stepped == 8400 && shape_longest == 150 && shape_head == 4 &&
+                 shape_gap_min == 4 && shape_gap_max == 4 && shape_last_tail,
+                 "2,440 spans, 8,400 stepped, longest 150, pinned runs of four, pinned to the end");
+    expect_shape(shape_lengths.size() == 2 && shape_lengths.exists(150) && shape_lengths.exists(1) &&
+                 shape_lengths[150] == 40 && shape_lengths[1] == 2400, "40 spans of 150 and 2,400 of one position");
+    run_pattern(2, 6);
+    expect_model_spans();
+    expect_shape(model.span_rows == 1010, $sformatf("spans touch %0d rows, expected 1,010", model.span_rows));
+    expect_shape(lanes != 2 || rerun_limit == 7190, $sformatf("model limit %0d with two lanes, expected 7,190", rerun_limit));
+    report_sector("pinned_end_mixed_rerun_cycles", 28, 0);
+  endtask
+
+  // spans in rows 0 to 4 after a pinned end
+  // A scan that ends at a pinned tail leaves the rows that it asked for beyond it in its store, and
+  // a rerun that started with them would decode them as its first rows. The first read pins every
+  // position under the default thresholds, so the sector takes three reads, and read 2 ends at a
+  // pinned tail of seven rows behind the span in row 2,040. The values come from a generator of the
+  // sector's own, not from the simulator's.
+  int unsigned fixed_state = 32'h6c8e_9cf5;
+
+  function automatic int unsigned fixed_random();
+    fixed_state ^= fixed_state << 13;
+    fixed_state ^= fixed_state >> 17;
+    fixed_state ^= fixed_state << 5;
+    return fixed_state;
+  endfunction
+
+  function automatic read_image_t fixed_read(input bit flip_disputed, input int noise, input int taps[5]);
+    read_image_t image;
+    image = new[positions / 4];
+    foreach (image[b]) begin
+      image[b] = 0;
+      for (int i = 0; i < 4; i++) begin
+        int p, x, j;
+        p = 4 * b + i;
+        j = 0;
+        for (int k = 0; k < 5; k++)
+          j |= ((p - k >= 0) ? int'(truth[p - k]) : 0) << k;
+        x = expected_sample(taps, j) + int'(fixed_random() % (2 * noise + 1)) - noise;
+        if (x > 31)
+          x = 31;
+        if (x < -32)
+          x = -32;
+        image[b][8*i +: 8] = {1'(fixed_random()), truth[p] ^ (flip_disputed && disputed[p]), 6'(x)};
+      end
+    end
+    return image;
+  endfunction
+
+  task automatic clean_start_sector();
+    int taps[5];
+    positions = 256 * POSITIONS_PER_UNIT;
+    truth = new[positions];
+    disputed = new[positions];
+    forced_sample.delete();
+    foreach (truth[p]) begin
+      truth[p] = fixed_random() & 1;
+      disputed[p] = 0;
+    end
+
+    mark(5, 3);
+    mark(16, 6);
+    mark(30, 1);
+    mark(41, 14);
+    mark(63, 1);
+    mark(68, 1);
+    mark(78, 8);
+    mark(18 * 2040 + 6, 5);
+    measure_shape();
+    show_shape();
+    expect_shape(shape_spans == 8 && shape_stepped == 39 && shape_longest == 14 && shape_head == 5 && shape_last_tail,
+                 "8 spans, 39 stepped, longest 14, first at position 5, pinned to the end");
+    for (int row = 0; row < 5; row++) begin
+      bit any;
+      any = 0;
+      for (int p = 18 * row; p < 18 * row + 18; p++)
+        any |= disputed[p];
+      expect_shape(any, $sformatf("no disputed position in row %0d", row));
+    end
+
+    current_taps(taps);
+    for (int r = 0; r < 3; r++)
+      send_read(fixed_read(r != 1, 6, taps), r == 0);
+    wait_quiet();
+    expect_model_spans();
+    expect_shape(model.span_rows == 6, $sformatf("spans touch %0d rows, expected 6", model.span_rows));
+    if (results_seen != 31)
+      fail($sformatf("%0d results, expected 31", results_seen));
   endtask
 
   // model spans of the last rerun against the built sector
@@ -1711,6 +1871,10 @@
       "tail_spans":   figures.push_back("tail_span_rerun_cycles");
       "long_spans":   figures.push_back("long_span_rerun_cycles");
       "mixed_spans":  figures.push_back("mixed_span_rerun_cycles");
+      "pinned_head": begin
+        figures.push_back("pinned_end_512_rerun_cycles");
+        figures.push_back("pinned_end_mixed_rerun_cycles");
+      end
       default: ;
     endcase
     foreach (figures[i])
--- a/model/prd_model.sv
+++ b/model/prd_model.sv
@@ -155,6 +155,7 @@
     int          span_rows;
     int          last_span_row;
     int          disputed_positions;
+    int          serial_cycles[2:4];
 
     // results
     beat_t       result[$];
@@ -320,6 +321,7 @@
       longest_span = 0;
       span_rows = 0;
       disputed_positions = 0;
+      serial_cycles = '{default: 0};
       first = -1;
       last = -1;
       pinned_run = 0;
@@ -354,6 +356,16 @@
       span_steps += last - first + 1;
       if (last - first + 1 > longest_span)
         longest_span = last - first + 1;
+
+      // serial term for two to four lanes
+      // The rows after the last row of a span leave only once the lanes have stepped it, at nine
+      // output beats for every eight rows.
+      for (int lanes = 2; lanes <= 4; lanes++) begin
+        int cycles;
+        cycles = (span_steps + 2 * spans) / lanes + longest_span + 9 * (positions / 18 - 1 - touched / 18) / 8;
+        if (cycles > serial_cycles[lanes])
+          serial_cycles[lanes] = cycles;
+      end
     endfunction
 
     // vote, pin, rerun and build the result beats
