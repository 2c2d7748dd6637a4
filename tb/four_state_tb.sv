`timescale 1ns / 1ps

module four_state_tb #(
  parameter int LANES = 2
);

  localparam int RESET_CYCLES = 20;
  localparam int PRESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int MAX_ERRORS = 20;

  // clocks, pclk at an arbitrary phase against clk
  logic clk = 0;
  logic pclk = 0;

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // dut, every input defined from the start
  logic        rst_n = 0;
  logic        presetn = 0;
  wire         s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pready, pslverr;
  wire  [31:0] m_axis_tdata, prdata;
  wire  [16:0] scan_out;

`ifdef NETLIST
  prd_top dut (
`else
  prd_top #(.LANES(LANES)) dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int clk_samples = 0;
  int pclk_samples = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %t: %s", $realtime, message);
  endtask

  // Outputs are sampled at the falling edge, half a period from the flops, and the resets are
  // released a little after it, so that no sample races a reset edge at zero delay.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    #0.1 rst_n = 1;
  end

  initial begin
    repeat (PRESET_CYCLES) @(negedge pclk);
    #0.1 presetn = 1;
  end

  // clk side
  always @(negedge clk) begin
    if (!rst_n) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready %b during reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid %b during reset", m_axis_tvalid));
    end else begin
      clk_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
        fail($sformatf("unknown after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
    end
  end

  // pclk side
  always @(negedge pclk) begin
    if (!presetn) begin
      if (pready !== 1'b0)
        fail($sformatf("pready %b during reset", pready));
    end else begin
      pclk_samples++;
      if ($isunknown({pready, pslverr}))
        fail($sformatf("unknown after reset: pready %b pslverr %b", pready, pslverr));
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    wait (rst_n && presetn);
    repeat (IDLE_CYCLES) @(negedge clk);

    // after reset the input waits for a sector, so ready must be up
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready %b after %0d idle cycles", s_axis_tready, IDLE_CYCLES));

    $display("four state: %0d clk and %0d pclk samples after reset, %0d errors", clk_samples, pclk_samples, errors);
    if (errors != 0) begin
      $error("%0d four-state errors", errors);
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
