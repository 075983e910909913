// ============================================================================
// lane_mul.sv : signed multiplier, two pipeline stages
// ============================================================================
module lane_mul #(
  parameter int AW    = 16,
  parameter int BW    = 16,
  parameter int ROUND = 0
) (
  input  logic                    clk,
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic signed [AW+BW-1:0] product
);

  localparam int LOW = BW / 2;

  logic signed [AW+LOW:0]      low_q;
  logic signed [AW+BW-LOW-1:0] high_q;

  // Partial products of the two halves of b
  always_ff @(posedge clk) begin
    low_q  <= a * $signed({1'b0, b[LOW-1:0]});
    high_q <= a * $signed(b[BW-1:LOW]);
  end

  always_ff @(posedge clk) begin
    product <= ((AW+BW)'(high_q) <<< LOW) + (AW+BW)'(low_q) + (AW+BW)'(ROUND);
  end

endmodule
