`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int PATTERN = 80;
  localparam int MAX_ERRORS = 20;

  // both clocks at the shift period, in phase
  logic clk = 0;
  logic pclk = 0;

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // dut in shift mode, functional inputs at rest
  logic        scan_en = 1;
  logic [16:0] scan_in = 0;
  wire  [16:0] scan_out;
  wire         s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pready, pslverr;
  wire  [31:0] m_axis_tdata, prdata;

  prd_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b0),
    .pclk          (pclk),
    .presetn       (1'b0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // An alternating pattern has the same shape one bit later and inverted, so a single flipped
  // bit at a place of its own in each chain marks the length and keeps chains apart.
  function automatic logic pattern(int chain, int bit_index);
    return logic'(bit_index % 2) ^ (bit_index == 4 + 3 * chain);
  endfunction

  int errors = 0;
  int checked [CHAINS];

  // Outputs are sampled and inputs changed at the falling edge, half a period away from the
  // flops, so the order of zero-delay events at the rising edge cannot matter.
  initial begin
    for (int t = 0; t < LONGEST + PATTERN; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        automatic int k = t - CHAIN_LENGTH[i];
        if (k >= 0 && k < PATTERN) begin
          automatic logic expected = pattern(i, k) ^ CHAIN_INVERTS[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors++;
            if (errors <= MAX_ERRORS)
              $display("ERROR chain %0d, bit %0d of the pattern: scan_out %b, expected %b", i, k, scan_out[i], expected);
          end
        end
        scan_in[i] = t < PATTERN ? pattern(i, t) : logic'(t % 2);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d  %4d flops  %0d bits checked", i, CHAIN_LENGTH[i], checked[i]);
      if (checked[i] != PATTERN)
        errors++;
    end

    if (errors != 0) begin
      $error("%0d scan shift errors", errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
