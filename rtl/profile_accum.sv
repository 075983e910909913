// ============================================================================
// profile_accum.sv : read-add-write of 64-bin profiles in four SRAMs
// ============================================================================
module profile_accum
  import ssbm_pkg::*;
(
  input  logic clk,
  input  logic rst_n
);
endmodule
