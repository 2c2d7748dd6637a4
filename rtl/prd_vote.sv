module prd_vote (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             row_valid,
  input  logic             row_last,
  input  logic [10:0]      row_index,
  input  logic [17:0]      row_hard,
  input  logic [17:0][5:0] row_sample,
  input  logic             first_read,
  input  logic             voting,
  input  logic [3:0]       reads,
  input  logic [3:0]       threshold,
  output logic [5:0]       mem_ce,
  output logic [5:0]       mem_we,
  output logic [5:0][10:0] mem_addr,
  output logic [5:0][38:0] mem_wdata,
  input  logic [1:0][35:0] count_rdata,
  output logic             last_written
);

  localparam int STAGES = 5;

  logic                         unit_rst;
  logic                         gated_clk;
  logic                         pending;
  logic                         launch;
  logic                         update;
  logic [10:0]                  held_index;
  logic [17:0]                  held_hard;
  logic                         held_last;
  logic [STAGES-1:0]            stage_valid;
  logic [STAGES-1:0]            stage_last;
  logic [STAGES-1:0][10:0]      stage_index;
  logic [STAGES-1:0][17:0]      stage_hard;
  logic [1:0][35:0]             count_read;
  logic [17:0][3:0]             count_new;
  logic [17:0]                  pinned;
  logic [17:0]                  pin_value;
  logic [35:0]                  mask_word;
  logic                         count_ce;
  logic                         count_we;
  logic [10:0]                  count_addr;
  logic [1:0][35:0]             count_wdata;
  logic                         mask_ce;
  logic [10:0]                  mask_addr;
  logic [35:0]                  mask_wdata;
  logic                         sample_ce;
  logic [10:0]                  sample_addr;
  logic [2:0][35:0]             sample_wdata;

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  prd_clock_gate u_gate (
    .clk         (clk),
    .enable      (row_valid || pending || (|stage_valid) || unit_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // count port schedule
  // A row's count write comes five cycles after its read. The write takes the
  // slot and the waiting read goes one cycle later, which rows four cycles
  // apart always allow.
  assign update = stage_valid[STAGES-1];
  assign launch = pending && !update;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      pending <= 1'b0;
      stage_valid <= '0;
      count_ce <= 1'b0;
      count_we <= 1'b0;
      mask_ce <= 1'b0;
      sample_ce <= 1'b0;
      last_written <= 1'b0;
    end else begin
      if (row_valid) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      stage_valid <= {stage_valid[STAGES-2:0], launch};
      count_ce <= update ? voting : (launch && !first_read);
      count_we <= update;
      mask_ce <= update;
      sample_ce <= row_valid;
      last_written <= update && stage_last[STAGES-1];
    end
  end

  // row data
  always_ff @(posedge gated_clk) begin
    if (row_valid) begin
      held_index <= row_index;
      held_hard <= row_hard;
      held_last <= row_last;
    end
    stage_index <= {stage_index[STAGES-2:0], held_index};
    stage_hard <= {stage_hard[STAGES-2:0], held_hard};
    stage_last <= {stage_last[STAGES-2:0], held_last};
  end

  // counts and pins
  always_ff @(posedge gated_clk) begin
    count_addr <= update ? stage_index[STAGES-1] : held_index;
    count_read <= count_rdata;
  end

  always_comb begin
    for (int c = 0; c < 18; c++) begin
      if (first_read) begin
        count_new[c] = {3'b000, stage_hard[STAGES-1][c]};
      end else if (voting) begin
        count_new[c] = count_read[c / 9][4*(c % 9) +: 4] + {3'b000, stage_hard[STAGES-1][c]};
      end else begin
        count_new[c] = count_read[c / 9][4*(c % 9) +: 4];
      end
    end
  end

  for (genvar c = 0; c < 18; c++) begin : g_pin
    prd_pin_rule u_pin_rule (
      .count1    (count_new[c]),
      .reads     (reads),
      .threshold (threshold),
      .pinned    (pinned[c]),
      .value     (pin_value[c])
    );

    assign mask_word[2*c+1] = pinned[c];
    assign mask_word[2*c] = pinned[c] ? pin_value[c] : stage_hard[STAGES-1][c];
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 18; c++) begin
      count_wdata[c / 9][4*(c % 9) +: 4] <= count_new[c];
    end
    mask_addr <= stage_index[STAGES-1];
    mask_wdata <= mask_word;
  end

  // samples go straight out
  always_ff @(posedge gated_clk) begin
    if (row_valid) begin
      sample_addr <= row_index;
      for (int c = 0; c < 18; c++) begin
        sample_wdata[c / 6][6*(c % 6) +: 6] <= row_sample[c];
      end
    end
  end

  // request bundle
  always_comb begin
    mem_ce = {{3{sample_ce}}, mask_ce, count_ce, count_ce};
    mem_we = {{3{sample_ce}}, mask_ce, count_we, count_we};
    mem_addr = {sample_addr, sample_addr, sample_addr, mask_addr, count_addr, count_addr};
    mem_wdata[0] = {3'b000, count_wdata[0]};
    mem_wdata[1] = {3'b000, count_wdata[1]};
    mem_wdata[2] = {3'b000, mask_wdata};
    mem_wdata[3] = {3'b000, sample_wdata[0]};
    mem_wdata[4] = {3'b000, sample_wdata[1]};
    mem_wdata[5] = {3'b000, sample_wdata[2]};
  end

endmodule
