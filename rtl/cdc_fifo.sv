// ============================================================================
// cdc_fifo.sv : sample FIFO from clk_rx to clk_core, Gray pointers
// ============================================================================
module cdc_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 80
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);
endmodule
