module prd_in_assembler (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic [31:0]      s_tdata,
  input  logic             s_tvalid,
  input  logic             s_tlast,
  input  logic             s_tuser,
  output logic             s_tready,
  input  logic [7:0]       cfg_units_m1,
  input  logic [14:0][3:0] cfg_threshold,
  input  logic             rerun_done,
  output logic             read_start,
  output logic             read_active,
  output logic             frame_error,
  output logic             overflow,
  output logic             first_read,
  output logic             voting,
  output logic [3:0]       reads,
  output logic [3:0]       threshold,
  output logic [11:0]      rows,
  output logic             row_valid,
  output logic             row_last,
  output logic [10:0]      row_index,
  output logic [17:0]      row_hard,
  output logic [17:0][5:0] row_sample
);

  typedef enum logic [2:0] {
    WAIT_SECTOR,
    IDLE,
    READ,
    DROP,
    BUSY
  } state_t;

  logic         unit_rst;
  state_t       state;
  logic [7:0]   units_m1;
  logic [7:0]   group;
  logic [1:0]   quad;
  logic [3:0]   slot;
  logic         accept;
  logic         at_last;
  logic         begin_first;
  logic         begin_reread;
  logic         error;
  logic         take_beat;
  logic         take_last;
  logic [3:0]   take_slot;
  logic [10:0]  take_row;
  logic         gated_clk;
  logic [7:0][27:0] beats;
  logic [3:0][6:0]  lanes_in;
  logic [17:0][6:0] row_next;
  logic [15:0][3:0] threshold_table;

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  // handshake and framing
  assign s_tready = !unit_rst && (state != BUSY);
  assign accept = s_tvalid && s_tready;
  assign at_last = (slot == 4'd8) && (quad == 2'd3) && (group == units_m1);

  always_comb begin
    begin_first = 1'b0;
    begin_reread = 1'b0;
    error = 1'b0;
    take_beat = 1'b0;
    take_last = 1'b0;
    if (accept) begin
      case (state)
        WAIT_SECTOR: begin
          begin_first = s_tuser && !s_tlast;
          error = s_tuser && s_tlast;
        end
        IDLE: begin
          begin_first = s_tuser && !s_tlast;
          begin_reread = !s_tuser && !s_tlast;
          error = s_tlast;
        end
        READ: begin
          // a tuser beat starts the new sector's first read whatever its tlast
          begin_first = s_tuser;
          error = s_tuser || (s_tlast != at_last);
          take_beat = !error;
          take_last = !error && at_last;
        end
        default: begin
        end
      endcase
    end
  end

  assign take_slot = (begin_first || begin_reread) ? 4'd0 : slot;
  assign take_row = (begin_first || begin_reread) ? 11'd0 : {group, quad, slot == 4'd8};

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      state <= WAIT_SECTOR;
      group <= '0;
      quad <= '0;
      slot <= '0;
      units_m1 <= '0;
      reads <= '0;
      first_read <= 1'b0;
      voting <= 1'b0;
      read_start <= 1'b0;
      frame_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      read_start <= begin_first || begin_reread;
      frame_error <= error;
      overflow <= begin_reread && (reads == 4'd15);

      if (begin_first || begin_reread) begin
        group <= '0;
        quad <= '0;
        slot <= 4'd1;
      end else if (take_beat) begin
        if (slot == 4'd8) begin
          slot <= '0;
          quad <= quad + 2'd1;
          if (quad == 2'd3) begin
            group <= group + 8'd1;
          end
        end else begin
          slot <= slot + 4'd1;
        end
      end

      if (begin_first) begin
        units_m1 <= cfg_units_m1;
        reads <= 4'd1;
        first_read <= 1'b1;
        voting <= 1'b1;
      end else if (begin_reread) begin
        first_read <= 1'b0;
        voting <= (reads != 4'd15);
        if (reads != 4'd15) begin
          reads <= reads + 4'd1;
        end
      end else if (error) begin
        reads <= '0;
      end

      case (state)
        WAIT_SECTOR: begin
          if (begin_first) begin
            state <= READ;
          end
        end
        IDLE: begin
          if (begin_first || begin_reread) begin
            state <= READ;
          end else if (error) begin
            state <= WAIT_SECTOR;
          end
        end
        READ: begin
          if (take_last) begin
            state <= BUSY;
          end else if (begin_first) begin
            state <= READ;
          end else if (error && s_tlast) begin
            state <= WAIT_SECTOR;
          end else if (error) begin
            state <= DROP;
          end
        end
        DROP: begin
          if (accept && s_tlast) begin
            state <= WAIT_SECTOR;
          end
        end
        BUSY: begin
          if (rerun_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_SECTOR;
        end
      endcase
    end
  end

  assign read_active = (state == READ) || (state == BUSY);

  // threshold for this read and sector rows
  assign threshold_table = {4'd0, cfg_threshold};

  always_ff @(posedge clk) begin
    if (read_start) begin
      threshold <= threshold_table[reads - 4'd1];
    end
    rows <= {units_m1 + 9'd1, 3'b000};
  end

  // rows of 18 from beats of 4
  // The gate is the load enable of the beat buffer and the row registers.
  prd_clock_gate u_gate (
    .clk         (clk),
    .enable      (begin_first || begin_reread || take_beat || unit_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lanes_in[i] = s_tdata[8*i +: 7];
    end
  end

  always_comb begin
    if (take_slot == 4'd4) begin
      for (int c = 0; c < 16; c++) begin
        row_next[c] = beats[c / 4][7*(c % 4) +: 7];
      end
      row_next[16] = lanes_in[0];
      row_next[17] = lanes_in[1];
    end else begin
      row_next[0] = beats[4][7*2 +: 7];
      row_next[1] = beats[4][7*3 +: 7];
      for (int c = 2; c < 14; c++) begin
        row_next[c] = beats[5 + (c - 2) / 4][7*((c - 2) % 4) +: 7];
      end
      for (int c = 14; c < 18; c++) begin
        row_next[c] = lanes_in[c - 14];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!take_slot[3]) begin
      beats[take_slot[2:0]] <= lanes_in;
    end
    for (int c = 0; c < 18; c++) begin
      row_hard[c] <= row_next[c][6];
      row_sample[c] <= row_next[c][5:0];
    end
    row_index <= take_row;
    row_last <= take_last;
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= (begin_first || begin_reread || take_beat) && ((take_slot == 4'd4) || (take_slot == 4'd8));
    end
  end

endmodule
