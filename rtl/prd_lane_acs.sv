module prd_lane_acs (
  input  logic [9:0] metric_zero,
  input  logic [9:0] metric_one,
  input  logic       valid_zero,
  input  logic       valid_one,
  input  logic [5:0] branch_zero,
  input  logic [5:0] branch_one,
  input  logic       allowed,
  input  logic [7:0] offset,
  output logic       pick_one,
  output logic [9:0] metric_next,
  output logic       valid_next
);

  logic [9:0]        sum_zero;
  logic [9:0]        sum_one;
  logic [9:0]        addend;
  logic [9:0]        partial_sum;
  logic [8:0]        partial_carry;
  logic signed [9:0] difference;
  logic              candidate_zero;
  logic              candidate_one;

  // candidate sums
  assign sum_zero = metric_zero + {4'b0, branch_zero};
  assign sum_one = metric_one + {4'b0, branch_one};

  // sign of sum_one - sum_zero, computed from the path metrics in carry-save form
  // so that it does not wait for either sum; offset is branch_one - branch_zero + 1
  assign addend = {{2{offset[7]}}, offset};
  assign partial_sum = metric_one ^ ~metric_zero ^ addend;
  assign partial_carry = (metric_one[8:0] & ~metric_zero[8:0]) | (metric_one[8:0] & addend[8:0]) | (~metric_zero[8:0] & addend[8:0]);
  assign difference = partial_sum + {partial_carry, 1'b0};

  // select, ties to the zero predecessor; the and-or form keeps synthesis from
  // moving the choice ahead of a single shared adder, which puts the add after the compare
  assign candidate_zero = valid_zero & allowed;
  assign candidate_one = valid_one & allowed;
  assign pick_one = candidate_one & (~candidate_zero | (difference < 0));
  assign metric_next = (sum_one & {10{pick_one}}) | (sum_zero & {10{~pick_one}});
  assign valid_next = candidate_zero | candidate_one;

endmodule
