// ============================================================================
// kit_cells.v : behaviour of the kit cells named in the RTL, own simulations
// ============================================================================
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module OR2x2_ASAP7_75t_L (input A, input B, output Y);
  assign Y = A | B;
endmodule

module AND2x2_ASAP7_75t_L (input A, input B, output Y);
  assign Y = A & B;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
