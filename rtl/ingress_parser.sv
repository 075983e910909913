// ============================================================================
// ingress_parser.sv : symbol framing and configuration words
// ============================================================================
module ingress_parser
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        fifo_rd_en,
  input  logic [79:0] fifo_rd_data,
  input  logic        fifo_empty,

  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  output logic        cfg_abort,

  output logic        cp_boundary,
  output logic        cp_start,
  output cp_hdr_t     cp_hdr,
  input  logic        wr_free,
  input  logic        wr_half,
  output logic        cp_abort,
  output logic        cp_drop,

  output logic        smp_valid,
  output logic        smp_sof,
  output logic [2:0]  smp_tag,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);
endmodule
