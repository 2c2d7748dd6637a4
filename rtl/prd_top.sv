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

  logic             rst_sync_n;
  logic             phase_rerun;
  logic             rerun_start;
  logic             rerun_done;
  logic             rerun_busy;
  logic             busy;

  logic             in_tready;
  logic             read_start;
  logic             read_active;
  logic             frame_error;
  logic             overflow;
  logic             first_read;
  logic             voting;
  logic [3:0]       reads;
  logic [3:0]       threshold;
  logic [11:0]      rows;
  logic             row_valid;
  logic             row_last;
  logic [10:0]      row_index;
  logic [17:0]      row_hard;
  logic [17:0][5:0] row_sample;
  logic             last_written;

  logic [7:0]       cfg_units_m1;
  logic [14:0][3:0] cfg_threshold;
  logic [4:0][5:0]  cfg_taps;
  logic [31:0][8:0] expected;

  logic             apb_req;
  logic             apb_req_write;
  logic [9:0]       apb_req_addr;
  logic [31:0]      apb_req_wdata;
  logic             apb_ack;
  logic             apb_ack_error;
  logic [31:0]      apb_ack_rdata;
  logic             core_in_reset;
  logic             apb_pready;

  logic [5:0]       vote_ce;
  logic [5:0]       vote_we;
  logic [5:0][10:0] vote_addr;
  logic [5:0][38:0] vote_wdata;
  logic [1:0][35:0] vote_rdata;
  logic [5:0]       rerun_ce;
  logic [5:0]       rerun_we;
  logic [5:0][10:0] rerun_addr;
  logic [5:0][38:0] rerun_wdata;
  logic [5:0][38:0] rerun_rdata;
  logic [5:0]       mem_ce;
  logic [5:0]       mem_we;
  logic [5:0][10:0] mem_addr;
  logic [5:0][38:0] mem_wdata;
  logic [5:0][38:0] mem_rdata;

  logic             out_tvalid;

  // stream handshakes are held low by the raw core reset pin
  assign s_axis_tready = in_tready && rst_n;
  assign m_axis_tvalid = out_tvalid && rst_n;
  assign pready = apb_pready;

  // scan chains are stitched after placement
  assign scan_out = '0;

  prd_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_sync_n   (rst_sync_n),
    .read_active  (read_active),
    .last_written (last_written),
    .rerun_done   (rerun_done),
    .rerun_busy   (rerun_busy),
    .phase_rerun  (phase_rerun),
    .rerun_start  (rerun_start),
    .busy         (busy)
  );

  prd_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (apb_pready),
    .pslverr       (pslverr),
    .req           (apb_req),
    .req_write     (apb_req_write),
    .req_addr      (apb_req_addr),
    .req_wdata     (apb_req_wdata),
    .ack           (apb_ack),
    .ack_error     (apb_ack_error),
    .ack_rdata     (apb_ack_rdata),
    .core_in_reset (core_in_reset)
  );

  prd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .req           (apb_req),
    .req_write     (apb_req_write),
    .req_addr      (apb_req_addr),
    .req_wdata     (apb_req_wdata),
    .ack           (apb_ack),
    .ack_error     (apb_ack_error),
    .ack_rdata     (apb_ack_rdata),
    .core_in_reset (core_in_reset),
    .cfg_units_m1  (cfg_units_m1),
    .cfg_threshold (cfg_threshold),
    .cfg_taps      (cfg_taps),
    .frame_error   (frame_error),
    .overflow      (overflow),
    .reads         (reads),
    .busy          (busy)
  );

  prd_target u_target (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .start      (read_start),
    .taps       (cfg_taps),
    .expected   (expected)
  );

  prd_in_assembler u_in_assembler (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .s_tdata       (s_axis_tdata),
    .s_tvalid      (s_axis_tvalid),
    .s_tlast       (s_axis_tlast),
    .s_tuser       (s_axis_tuser),
    .s_tready      (in_tready),
    .cfg_units_m1  (cfg_units_m1),
    .cfg_threshold (cfg_threshold),
    .rerun_done    (rerun_done),
    .read_start    (read_start),
    .read_active   (read_active),
    .frame_error   (frame_error),
    .overflow      (overflow),
    .first_read    (first_read),
    .voting        (voting),
    .reads         (reads),
    .threshold     (threshold),
    .rows          (rows),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_index     (row_index),
    .row_hard      (row_hard),
    .row_sample    (row_sample)
  );

  prd_vote u_vote (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_last     (row_last),
    .row_index    (row_index),
    .row_hard     (row_hard),
    .row_sample   (row_sample),
    .first_read   (first_read),
    .voting       (voting),
    .reads        (reads),
    .threshold    (threshold),
    .mem_ce       (vote_ce),
    .mem_we       (vote_we),
    .mem_addr     (vote_addr),
    .mem_wdata    (vote_wdata),
    .count_rdata  (vote_rdata),
    .last_written (last_written)
  );

  prd_rerun #(
    .LANES (LANES)
  ) u_rerun (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .start      (rerun_start),
    .rows       (rows),
    .reads      (reads),
    .threshold  (threshold),
    .expected   (expected),
    .mem_ce     (rerun_ce),
    .mem_we     (rerun_we),
    .mem_addr   (rerun_addr),
    .mem_wdata  (rerun_wdata),
    .mem_rdata  (rerun_rdata),
    .m_tdata    (m_axis_tdata),
    .m_tvalid   (out_tvalid),
    .m_tlast    (m_axis_tlast),
    .m_tuser    (m_axis_tuser),
    .m_tready   (m_axis_tready),
    .done       (rerun_done),
    .busy       (rerun_busy)
  );

  prd_mem_ports u_mem_ports (
    .phase_rerun (phase_rerun),
    .vote_ce     (vote_ce),
    .vote_we     (vote_we),
    .vote_addr   (vote_addr),
    .vote_wdata  (vote_wdata),
    .rerun_ce    (rerun_ce),
    .rerun_we    (rerun_we),
    .rerun_addr  (rerun_addr),
    .rerun_wdata (rerun_wdata),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata),
    .vote_rdata  (vote_rdata),
    .rerun_rdata (rerun_rdata)
  );

  prd_sram u_count0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  prd_sram u_count1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  prd_sram u_mask (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  prd_sram u_sample0 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  prd_sram u_sample1 (
    .clk   (clk),
    .ce    (mem_ce[4]),
    .we    (mem_we[4]),
    .addr  (mem_addr[4]),
    .wdata (mem_wdata[4]),
    .rdata (mem_rdata[4])
  );

  prd_sram u_sample2 (
    .clk   (clk),
    .ce    (mem_ce[5]),
    .we    (mem_we[5]),
    .addr  (mem_addr[5]),
    .wdata (mem_wdata[5]),
    .rdata (mem_rdata[5])
  );

endmodule
