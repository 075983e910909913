// ============================================================================
// report.sv : moments, divide, square root and AXI4-Stream report
// ============================================================================
module report
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rel_threshold,

  output logic        snap_req_tgl,
  input  logic        snap_ack_tgl,
  input  logic [15:0] snap_received,
  input  logic [15:0] snap_dropped,

  input  logic        cp_drop,
  input  logic [1:0]  sat_inc,
  input  logic        profile_done,

  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready
);
endmodule
