module prd_rerun_row_arbiter #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              finish,
  input  logic [LANES-1:0]  req,
  input  logic [10:0]       req_row [LANES],
  output logic [LANES-1:0]  grant,
  output logic [LANES-1:0]  rvalid,
  output logic              row_ce,
  output logic [10:0]       row_addr
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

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

  // a lane granted last cycle still shows the request it was granted for
  logic [LANES-1:0]     eligible;
  logic [LANE_BITS-1:0] turn;
  logic [LANE_BITS-1:0] pick;
  logic                 pick_valid;

  assign eligible = req & ~grant;

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (eligible[(int'(turn) + k) % LANES]) begin
        pick = LANE_BITS'((int'(turn) + k) % LANES);
        pick_valid = 1'b1;
      end
    end
  end

  // With four lanes the lowest row asked for is read first, for every lane that asks for it.
  // The lanes' short spans share rows, and one lane a read would bound them.
  logic [LANES-1:0] taken;
  logic [10:0]      taken_row;

  if (LANES > 3) begin : g_share
    always_comb begin
      for (int p = 0; p < LANES; p++) begin
        taken[p] = eligible[p];
        for (int j = 0; j < LANES; j++) begin
          if (eligible[j] & (req_row[j] < req_row[p])) begin
            taken[p] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      taken_row = '0;
      for (int j = 0; j < LANES; j++) begin
        if (taken[j]) begin
          taken_row = taken_row | req_row[j];
        end
      end
    end
  end else begin : g_single
    always_comb begin
      taken = '0;
      taken[pick] = pick_valid;
    end

    assign taken_row = req_row[pick];
  end

  // read data reaches the lanes three cycles after the grant is seen
  logic [LANES-1:0] pipe [3];

  assign rvalid = pipe[2];

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      turn <= '0;
      grant <= '0;
      row_ce <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        pipe[i] <= '0;
      end
    end else if (start) begin
      running <= 1'b1;
      turn <= '0;
      grant <= '0;
      row_ce <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      row_ce <= pick_valid;
      grant <= taken;
      if (pick_valid) begin
        turn <= (int'(pick) == LANES - 1) ? '0 : pick + 1'b1;
      end
      pipe[0] <= grant;
      pipe[1] <= pipe[0];
      pipe[2] <= pipe[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    row_addr <= taken_row;
  end

endmodule
