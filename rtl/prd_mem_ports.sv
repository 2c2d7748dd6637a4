module prd_mem_ports (
  input  logic             phase_rerun,
  input  logic [5:0]       vote_ce,
  input  logic [5:0]       vote_we,
  input  logic [5:0][10:0] vote_addr,
  input  logic [5:0][38:0] vote_wdata,
  input  logic [5:0]       rerun_ce,
  input  logic [5:0]       rerun_we,
  input  logic [5:0][10:0] rerun_addr,
  input  logic [5:0][38:0] rerun_wdata,
  output logic [5:0]       mem_ce,
  output logic [5:0]       mem_we,
  output logic [5:0][10:0] mem_addr,
  output logic [5:0][38:0] mem_wdata,
  input  logic [5:0][38:0] mem_rdata,
  output logic [1:0][35:0] vote_rdata,
  output logic [5:0][38:0] rerun_rdata
);

  // requests by phase
  assign mem_ce = phase_rerun ? rerun_ce : vote_ce;
  assign mem_we = phase_rerun ? rerun_we : vote_we;
  assign mem_addr = phase_rerun ? rerun_addr : vote_addr;
  assign mem_wdata = phase_rerun ? rerun_wdata : vote_wdata;

  // read data to both sides
  assign vote_rdata[0] = mem_rdata[0][35:0];
  assign vote_rdata[1] = mem_rdata[1][35:0];
  assign rerun_rdata = mem_rdata;

endmodule
