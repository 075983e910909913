// ============================================================================
// ram_1p_256x256.sv : single-port 256x256 SRAM, gated clock, registered read
// ============================================================================
module ram_1p_256x256 #(
  // Without READ_REGISTER the macro's output is given as it is, for a user
  // that registers the word after its own select
  parameter bit READ_REGISTER = 1'b1
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  logic [255:0] macro_rdata;
  logic         macro_clk;

  // The macro's timing view charges its energy on every clock edge, whatever
  // the enable, so its clock runs only in cycles with an access. The macro
  // is on no scan chain, so the gate's test enable is tied off.
  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (1'b0),
    .gclk    (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (macro_rdata)
  );

  if (READ_REGISTER) begin : g_register
    always_ff @(posedge clk) begin
      rd_data <= macro_rdata;
    end
  end else begin : g_direct
    assign rd_data = macro_rdata;
  end

endmodule
