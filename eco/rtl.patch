diff --git a/rtl/prd_merger.sv b/rtl/prd_merger.sv
index f35fc93..ee78bc3 100644
--- a/rtl/prd_merger.sv
+++ b/rtl/prd_merger.sv
@@ -41,13 +41,23 @@ module prd_merger (
   assign done = m_tvalid & m_tready & m_tlast;
 
   // settled rows only, in order
+  // While any row is still to be settled, at most four rows are held from the grant until they
+  // leave the buffer, which leaves the scan its turns. Once the bound has reached the sector end,
+  // a fifth row is held and a row that leaves the buffer frees its slot in the same cycle, so a
+  // slot is held five cycles from its grant and reads follow at one a cycle.
+  localparam int BUFFERED = 5;
+
+  function automatic logic [2:0] slot_after(input logic [2:0] slot);
+    return (int'(slot) == BUFFERED - 1) ? '0 : slot + 3'd1;
+  endfunction
+
   logic [11:0] rows_q;
   logic [11:0] beats_m1;
   logic [11:0] read_row;
   logic [2:0]  reads_held;
-  logic [35:0] row_fifo [4];
-  logic [1:0]  fifo_wr;
-  logic [1:0]  fifo_rd;
+  logic [35:0] row_fifo [BUFFERED];
+  logic [2:0]  fifo_wr;
+  logic [2:0]  fifo_rd;
   logic [2:0]  fifo_count;
   logic        read_go;
   logic        push;
@@ -57,7 +67,10 @@ module prd_merger (
   // Rows below an earlier bound stay finished, so the window may lag it by a cycle. A read is
   // also held back while the combiner has an open row up to the row after read_next, which it
   // registers, so the check covers the row read next without waiting for the grant.
-  assign mask_req = running & below & (reads_held < 3'd4);
+  logic        settled_all;
+
+  assign settled_all = bound_row >= rows_q;
+  assign mask_req = running & below & ((reads_held < 3'd4) | (settled_all & ((reads_held < 3'(BUFFERED)) | push)));
   assign mask_row = read_row[10:0];
   assign read_go = mask_req & mask_grant;
   assign read_ahead = read_go ? read_next : read_row;
@@ -86,10 +99,10 @@ module prd_merger (
       end
       reads_held <= reads_held + 3'(read_go) - 3'(push);
       if (mask_rvalid) begin
-        fifo_wr <= fifo_wr + 2'd1;
+        fifo_wr <= slot_after(fifo_wr);
       end
       if (push) begin
-        fifo_rd <= fifo_rd + 2'd1;
+        fifo_rd <= slot_after(fifo_rd);
       end
       fifo_count <= fifo_count + 3'(mask_rvalid) - 3'(push);
     end
@@ -109,13 +122,13 @@ module prd_merger (
     end
   end
 
-  for (genvar b = 0; b < 4; b++) begin : g_buffer
+  for (genvar b = 0; b < BUFFERED; b++) begin : g_buffer
     logic        buffer_clk;
     logic [35:0] word;
 
     prd_clock_gate u_gate (
       .clk         (clk),
-      .enable      (clock_on & mask_rvalid & (fifo_wr == 2'(b))),
+      .enable      (clock_on & mask_rvalid & (fifo_wr == 3'(b))),
       .test_enable (scan_en),
       .gated_clk   (buffer_clk)
     );
diff --git a/rtl/prd_rerun.sv b/rtl/prd_rerun.sv
index abfcfaa..5eb5d08 100644
--- a/rtl/prd_rerun.sv
+++ b/rtl/prd_rerun.sv
@@ -36,6 +36,10 @@ module prd_rerun
   logic [10:0]      scan_row;
   logic             scan_grant;
   logic             scan_rvalid;
+  logic             look_req;
+  logic [10:0]      look_row;
+  logic             look_grant;
+  logic             look_rvalid;
   logic [LANES-1:0] span_valid;
   span_t            span;
   logic [LANES-1:0] place_done;
@@ -62,6 +66,10 @@ module prd_rerun
     .mask_grant   (scan_grant),
     .mask_rvalid  (scan_rvalid),
     .mask_rdata   (mem_rdata[2][35:0]),
+    .look_req     (look_req),
+    .look_row     (look_row),
+    .look_grant   (look_grant),
+    .look_rvalid  (look_rvalid),
     .span_valid   (span_valid),
     .span         (span),
     .place_done   (place_done),
@@ -287,6 +295,10 @@ module prd_rerun
     .merge_row    (merge_row),
     .merge_grant  (merge_grant),
     .merge_rvalid (merge_rvalid),
+    .look_req     (look_req),
+    .look_row     (look_row),
+    .look_grant   (look_grant),
+    .look_rvalid  (look_rvalid),
     .mask_ce      (mask_ce),
     .mask_we      (mask_we),
     .mask_addr    (mask_addr),
diff --git a/rtl/prd_rerun_mask_arbiter.sv b/rtl/prd_rerun_mask_arbiter.sv
index a72f0f3..3606c17 100644
--- a/rtl/prd_rerun_mask_arbiter.sv
+++ b/rtl/prd_rerun_mask_arbiter.sv
@@ -17,6 +17,10 @@ module prd_rerun_mask_arbiter (
   input  logic [10:0] merge_row,
   output logic        merge_grant,
   output logic        merge_rvalid,
+  input  logic        look_req,
+  input  logic [10:0] look_row,
+  output logic        look_grant,
+  output logic        look_rvalid,
   output logic        mask_ce,
   output logic        mask_we,
   output logic [10:0] mask_addr,
@@ -75,12 +79,17 @@ module prd_rerun_mask_arbiter (
   assign write_grant = grant[1];
   assign merge_grant = grant[2];
 
+  // the scheduler's look-ahead takes only cycles that nobody else asks for
+  assign look_grant = look_req & ~(|request);
+
   // read data returns four cycles after the grant
   logic [3:0] scan_pipe;
   logic [3:0] merge_pipe;
+  logic [3:0] look_pipe;
 
   assign scan_rvalid = scan_pipe[3];
   assign merge_rvalid = merge_pipe[3];
+  assign look_rvalid = look_pipe[3];
 
   always_ff @(posedge gated_clk) begin
     if (unit_rst) begin
@@ -91,6 +100,7 @@ module prd_rerun_mask_arbiter (
       mask_we <= 1'b0;
       scan_pipe <= '0;
       merge_pipe <= '0;
+      look_pipe <= '0;
     end else if (start) begin
       running <= 1'b1;
       turn <= '0;
@@ -99,14 +109,16 @@ module prd_rerun_mask_arbiter (
       mask_we <= 1'b0;
       scan_pipe <= '0;
       merge_pipe <= '0;
+      look_pipe <= '0;
     end else begin
       if (finish) begin
         running <= 1'b0;
       end
-      mask_ce <= |grant;
+      mask_ce <= (|grant) | look_grant;
       mask_we <= grant[1];
       scan_pipe <= {scan_pipe[2:0], grant[0]};
       merge_pipe <= {merge_pipe[2:0], grant[2]};
+      look_pipe <= {look_pipe[2:0], look_grant};
       if (grant[0]) begin
         turn <= 1'b1;
       end else if (grant[2]) begin
@@ -125,6 +137,8 @@ module prd_rerun_mask_arbiter (
       mask_addr <= write_row;
     end else if (grant[2]) begin
       mask_addr <= merge_row;
+    end else if (look_grant) begin
+      mask_addr <= look_row;
     end else begin
       mask_addr <= scan_row;
     end
diff --git a/rtl/prd_scheduler.sv b/rtl/prd_scheduler.sv
index c50afa7..1b306b4 100644
--- a/rtl/prd_scheduler.sv
+++ b/rtl/prd_scheduler.sv
@@ -17,6 +17,10 @@ module prd_scheduler
   input  logic             mask_grant,
   input  logic             mask_rvalid,
   input  logic [35:0]      mask_rdata,
+  output logic             look_req,
+  output logic [10:0]      look_row,
+  input  logic             look_grant,
+  input  logic             look_rvalid,
   output logic [LANES-1:0] span_valid,
   output span_t            span,
   input  logic [LANES-1:0] place_done,
@@ -62,6 +66,14 @@ module prd_scheduler
   logic [2:0]  fifo_count;
   logic        pop;
   logic        read_go;
+  logic        tail_skip;
+  logic [11:0] tail_first;
+
+  function automatic logic [17:0] head_flag_of(input logic [35:0] word);
+    for (int c = 0; c < 18; c++) begin
+      head_flag_of[c] = word[2*c+1];
+    end
+  endfunction
 
   function automatic logic [2:0] slot_after(input logic [2:0] slot);
     return (int'(slot) == BUFFERED - 1) ? '0 : slot + 3'd1;
@@ -90,7 +102,9 @@ module prd_scheduler
       if (finish) begin
         running <= 1'b0;
       end
-      if (read_go) begin
+      if (tail_skip) begin
+        read_row <= rows_q;
+      end else if (read_go) begin
         read_row <= read_row + 12'd1;
       end
       reads_held <= reads_held + 3'(read_go) - 3'(pop);
@@ -217,6 +231,7 @@ module prd_scheduler
   logic        drop;
   logic        final_step;
   logic        hand;
+  logic        open_after;
 
   always_comb begin
     new_span = open_span;
@@ -256,6 +271,10 @@ module prd_scheduler
   assign pop = scan_step & ~end_more;
   assign final_step = running & ~scan_done & ~scan_rows_left & ~(open_valid & pend_valid);
 
+  // Once the rows left are known to be wholly pinned and no span is open, the scan ends at once.
+  assign open_after = end_hit ? restart_hit : (open_valid | start_hit);
+  assign tail_skip = pop & ~open_after & (scan_row + 12'd1 >= tail_first);
+
   always_ff @(posedge gated_clk) begin
     if (unit_rst) begin
       scan_row <= '0;
@@ -281,7 +300,7 @@ module prd_scheduler
         pend_valid <= 1'b1;
       end
       if (pop) begin
-        scan_row <= scan_row + 12'd1;
+        scan_row <= tail_skip ? rows_q : scan_row + 12'd1;
         scan_col <= '0;
       end
       if (pop & (end_hit ? restart_hit : start_hit)) begin
@@ -297,6 +316,48 @@ module prd_scheduler
     end
   end
 
+  // pinned tail look-ahead
+  // In cycles that nobody else asks the mask port for, rows are read downward from the last one.
+  // Results return in order, so each wholly pinned row lowers the tail's first row by one, until
+  // a row with a disputed position is seen or the scan has asked for the row itself.
+  logic [11:0] look_next;
+  logic        look_on;
+  logic        look_found;
+  logic        look_go;
+
+  assign look_req = running & look_on & ~scan_done & (look_next >= read_row);
+  assign look_row = look_next[10:0];
+  assign look_go = look_req & look_grant;
+
+  always_ff @(posedge gated_clk) begin
+    if (unit_rst) begin
+      look_on <= 1'b0;
+      look_found <= 1'b0;
+      look_next <= '0;
+      tail_first <= '0;
+    end else if (start) begin
+      look_on <= rows != 12'd0;
+      look_found <= 1'b0;
+      look_next <= rows - 12'd1;
+      tail_first <= rows;
+    end else begin
+      if (look_go) begin
+        look_next <= look_next - 12'd1;
+        if (look_next == 12'd0) begin
+          look_on <= 1'b0;
+        end
+      end
+      if (look_rvalid & ~look_found) begin
+        if (&head_flag_of(mask_rdata)) begin
+          tail_first <= tail_first - 12'd1;
+        end else begin
+          look_found <= 1'b1;
+          look_on <= 1'b0;
+        end
+      end
+    end
+  end
+
   logic row_clk;
   logic open_clk;
   logic pend_clk;
