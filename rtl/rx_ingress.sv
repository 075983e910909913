// ============================================================================
// rx_ingress.sv : sample input registers and FIFO write side
// ============================================================================
module rx_ingress
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [15:0] rx_tag,

  output logic        fifo_wr_en,
  output logic [79:0] fifo_wr_data,
  input  logic        fifo_full,

  input  logic        snap_req_tgl,
  output logic        snap_ack_tgl,
  output logic [15:0] snap_received,
  output logic [15:0] snap_dropped
);
endmodule
