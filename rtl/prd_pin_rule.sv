module prd_pin_rule (
  input  logic [3:0] count1,
  input  logic [3:0] reads,
  input  logic [3:0] threshold,
  output logic       pinned,
  output logic       value
);

  logic [3:0] count0;
  logic       ones_win;
  logic       zeros_win;

  assign count0 = reads - count1;
  assign ones_win = (count1 >= threshold) && (count1 > count0);
  assign zeros_win = (count0 >= threshold) && (count0 > count1);
  assign pinned = ones_win || zeros_win;
  assign value = ones_win;

endmodule
