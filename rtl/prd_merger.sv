module prd_merger #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [11:0] rows,
  input  logic [11:0] scan_left,
  input  logic        short_only,
  input  logic [11:0] bound_row,
  input  logic        row_open,
  output logic [11:0] read_next,
  output logic        mask_req,
  output logic        behind,
  output logic [10:0] mask_row,
  input  logic        mask_grant,
  input  logic        mask_rvalid,
  input  logic [35:0] mask_rdata,
  input  logic        write_grant,
  input  logic [10:0] write_row,
  input  logic [35:0] write_data,
  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  output logic        m_tuser,
  input  logic        m_tready,
  output logic        done
);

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

  assign done = m_tvalid & m_tready & m_tlast;

  // settled rows only, in order
  // While any row is still to be settled, at most four rows are held from the grant until they
  // leave the buffer, which leaves the scan its turns. Once the bound has reached the sector end,
  // a fifth row is held and a row that leaves the buffer frees its slot in the same cycle, so a
  // slot is held five cycles from its grant and reads follow at one a cycle.
  localparam int BUFFERED = 5;

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (int'(slot) == BUFFERED - 1) ? '0 : slot + 3'd1;
  endfunction

  logic [11:0] rows_q;
  logic [11:0] beats_m1;
  logic [11:0] read_row;
  logic [2:0]  reads_held;
  logic [35:0] row_fifo [BUFFERED];
  logic [2:0]  fifo_wr;
  logic [2:0]  fifo_rd;
  logic [2:0]  fifo_count;
  logic        read_go;
  logic        push;
  logic        below;
  logic [11:0] read_ahead;
  logic        fill;
  logic [35:0] fill_word;
  logic        slot_free;
  logic        kept_hit;
  logic        kept_go;

  // Rows below an earlier bound stay finished, so the window may lag it by a cycle. A read is
  // also held back while the combiner has an open row up to the row after read_next, which it
  // registers, so the check covers the row read next without waiting for the grant.
  logic        settled_all;

  assign settled_all = bound_row >= rows_q;
  assign slot_free = (reads_held < 3'd4) | (settled_all & ((reads_held < 3'(BUFFERED)) | push));
  assign mask_req = running & below & slot_free & ~kept_hit;
  assign mask_row = read_row[10:0];
  assign read_go = mask_req & mask_grant;
  assign read_ahead = (read_go | kept_go) ? read_next : read_row;

  // written rows
  // With four lanes the mask port is short of turns on rows of short spans, which take a scan
  // read, a write and a merger read each. A row written within KEPT rows of the next one to read
  // is therefore kept from the write, and taken from there instead of the port, once no read of
  // the port is still on its way. Every row is written at most once in a rerun, so a kept row is
  // final.
  if (LANES > 3) begin : g_kept
    localparam int KEPT = 64;
    localparam int SLOT_BITS = $clog2(KEPT);

    logic [KEPT-1:0] kept_valid;
    logic [10:0]     kept_row  [KEPT];
    logic [35:0]     kept_word [KEPT];
    logic [11:0]     write_ahead;
    logic            keep;
    logic [SLOT_BITS-1:0] read_slot;
    logic [SLOT_BITS-1:0] write_slot;
    logic [11:0]     lag;

    assign write_ahead = {1'b0, write_row} - read_row;
    assign keep = running & write_grant & ({1'b0, write_row} >= read_row) & (write_ahead < 12'(KEPT));
    assign read_slot = read_row[SLOT_BITS-1:0];
    assign write_slot = write_row[SLOT_BITS-1:0];
    assign kept_hit = kept_valid[read_slot] & (kept_row[read_slot] == read_row[10:0]);
    assign kept_go = running & below & slot_free & kept_hit & (reads_held == fifo_count);
    assign fill = mask_rvalid | kept_go;
    assign fill_word = kept_go ? kept_word[read_slot] : mask_rdata;

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        kept_valid <= '0;
      end else if (start) begin
        kept_valid <= '0;
      end else begin
        for (int k = 0; k < KEPT; k++) begin
          if (keep & (write_slot == SLOT_BITS'(k))) begin
            kept_valid[k] <= 1'b1;
          end else if (kept_go & (read_slot == SLOT_BITS'(k))) begin
            kept_valid[k] <= 1'b0;
          end
        end
      end
    end

    for (genvar k = 0; k < KEPT; k++) begin : g_slot
      logic        kept_clk;
      logic [10:0] row;
      logic [35:0] word;

      prd_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_on & keep & (write_slot == SLOT_BITS'(k))),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
      );

      always_ff @(posedge kept_clk) begin
        row <= write_row;
        word <= write_data;
      end

      assign kept_row[k] = row;
      assign kept_word[k] = word;
    end

    // Far behind the bound, the merger misses every write it could keep, and it can catch up
    // only on port cycles that the scan would otherwise take. It asks to go ahead of the scan
    // once it is behind by more than 13/8 of the rows left to scan, since the output takes 9/8
    // cycles a row and four lanes step a row of short spans in about 2.7 cycles, so that it would
    // otherwise end well after the lanes. Before that, the rows are read in the port's idle
    // cycles under the next long spans. A rerun without long spans has none, so there the merger
    // catches up as soon as short_only is set.
    assign lag = bound_row - read_ahead;

    always_ff @(posedge gated_clk) begin
      if (unit_rst) begin
        behind <= 1'b0;
      end else if (start) begin
        behind <= 1'b0;
      end else begin
        behind <= (bound_row > read_ahead + 12'(KEPT / 2))
                  & (short_only | ({1'b0, lag, 3'b000} > 16'(scan_left) * 16'd13));
      end
    end
  end else begin : g_read
    assign behind = 1'b0;
    assign kept_hit = 1'b0;
    assign kept_go = 1'b0;
    assign fill = mask_rvalid;
    assign fill_word = mask_rdata;
  end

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
      if (done) begin
        running <= 1'b0;
      end
      if (read_go | kept_go) begin
        read_row <= read_next;
      end
      reads_held <= reads_held + 3'(read_go | kept_go) - 3'(push);
      if (fill) begin
        fifo_wr <= slot_after(fifo_wr);
      end
      if (push) begin
        fifo_rd <= slot_after(fifo_rd);
      end
      fifo_count <= fifo_count + 3'(fill) - 3'(push);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      rows_q <= rows;
    end
    beats_m1 <= rows_q + {3'b0, rows_q[11:3]} - 12'd1;
    if (start) begin
      read_next <= 12'd1;
      below <= 1'b0;
    end else begin
      read_next <= read_ahead + 12'd1;
      below <= (read_ahead < bound_row) & (read_ahead < rows_q) & ~row_open;
    end
  end

  for (genvar b = 0; b < BUFFERED; b++) begin : g_buffer
    logic        buffer_clk;
    logic [35:0] word;

    prd_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_on & fill & (fifo_wr == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= fill_word;
    end

    assign row_fifo[b] = word;
  end

  // rows of 18 positions into beats of 16
  logic [67:0] gear;
  logic [5:0]  gear_count;
  logic [5:0]  gear_left;
  logic        beat_take;
  logic [11:0] beat_index;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        beat_last;
  logic        beat_user;

  assign beat_take = (gear_count >= 6'd16) & ~skid_valid;
  assign gear_left = gear_count - (beat_take ? 6'd16 : 6'd0);
  assign push = (fifo_count != 3'd0) & (gear_left <= 6'd16);
  assign beat_last = beat_index == beats_m1;
  assign beat_user = beat_index == 12'd0;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      gear_count <= '0;
      beat_index <= '0;
    end else if (start) begin
      gear_count <= '0;
      beat_index <= '0;
    end else begin
      gear_count <= gear_left + (push ? 6'd18 : 6'd0);
      if (beat_take) begin
        beat_index <= beat_index + 12'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      gear <= '0;
    end else begin
      gear <= (beat_take ? (gear >> 32) : gear) | (push ? ({32'b0, row_fifo[fifo_rd]} << {gear_left, 1'b0}) : 68'b0);
    end
  end

  // output register with a skid slot, so m_tready only loads the two of them
  logic out_load;

  assign out_load = ~m_tvalid | m_tready;

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      m_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (start) begin
      m_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (beat_take) begin
        if (m_tvalid & ~m_tready) begin
          skid_valid <= 1'b1;
        end else begin
          m_tvalid <= 1'b1;
        end
      end else if (out_load) begin
        m_tvalid <= skid_valid;
        skid_valid <= 1'b0;
      end
    end
  end

  logic skid_clk;

  prd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (clock_on & beat_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= gear[31:0];
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      m_tdata <= beat_take ? gear[31:0] : skid_data;
    end
  end

  // framing bits are control outputs, so they leave reset known
  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      skid_last <= 1'b0;
      skid_user <= 1'b0;
      m_tlast <= 1'b0;
      m_tuser <= 1'b0;
    end else begin
      if (beat_take) begin
        skid_last <= beat_last;
        skid_user <= beat_user;
      end
      if (out_load) begin
        m_tlast <= beat_take ? beat_last : skid_last;
        m_tuser <= beat_take ? beat_user : skid_user;
      end
    end
  end

endmodule
