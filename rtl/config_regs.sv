// ============================================================================
// config_regs.sv : shadow and active configuration
// ============================================================================
module config_regs
  import ssbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic [63:0]       cfg_data,
  input  logic              cfg_abort,
  input  logic              cp_boundary,

  output logic [31:0]       cell_en,
  output logic [31:0][9:0]  cell_nid,
  output logic [31:0]       cell_changed,
  output logic [9:0]        det_threshold,
  output logic [3:0]        confirm_count,
  output logic [2:0]        filter_shift,
  output logic [9:0]        margin,
  output logic [3:0]        report_period,
  output logic [3:0]        rel_threshold,
  output logic [9:0]        first_threshold
);
endmodule
