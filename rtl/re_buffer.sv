// ============================================================================
// re_buffer.sv : double-buffered resource elements of three symbols
// ============================================================================
module re_buffer
  import ssbm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        cp_start,
  input  cp_hdr_t                     cp_hdr,
  input  logic                        cp_abort,
  output logic                        wr_free,
  output logic                        wr_half,

  input  logic                        re_wr_en,
  input  logic [2:0]                  re_wr_tag,
  input  logic [5:0]                  re_wr_word,
  input  logic [1:0]                  re_wr_lane,
  input  logic [15:0]                 re_wr_data,
  input  logic                        sym_done,
  input  logic [2:0]                  sym_done_tag,
  input  logic [4:0]                  sym_shift,

  output logic                        cp_ready,
  output logic                        cp_ready_half,
  output cp_hdr_t [1:0]               half_hdr,
  output logic [1:0][2:0][4:0]        half_shift,
  input  logic                        half_release,
  input  logic                        release_half,

  input  logic [LANES-1:0][2:0]       rd_req,
  input  logic [LANES-1:0][2:0][6:0]  rd_addr,
  output logic [LANES-1:0][2:0]       rd_gnt,
  output logic [LANES-1:0][2:0]       rd_valid,
  output logic [2:0][63:0]            rd_data
);
endmodule
