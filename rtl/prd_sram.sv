module prd_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic        ce_pin;
  logic        we_pin;
  logic [10:0] addr_pin;
  logic [38:0] wdata_pin;
  logic [38:0] rdata_pin;

  // request registers beside the macro pins
  always_ff @(posedge clk) begin
    ce_pin <= ce;
    we_pin <= we;
    addr_pin <= addr;
    wdata_pin <= wdata;
  end

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce_pin),
    .we_in   (we_pin),
    .addr_in (addr_pin),
    .wd_in   (wdata_pin),
    .rd_out  (rdata_pin)
  );

  // read data register beside the macro pins
  always_ff @(posedge clk) begin
    rdata <= rdata_pin;
  end

endmodule
