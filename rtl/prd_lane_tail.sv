module prd_lane_tail (
  input  logic              clk,
  input  logic [31:0][8:0]  expected,
  input  logic [3:0][5:0]   branch_sample,
  input  logic [3:0]        branch_trail,
  input  logic [15:0][9:0]  metric,
  input  logic [15:0]       state_valid,
  input  logic [15:0][47:4] survivor,
  input  logic              park,
  input  logic [3:0]        park_state,
  output logic [50:0]       bits
);

  typedef struct packed {
    logic       pick;
    logic       valid;
    logic [9:0] metric;
  } choice_t;

  typedef struct packed {
    logic [9:0] metric;
    logic       valid;
    logic       oldest;
  } candidate_t;

  logic [15:0][3:0]  error1;
  logic [7:0][3:0]   error2;
  logic [3:0][3:0]   error3;
  logic [1:0][3:0]   error4;

  logic [15:0][3:0]  entry_error1;
  logic [3:1][5:0]   entry_sample;
  logic [3:0]        entry_trail;

  logic [7:0][9:0]   metric1;
  logic [7:0]        valid1;
  logic [7:0]        pick1;

  logic [7:0][9:0]   level1_metric;
  logic [7:0]        level1_valid;
  logic [7:0]        level1_pick;
  logic [7:0][3:0]   level1_error2;
  logic [3:2][5:0]   level1_sample;
  logic [3:0]        level1_trail;
  candidate_t [7:0]  level1_candidate;
  candidate_t [3:0]  level1_pair;
  candidate_t [1:0]  level1_half;

  logic [3:0][9:0]   metric2;
  logic [3:0]        valid2;
  logic [3:0][1:0]   route2;

  logic [3:0][9:0]   level2_metric;
  logic [3:0]        level2_valid;
  logic [3:0][1:0]   level2_route;
  logic [3:0][3:0]   level2_error3;
  logic [5:0]        level2_sample;
  logic [3:0]        level2_trail;
  candidate_t [1:0]  level2_half;
  candidate_t [3:0]  level2_candidate;
  candidate_t [1:0]  level2_pair;
  logic              decision1;
  logic              decision2;

  logic [1:0][9:0]   metric3;
  logic [1:0]        valid3;
  logic [1:0][2:0]   route3;

  logic [1:0][9:0]   level3_metric;
  logic [1:0]        level3_valid;
  logic [1:0][2:0]   level3_route;
  logic [1:0][3:0]   level3_error4;
  logic [3:0]        level3_trail;
  logic [1:0]        level3_decision;
  logic              level3_parked;
  candidate_t [1:0]  level3_candidate;
  logic              decision3;
  choice_t           choice4;
  logic              end_pick;
  logic [43:4]       end_even;
  logic [43:4]       end_odd;
  logic [47:4]       end_parked;

  // The rule of prd_lane_acs. The tail is outside the loop, so it compares the two sums
  // directly, which takes less area than the carry-save form.
  function automatic choice_t select(
    input logic [9:0] metric_zero,
    input logic       valid_zero,
    input logic [5:0] branch_zero,
    input logic [9:0] metric_one,
    input logic       valid_one,
    input logic [5:0] branch_one
  );
    logic [9:0]        sum_zero;
    logic [9:0]        sum_one;
    logic signed [9:0] difference;
    logic              pick;
    sum_zero = metric_zero + {4'b0, branch_zero};
    sum_one = metric_one + {4'b0, branch_one};
    difference = sum_one - sum_zero;
    pick = valid_one & (~valid_zero | (difference < 0));
    return '{pick, valid_zero | valid_one, pick ? sum_one : sum_zero};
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

  // branch metric from far flag and magnitude
  function automatic logic [5:0] metric_of(input logic [3:0] error);
    return error[3] ? 6'd63 : {3'b0, error[2:0]} * {3'b0, error[2:0]};
  endfunction

  // valid first, then the smaller metric by modulo difference, ties to the lower state
  function automatic candidate_t better(input candidate_t lower, input candidate_t upper);
    logic signed [9:0] difference;
    difference = upper.metric - lower.metric;
    return (upper.valid & (~lower.valid | (difference < 0))) ? upper : lower;
  endfunction

  // Each level's branch errors are registered a cycle ahead of the level, from its trailing
  // sample. Level k takes only the branches whose k newest bits are the trailing values, which
  // are held with L+1 at bit 3 as in the survivors.
  for (genvar i = 0; i < 16; i++) begin : g_error1
    assign error1[i] = clipped_error(branch_sample[0], expected[{4'(i), branch_trail[3]}]);
  end

  for (genvar i = 0; i < 8; i++) begin : g_error2
    assign error2[i] = clipped_error(entry_sample[1], expected[{3'(i), entry_trail[3:2]}]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_error3
    assign error3[i] = clipped_error(level1_sample[2], expected[{2'(i), level1_trail[3:1]}]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_error4
    assign error4[i] = clipped_error(level2_sample, expected[{1'(i), level2_trail}]);
  end

  // entry, in the cycle in which the bank holds step L
  always_ff @(posedge clk) begin
    entry_error1 <= error1;
    entry_sample <= branch_sample[3:1];
    entry_trail <= branch_trail;
  end

  // Level k keeps only the states whose k newest bits are the trailing values. State i of a
  // level of n states has the predecessors i and i + n in the level before. The levels keep
  // only their choices, as the route back to the state of the bank that a survivor comes from,
  // and read the survivors from the bank, which the loop leaves alone for the next three steps.

  // level 1, from the bank
  for (genvar i = 0; i < 8; i++) begin : g_level1
    choice_t choice;

    assign choice = select(metric[i], state_valid[i], metric_of(entry_error1[i]),
                           metric[8 + i], state_valid[8 + i], metric_of(entry_error1[8 + i]));
    assign metric1[i] = choice.metric;
    assign valid1[i] = choice.valid;
    assign pick1[i] = choice.pick;
  end

  always_ff @(posedge clk) begin
    level1_metric <= metric1;
    level1_valid <= valid1;
    level1_pick <= pick1;
    level1_error2 <= error2;
    level1_sample <= entry_sample[3:2];
    level1_trail <= entry_trail;
  end

  // level 2
  for (genvar i = 0; i < 4; i++) begin : g_level2
    choice_t choice;

    assign choice = select(level1_metric[i], level1_valid[i], metric_of(level1_error2[i]),
                           level1_metric[4 + i], level1_valid[4 + i], metric_of(level1_error2[4 + i]));
    assign metric2[i] = choice.metric;
    assign valid2[i] = choice.valid;
    assign route2[i] = {choice.pick ? level1_pick[4 + i] : level1_pick[i], choice.pick};
  end

  // best state after level 1, first two rounds
  for (genvar i = 0; i < 8; i++) begin : g_level1_candidate
    assign level1_candidate[i] = {level1_metric[i], level1_valid[i], survivor[{level1_pick[i], 3'(i)}][46]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_level1_pair
    assign level1_pair[i] = better(level1_candidate[2 * i], level1_candidate[2 * i + 1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_level1_half
    assign level1_half[i] = better(level1_pair[2 * i], level1_pair[2 * i + 1]);
  end

  always_ff @(posedge clk) begin
    level2_metric <= metric2;
    level2_valid <= valid2;
    level2_route <= route2;
    level2_error3 <= error3;
    level2_sample <= level1_sample[3];
    level2_trail <= level1_trail;
    level2_half <= level1_half;
  end

  // level 3
  for (genvar i = 0; i < 2; i++) begin : g_level3
    choice_t choice;

    assign choice = select(level2_metric[i], level2_valid[i], metric_of(level2_error3[i]),
                           level2_metric[2 + i], level2_valid[2 + i], metric_of(level2_error3[2 + i]));
    assign metric3[i] = choice.metric;
    assign valid3[i] = choice.valid;
    assign route3[i] = {choice.pick ? level2_route[2 + i] : level2_route[i], choice.pick};
  end

  // decisions after levels 1 and 2
  for (genvar i = 0; i < 4; i++) begin : g_level2_candidate
    assign level2_candidate[i] = {level2_metric[i], level2_valid[i], survivor[{level2_route[i], 2'(i)}][45]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2_pair
    assign level2_pair[i] = better(level2_candidate[2 * i], level2_candidate[2 * i + 1]);
  end

  assign decision1 = better(level2_half[0], level2_half[1]).oldest;
  assign decision2 = better(level2_pair[0], level2_pair[1]).oldest;

  // A sector-end end state waits a cycle in the trail of level 3, which no tail holds in that
  // cycle because the sector-end step is the only step of its cycle.
  always_ff @(posedge clk) begin
    level3_metric <= metric3;
    level3_valid <= valid3;
    level3_route <= route3;
    level3_error4 <= error4;
    level3_trail <= park ? park_state : level2_trail;
    level3_decision <= {decision1, decision2};
    level3_parked <= park;
  end

  // decision after level 3
  for (genvar i = 0; i < 2; i++) begin : g_level3_candidate
    assign level3_candidate[i] = {level3_metric[i], level3_valid[i], survivor[{level3_route[i], 1'(i)}][44]};
  end

  assign decision3 = better(level3_candidate[0], level3_candidate[1]).oldest;

  // level 4, the end state
  assign choice4 = select(level3_metric[0], level3_valid[0], metric_of(level3_error4[0]),
                          level3_metric[1], level3_valid[1], metric_of(level3_error4[1]));

  // the end state's survivor, with the late choice of level 4 last
  assign end_pick = choice4.pick;
  assign end_even = survivor[{level3_route[0], 1'b0}][43:4];
  assign end_odd = survivor[{level3_route[1], 1'b1}][43:4];
  assign end_parked = survivor[level3_trail];

  assign bits[50:48] = level3_parked ? 3'b0 : {level3_decision, decision3};
  assign bits[47:4] = level3_parked ? end_parked
                                    : {end_pick ? end_odd : end_even, level3_route[end_pick], end_pick};
  assign bits[3:0] = level3_trail;

endmodule
