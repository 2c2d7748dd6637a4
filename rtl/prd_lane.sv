module prd_lane (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic [31:0][8:0]  expected,
  input  logic              spans_held,
  input  logic              step_valid,
  output logic              step_ready,
  input  logic [15:0]       step_pos,
  input  logic              step_first,
  input  logic              step_all_valid,
  input  logic [3:0]        step_start_state,
  input  logic              step_last,
  input  logic              step_sector_end,
  input  logic signed [5:0] step_sample,
  input  logic              step_pinned,
  input  logic              step_pin_value,
  input  logic [3:0][5:0]   step_tail_sample,
  input  logic [3:0]        step_tail_value,
  output logic              dec_valid,
  output logic [15:0]       dec_pos,
  output logic              dec_bit,
  output logic              flush_valid,
  output logic [15:0]       flush_pos,
  output logic [50:0]       flush_bits,
  output logic              idle
);

  logic unit_rst;
  logic busy;
  logic lane_clk;
  logic trellis_clk;
  logic survivor_clk;
  logic accept;

  logic              input_valid;
  logic [15:0]       input_pos;
  logic              input_first;
  logic              input_all_valid;
  logic [3:0]        input_start_state;
  logic              input_last;
  logic              input_sector_end;
  logic signed [5:0] input_sample;
  logic              input_pinned;
  logic              input_pin_value;
  logic [3:0][5:0]   input_tail_sample;
  logic [3:0]        input_tail_value;
  logic [5:0]        span_depth;
  logic [5:0]        step_index;

  logic [31:0][5:0]  metric_of_branch;
  logic [15:0][7:0]  offset_of_state;
  logic [3:0]        trail;

  logic              branch_valid;
  logic [15:0]       branch_pos;
  logic              branch_first;
  logic [15:0]       branch_start_valid;
  logic              branch_last;
  logic              branch_sector_end;
  logic              branch_emit;
  logic              branch_early;
  logic [31:0][5:0]  branch_metric;
  logic [15:0][7:0]  branch_offset;
  logic [15:0]       branch_allowed;
  logic [3:0][5:0]   branch_tail_sample;
  logic [3:0]        branch_trail;

  logic [15:0][9:0]  metric;
  logic [15:0]       state_valid;
  logic [15:0][47:4] survivor_stored;
  logic [15:0][47:0] survivor;
  logic [15:0][9:0]  metric_start;
  logic [15:0]       valid_start;
  logic [15:0][9:0]  metric_next;
  logic [15:0]       valid_next;
  logic [15:0]       pick_one;
  logic [15:0][47:4] survivor_next;

  logic              search_valid;
  logic [15:0]       search_pos;
  logic              search_last;
  logic              search_sector_end;
  logic              search_emit;

  logic [7:0][9:0]   pair_metric;
  logic [7:0]        pair_valid;
  logic [7:0]        pair_index;
  logic [3:0][9:0]   quad_metric;
  logic [3:0]        quad_valid;
  logic [3:0][1:0]   quad_index;

  logic              tree_valid;
  logic [15:0]       tree_pos;
  logic              tree_last;
  logic              tree_sector_end;
  logic              tree_emit;
  logic [3:0][9:0]   tree_metric;
  logic [3:0]        tree_valid_state;
  logic [3:0][1:0]   tree_index;
  logic [15:0]       oldest_early;
  logic [1:0][9:0]   half_metric;
  logic [1:0]        half_valid;
  logic [1:0][2:0]   half_index;
  logic [3:0]        best_index;

  logic              best_valid;
  logic [15:0]       best_pos;
  logic              best_last;
  logic              best_sector_end;
  logic              best_emit;
  logic [3:0]        best_state;
  logic [15:0]       oldest_late;

  logic              close_valid;
  logic              close_sector_end;
  logic [50:0]       tail_bits;

  // true when the upper entry is the better state: valid first, then the
  // smaller metric by modulo difference, ties to the lower entry
  function automatic logic prefer_upper(
    input logic [9:0] lower_metric,
    input logic       lower_valid,
    input logic [9:0] upper_metric,
    input logic       upper_valid
  );
    logic signed [9:0] difference;
    difference = upper_metric - lower_metric;
    return upper_valid & (~lower_valid | (difference < 0));
  endfunction

  // Only errors of -7 to 7 square to less than 63, so a far flag and three bits of magnitude
  // hold every branch metric.
  function automatic logic [3:0] clipped_error(
    input logic signed [5:0] sample,
    input logic signed [8:0] target
  );
    logic signed [9:0] error;
    logic              near;
    error = 10'(sample) - 10'(target);
    near = (error[9:3] == 7'd0) | ((error[9:3] == 7'h7f) & (error[2:0] != 3'd0));
    return {~near, error[9] ? -error[2:0] : error[2:0]};
  endfunction

  function automatic logic [5:0] clipped_square(
    input logic signed [5:0] sample,
    input logic signed [8:0] target
  );
    logic [3:0] error;
    error = clipped_error(sample, target);
    return error[3] ? 6'd63 : {3'b0, error[2:0]} * {3'b0, error[2:0]};
  endfunction

  // reset and clock gates
  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  assign busy = input_valid | branch_valid | search_valid | tree_valid | best_valid | close_valid | dec_valid | flush_valid;
  assign idle = ~busy;

  // step_valid opens the gate so that a step is taken into the input registers, and
  // the gate stays open while the lane has listed spans, so a span in the tail is never frozen
  prd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (busy | step_valid | spans_held | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // the path metric and survivor bank is clocked only on real steps, which
  // keeps a hold multiplexer out of the add-compare-select loop
  prd_clock_gate u_trellis_gate (
    .clk         (clk),
    .enable      (branch_valid | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (trellis_clk)
  );

  // The first three steps of a span store no bit of their own span, so they leave the
  // survivors alone, and the tail of the span before reads its survivors from the bank.
  prd_clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      ((branch_valid & ~branch_early) | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (survivor_clk)
  );

  // step input; the best-state search needs the survivors of a sector-end
  // step unchanged for three cycles, so no step is taken in the two cycles after it
  assign step_ready = ~unit_rst & ~(input_valid & input_last & input_sector_end) & ~(branch_valid & branch_last & branch_sector_end);
  assign accept = step_valid & step_ready;

  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge lane_clk) begin
    input_pos <= step_pos;
    input_first <= step_first;
    input_all_valid <= step_all_valid;
    input_start_state <= step_start_state;
    input_last <= step_last;
    input_sector_end <= step_sector_end;
    input_sample <= step_sample;
    input_pinned <= step_pinned;
    input_pin_value <= step_pin_value;
    input_tail_sample <= step_tail_sample;
    input_tail_value <= step_tail_value;
  end

  // steps into the span, saturating at 47
  assign step_index = input_first ? 6'd0 : span_depth;

  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      span_depth <= 6'd0;
    end else if (input_valid) begin
      span_depth <= (step_index == 6'd47) ? 6'd47 : step_index + 6'd1;
    end
  end

  // branch metrics
  for (genvar j = 0; j < 32; j++) begin : g_branch
    assign metric_of_branch[j] = clipped_square(input_sample, expected[j]);
  end

  for (genvar s = 0; s < 16; s++) begin : g_offset
    assign offset_of_state[s] = {2'b0, metric_of_branch[16 + s]} - {2'b0, metric_of_branch[s]} + 8'd1;
  end

  // trailing values, with L+1 at bit 3 as in the survivors
  assign trail = {input_tail_value[0], input_tail_value[1], input_tail_value[2], input_tail_value[3]};

  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= input_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    branch_pos <= input_pos;
    branch_first <= input_first;
    branch_start_valid <= input_all_valid ? 16'hffff : 16'd1 << input_start_state;
    branch_last <= input_last;
    branch_sector_end <= input_sector_end;
    branch_emit <= (step_index == 6'd47) & ~(input_last & input_sector_end);
    branch_early <= step_index < 6'd3;
    branch_metric <= metric_of_branch;
    branch_offset <= offset_of_state;
    for (int s = 0; s < 16; s++) begin
      branch_allowed[s] <= ~input_pinned | (input_pin_value == s[0]);
    end
    branch_tail_sample <= input_tail_sample;
    branch_trail <= trail;
  end

  // add-compare-select
  for (genvar s = 0; s < 16; s++) begin : g_state
    localparam int ZERO = s / 2;
    localparam int ONE = 8 + s / 2;

    // a span starts from metric 0 in its start states
    assign metric_start[s] = metric[s] & {10{~branch_first}};
    assign valid_start[s] = branch_first ? branch_start_valid[s] : state_valid[s];

    prd_lane_acs u_acs (
      .metric_zero (metric_start[ZERO]),
      .metric_one  (metric_start[ONE]),
      .valid_zero  (valid_start[ZERO]),
      .valid_one   (valid_start[ONE]),
      .branch_zero (branch_metric[s]),
      .branch_one  (branch_metric[16 + s]),
      .allowed     (branch_allowed[s]),
      .offset      (branch_offset[s]),
      .pick_one    (pick_one[s]),
      .metric_next (metric_next[s]),
      .valid_next  (valid_next[s])
    );

    // the four newest survivor bits of a state are its own number, so only bits 47:4 are stored
    assign survivor[s] = {survivor_stored[s], 4'(s)};
    assign survivor_next[s] = pick_one[s] ? survivor[ONE][46:3] : survivor[ZERO][46:3];
  end

  always_ff @(posedge trellis_clk) begin
    metric <= metric_next;
    state_valid <= valid_next;
  end

  always_ff @(posedge survivor_clk) begin
    survivor_stored <= survivor_next;
  end

  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= branch_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    search_pos <= branch_pos;
    search_last <= branch_last;
    search_sector_end <= branch_sector_end;
    search_emit <= branch_emit;
  end

  // best state, first half
  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_index[i] = prefer_upper(metric[2 * i], state_valid[2 * i], metric[2 * i + 1], state_valid[2 * i + 1]);
    assign pair_metric[i] = pair_index[i] ? metric[2 * i + 1] : metric[2 * i];
    assign pair_valid[i] = state_valid[2 * i] | state_valid[2 * i + 1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    logic upper;

    assign upper = prefer_upper(pair_metric[2 * i], pair_valid[2 * i], pair_metric[2 * i + 1], pair_valid[2 * i + 1]);
    assign quad_metric[i] = upper ? pair_metric[2 * i + 1] : pair_metric[2 * i];
    assign quad_valid[i] = pair_valid[2 * i] | pair_valid[2 * i + 1];
    assign quad_index[i] = upper ? {1'b1, pair_index[2 * i + 1]} : {1'b0, pair_index[2 * i]};
  end

  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= search_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    tree_pos <= search_pos;
    tree_last <= search_last;
    tree_sector_end <= search_sector_end;
    tree_emit <= search_emit;
    tree_metric <= quad_metric;
    tree_valid_state <= quad_valid;
    tree_index <= quad_index;
    for (int s = 0; s < 16; s++) begin
      oldest_early[s] <= survivor[s][47];
    end
  end

  // best state, second half
  for (genvar i = 0; i < 2; i++) begin : g_half
    logic upper;

    assign upper = prefer_upper(tree_metric[2 * i], tree_valid_state[2 * i], tree_metric[2 * i + 1], tree_valid_state[2 * i + 1]);
    assign half_metric[i] = upper ? tree_metric[2 * i + 1] : tree_metric[2 * i];
    assign half_valid[i] = tree_valid_state[2 * i] | tree_valid_state[2 * i + 1];
    assign half_index[i] = upper ? {1'b1, tree_index[2 * i + 1]} : {1'b0, tree_index[2 * i]};
  end

  always_comb begin
    if (prefer_upper(half_metric[0], half_valid[0], half_metric[1], half_valid[1])) begin
      best_index = {1'b1, half_index[1]};
    end else begin
      best_index = {1'b0, half_index[0]};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= tree_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    best_pos <= tree_pos;
    best_last <= tree_last;
    best_sector_end <= tree_sector_end;
    best_emit <= tree_emit;
    best_state <= best_index;
    oldest_late <= oldest_early;
  end

  // trailing pinned steps
  prd_lane_tail u_tail (
    .clk           (lane_clk),
    .expected      (expected),
    .branch_sample (branch_tail_sample),
    .branch_trail  (branch_trail),
    .metric        (metric),
    .state_valid   (state_valid),
    .survivor      (survivor_stored),
    .park          (best_last & best_sector_end),
    .park_state    (best_state),
    .bits          (tail_bits)
  );

  // decisions and flushes
  always_ff @(posedge lane_clk) begin
    if (unit_rst) begin
      dec_valid <= 1'b0;
      close_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      dec_valid <= best_valid & best_emit;
      close_valid <= best_valid & best_last;
      flush_valid <= close_valid;
    end
  end

  // dec_pos follows every step, so that a flush can take its position from it a cycle later
  always_ff @(posedge lane_clk) begin
    if (best_valid) begin
      dec_pos <= best_pos - 16'd47;
      dec_bit <= oldest_late[best_state];
    end
  end

  // a sector-end flush waits a cycle in the tail, so both kinds leave at the same latency
  always_ff @(posedge lane_clk) begin
    close_sector_end <= best_last & best_sector_end;
    flush_pos <= dec_pos + (close_sector_end ? 16'd47 : 16'd51);
    flush_bits <= tail_bits;
  end

endmodule
