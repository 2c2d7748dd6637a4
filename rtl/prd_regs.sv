module prd_regs #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             req,
  input  logic             req_write,
  input  logic [9:0]       req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic             ack_error,
  output logic [31:0]      ack_rdata,
  output logic             core_in_reset,
  output logic [7:0]       cfg_units_m1,
  output logic [14:0][3:0] cfg_threshold,
  output logic [4:0][5:0]  cfg_taps,
  input  logic             frame_error,
  input  logic             overflow,
  input  logic [3:0]       reads,
  input  logic             busy
);

  localparam logic [9:0] CONFIG = 10'd0;
  localparam logic [9:0] SECTOR = 10'd1;
  localparam logic [9:0] THRESH_A = 10'd2;
  localparam logic [9:0] THRESH_B = 10'd3;
  localparam logic [9:0] TAPS_A = 10'd4;
  localparam logic [9:0] TAPS_B = 10'd5;
  localparam logic [9:0] STATUS = 10'd6;

  logic        unit_rst;
  logic        gated_clk;
  logic        req_sync;
  logic        armed;
  logic        access;
  logic        write;
  logic        frame_error_flag;
  logic        overflow_flag;
  logic [31:0] read_data;
  logic        read_error;

  always_ff @(posedge clk) begin
    unit_rst <= ~rst_sync_n;
  end

  assign core_in_reset = unit_rst;

  // request from the bridge
  prd_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // After a reset the request is taken only once it has been seen low, so a
  // request raised before the reset is never served half way.
  assign access = armed && req_sync && !ack;
  assign write = access && req_write;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // configuration bank
  prd_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || unit_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (unit_rst) begin
      cfg_units_m1 <= 8'hff;
      for (int n = 0; n < 15; n++) begin
        cfg_threshold[n] <= 4'(n + 1);
      end
      cfg_taps[0] <= 6'd4;
      cfg_taps[1] <= 6'd8;
      cfg_taps[2] <= 6'd4;
      cfg_taps[3] <= 6'd0;
      cfg_taps[4] <= 6'd0;
    end else begin
      case (req_addr)
        SECTOR: begin
          cfg_units_m1 <= req_wdata[7:0];
        end
        THRESH_A: begin
          for (int n = 0; n < 8; n++) begin
            cfg_threshold[n] <= req_wdata[4*n +: 4];
          end
        end
        THRESH_B: begin
          for (int n = 0; n < 7; n++) begin
            cfg_threshold[n + 8] <= req_wdata[4*n +: 4];
          end
        end
        TAPS_A: begin
          for (int k = 0; k < 4; k++) begin
            cfg_taps[k] <= req_wdata[8*k +: 6];
          end
        end
        TAPS_B: begin
          cfg_taps[4] <= req_wdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // status flags
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      frame_error_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_error_flag <= 1'b1;
      end else if (write && (req_addr == STATUS) && req_wdata[0]) begin
        frame_error_flag <= 1'b0;
      end
      if (overflow) begin
        overflow_flag <= 1'b1;
      end else if (write && (req_addr == STATUS) && req_wdata[1]) begin
        overflow_flag <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (req_addr)
      CONFIG: begin
        read_data[2:0] = 3'(LANES);
      end
      SECTOR: begin
        read_data[7:0] = cfg_units_m1;
      end
      THRESH_A: begin
        for (int n = 0; n < 8; n++) begin
          read_data[4*n +: 4] = cfg_threshold[n];
        end
      end
      THRESH_B: begin
        for (int n = 0; n < 7; n++) begin
          read_data[4*n +: 4] = cfg_threshold[n + 8];
        end
      end
      TAPS_A: begin
        for (int k = 0; k < 4; k++) begin
          read_data[8*k +: 6] = cfg_taps[k];
        end
      end
      TAPS_B: begin
        read_data[5:0] = cfg_taps[4];
      end
      STATUS: begin
        read_data[0] = frame_error_flag;
        read_data[1] = overflow_flag;
        read_data[7:4] = reads;
        read_data[8] = busy;
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  // held while ack is high
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_data;
      ack_error <= read_error;
    end
  end

endmodule
