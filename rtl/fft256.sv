// ============================================================================
// fft256.sv : 256-point forward transform, radix-2^2 SDF
// ============================================================================
module fft256
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [2:0]  smp_tag,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  output logic        re_wr_en,
  output logic [2:0]  re_wr_tag,
  output logic [5:0]  re_wr_word,
  output logic [1:0]  re_wr_lane,
  output logic [15:0] re_wr_data,

  output logic        sym_done,
  output logic [2:0]  sym_done_tag,
  output logic [4:0]  sym_shift,
  output logic [1:0]  sat_inc
);
endmodule
