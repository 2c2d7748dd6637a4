module prd_target (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [4:0][5:0]  taps,
  output logic [31:0][8:0] expected
);

  logic                  unit_rst;
  logic                  gated_clk;
  logic                  table_clk;
  logic                  running;
  logic [4:0]            branch;
  logic [4:0][5:0]       taps_held;
  logic signed [8:0]     sum;

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      running <= 1'b0;
      branch <= '0;
    end else if (start) begin
      running <= 1'b1;
      branch <= '0;
    end else if (running) begin
      running <= (branch != 5'd31);
      branch <= branch + 5'd1;
    end
  end

  prd_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || running || unit_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one table entry per cycle
  always_comb begin
    sum = '0;
    for (int k = 0; k < 5; k++) begin
      if (branch[k]) begin
        sum = sum + 9'(signed'(taps_held[k]));
      end else begin
        sum = sum - 9'(signed'(taps_held[k]));
      end
    end
  end

  // The table fills by shifting, so entry j lands in place after 32 steps. It has a gate of its
  // own on clk, open only while it shifts, in place of a hold multiplexer on every bit.
  prd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      taps_held <= taps;
    end
  end

  always_ff @(posedge table_clk) begin
    expected <= {sum, expected[31:1]};
  end

endmodule
