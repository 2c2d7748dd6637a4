module prd_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  input  logic read_active,
  input  logic last_written,
  input  logic rerun_done,
  input  logic rerun_busy,
  output logic phase_rerun,
  output logic rerun_start,
  output logic busy
);

  logic unit_rst;

  prd_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  // accumulate and rerun phases
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      phase_rerun <= 1'b0;
      rerun_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      rerun_start <= last_written;
      if (last_written) begin
        phase_rerun <= 1'b1;
      end else if (rerun_done) begin
        phase_rerun <= 1'b0;
      end
      busy <= read_active || phase_rerun || rerun_busy;
    end
  end

endmodule
