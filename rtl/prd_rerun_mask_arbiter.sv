module prd_rerun_mask_arbiter #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        finish,
  input  logic        spans_listed,
  input  logic        scan_first,
  input  logic        lane_room,
  input  logic        scan_req,
  input  logic [10:0] scan_row,
  output logic        scan_grant,
  output logic        scan_rvalid,
  input  logic        write_req,
  input  logic [10:0] write_row,
  input  logic [35:0] write_data,
  output logic        write_grant,
  input  logic        merge_req,
  input  logic        merge_behind,
  input  logic [10:0] merge_row,
  output logic        merge_grant,
  output logic        merge_rvalid,
  input  logic        look_req,
  input  logic [10:0] look_row,
  output logic        look_grant,
  output logic        look_rvalid,
  output logic        mask_ce,
  output logic        mask_we,
  output logic [10:0] mask_addr,
  output logic [38:0] mask_wdata
);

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

  // Writes go first, because every write frees pieces and list entries in the lanes. The
  // scheduler and the merger take turns in the other cycles.
  logic       turn;
  logic [2:0] request;
  logic [2:0] grant;

  assign request = {merge_req, write_req, scan_req};

  // The scheduler can borrow up to LENT_MAX of the merger's turns while a lane holds a span,
  // so that its scan is not held up by reads that the output does not need yet. The merger
  // takes them back in cycles that the scheduler leaves free, as it does while the lanes are
  // full. The limit keeps the merger's lag at the sector end short, and an empty sector keeps
  // strict turns. While a lane has no span and the scan has a span open, the scan goes first,
  // because a span is handed only once its end has been read.
  localparam int LENT_MAX = 31;

  logic [4:0] lent;
  logic       borrow;
  logic       repay;

  assign borrow = spans_listed & (lent != 5'(LENT_MAX)) & turn & request[0] & request[2];
  assign repay = grant[2] & ~request[0] & (lent != '0);

  // With four lanes the port is short of turns on rows of short spans, so the scan goes first
  // whenever some lane without a long span has a free place (lane_room, from prd_scheduler). A
  // merger far behind goes ahead of the scan only when it asks to catch up (prd_merger), and
  // never while the scan goes first.
  if (LANES > 3) begin : g_behind
    always_comb begin
      grant = '0;
      if (request[1]) begin
        grant = 3'b010;
      end else if (request[2] & merge_behind & ~scan_first) begin
        grant = 3'b100;
      end else if (request[0] & (~turn | ~request[2] | borrow | scan_first | lane_room)) begin
        grant = 3'b001;
      end else if (request[2]) begin
        grant = 3'b100;
      end
    end
  end else begin : g_turns
    always_comb begin
      grant = '0;
      if (request[1]) begin
        grant = 3'b010;
      end else if (request[0] & (~turn | ~request[2] | borrow | scan_first)) begin
        grant = 3'b001;
      end else if (request[2]) begin
        grant = 3'b100;
      end
    end
  end

  assign scan_grant = grant[0];
  assign write_grant = grant[1];
  assign merge_grant = grant[2];

  // the scheduler's look-ahead takes only cycles that nobody else asks for
  assign look_grant = look_req & ~(|request);

  // read data returns four cycles after the grant
  logic [3:0] scan_pipe;
  logic [3:0] merge_pipe;
  logic [3:0] look_pipe;

  assign scan_rvalid = scan_pipe[3];
  assign merge_rvalid = merge_pipe[3];
  assign look_rvalid = look_pipe[3];

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      turn <= '0;
      lent <= '0;
      mask_ce <= 1'b0;
      mask_we <= 1'b0;
      scan_pipe <= '0;
      merge_pipe <= '0;
      look_pipe <= '0;
    end else if (start) begin
      running <= 1'b1;
      turn <= '0;
      lent <= '0;
      mask_ce <= 1'b0;
      mask_we <= 1'b0;
      scan_pipe <= '0;
      merge_pipe <= '0;
      look_pipe <= '0;
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      mask_ce <= (|grant) | look_grant;
      mask_we <= grant[1];
      scan_pipe <= {scan_pipe[2:0], grant[0]};
      merge_pipe <= {merge_pipe[2:0], grant[2]};
      look_pipe <= {look_pipe[2:0], look_grant};
      if (grant[0]) begin
        turn <= 1'b1;
      end else if (grant[2]) begin
        turn <= 1'b0;
      end
      if (borrow & grant[0]) begin
        lent <= lent + 5'd1;
      end else if (repay) begin
        lent <= lent - 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant[1]) begin
      mask_addr <= write_row;
    end else if (grant[2]) begin
      mask_addr <= merge_row;
    end else if (look_grant) begin
      mask_addr <= look_row;
    end else begin
      mask_addr <= scan_row;
    end
    mask_wdata <= {3'b0, write_data};
  end

endmodule
