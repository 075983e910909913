// ============================================================================
// beam_tracker.sv : SSB index, confirmation, beam RSRP and profile slots
// ============================================================================
module beam_tracker
  import ssbm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        res_valid,
  output logic [LANES-1:0]        res_ready,
  input  logic [LANES-1:0]        res_last,
  input  logic [LANES-1:0][127:0] res_data,

  input  logic                    burst_done,

  input  logic [31:0]             cell_en,
  input  logic [31:0][9:0]        cell_nid,
  input  logic [31:0]             cell_changed,
  input  logic [9:0]              det_threshold,
  input  logic [3:0]              confirm_count,
  input  logic [2:0]              filter_shift,
  input  logic [9:0]              margin,
  input  logic [3:0]              report_period,

  output logic [31:0][7:0]        cell_origin,
  output logic                    profile_done
);
endmodule
