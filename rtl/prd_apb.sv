module prd_apb (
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
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic   presetn_sync;
  logic   bridge_rst;
  logic   ack_sync;
  logic   core_reset_sync;
  logic   raise;

  prd_sync u_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  prd_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  prd_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  assign bridge_rst = !presetn_sync;

  // four-phase request and acknowledge
  assign raise = (state == IDLE) && psel && !core_reset_sync && !ack_sync;

  always_ff @(posedge pclk) begin
    if (bridge_rst) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && core_reset_sync) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (raise) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (core_reset_sync) begin
            state <= RESPOND;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (ack_sync) begin
            state <= RESPOND;
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_error;
          end
        end
        RESPOND: begin
          if (psel && penable) begin
            state <= IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end

    // pready clears at the first edge that samples presetn low, ahead of the synchronizer, so
    // that presetn reaches no output through logic
    if (!presetn) begin
      pready <= 1'b0;
    end
  end

  // held stable while req is high
  always_ff @(posedge pclk) begin
    if (raise && !bridge_rst) begin
      req_write <= pwrite;
      req_addr <= paddr[11:2];
      req_wdata <= pwdata;
    end
  end

  // ack_rdata is held while ack is high
  always_ff @(posedge pclk) begin
    if ((state == WAIT_ACK) && ack_sync && !core_reset_sync) begin
      prdata <= ack_rdata;
    end else if (state != RESPOND) begin
      prdata <= 32'd0;
    end
  end

endmodule
