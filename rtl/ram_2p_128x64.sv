// ============================================================================
// ram_2p_128x64.sv : two-port 128x64 register file, gated clocks, registered read
// ============================================================================
module ram_2p_128x64 #(
  // Each clock pin runs only in cycles that write or read. A caller whose
  // enables are high in every cycle after reset leaves the pins ungated.
  parameter bit GATED = 1'b1
) (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_rdata;
  logic        macro_wclk;
  logic        macro_rclk;

  // The register file's timing view charges its energy on every edge of
  // each clock pin, whatever the enables, so each pin has a gate of its own
  // enabled by its port's registered enable. The macro is on no scan chain,
  // so the gates' test enable is tied off.
  if (GATED) begin : g_gated
    clock_gate u_wgate (
      .clk     (clk),
      .enable  (wr_en),
      .scan_en (1'b0),
      .gclk    (macro_wclk)
    );
    clock_gate u_rgate (
      .clk     (clk),
      .enable  (rd_en),
      .scan_en (1'b0),
      .gclk    (macro_rclk)
    );
  end else begin : g_free
    assign macro_wclk = clk;
    assign macro_rclk = clk;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (macro_rclk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
