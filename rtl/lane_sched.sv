// ============================================================================
// lane_sched.sv : cell jobs to lanes, buffer half release, burst ends
// ============================================================================
module lane_sched
  import ssbm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cp_start,
  input  logic                   wr_half,
  input  logic [31:0]            cell_en,
  input  logic [31:0][9:0]       cell_nid,
  input  logic [31:0][7:0]       cell_origin,

  input  logic                   cp_ready,
  input  logic                   cp_ready_half,
  input  cp_hdr_t [1:0]          half_hdr,
  input  logic [1:0][2:0][4:0]   half_shift,
  output logic                   half_release,
  output logic                   release_half,

  output logic [LANES-1:0]       job_valid,
  input  logic [LANES-1:0]       job_ready,
  output job_t                   job,
  input  logic [LANES-1:0]       b_done,
  input  logic [LANES-1:0]       b_done_half,
  input  logic [LANES-1:0]       lane_busy,

  output logic                   burst_done
);
endmodule
