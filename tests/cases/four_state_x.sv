module prd_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic ready;
  logic valid;
  logic last;
  logic user;
  logic bus_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      valid <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // the sideband register has no reset and loads only with a beat, so it stays unknown
  always_ff @(posedge clk) begin
    if (valid) begin
      last <= s_axis_tlast;
      user <= s_axis_tuser;
    end
  end

  always_ff @(posedge pclk)
    bus_ready <= presetn & psel & penable;

  assign s_axis_tready = rst_n & ready;
  assign m_axis_tvalid = rst_n & valid;
  assign m_axis_tlast = last;
  assign m_axis_tuser = user;
  assign m_axis_tdata = '0;
  assign pready = presetn & bus_ready;
  assign pslverr = 1'b0;
  assign prdata = '0;
  assign scan_out = '0;

endmodule
