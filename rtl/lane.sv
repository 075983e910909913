// ============================================================================
// lane.sv : measurement lane, one cell-port profile per 512 cycles
// ============================================================================
module lane
  import ssbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  job_t                 job,
  input  logic [9:0]           first_threshold,

  output logic [2:0]           rd_req,
  output logic [2:0][6:0]      rd_addr,
  input  logic [2:0]           rd_gnt,
  input  logic [2:0]           rd_valid,
  input  logic [2:0][63:0]     rd_data,

  output logic                 b_done,
  output logic                 b_done_half,
  output logic                 busy,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_last,
  output logic [127:0]         out_data
);
endmodule
