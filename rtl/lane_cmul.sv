// ============================================================================
// lane_cmul.sv : complex multiplier, three products, three stages
// ============================================================================
module lane_cmul #(
  parameter int DW   = 16,
  parameter int CW   = 13,
  parameter int FRAC = 11,
  parameter int OW   = 16
) (
  input  logic                 clk,
  input  logic signed [DW-1:0] a,
  input  logic signed [DW-1:0] b,
  input  logic signed [CW-1:0] c,
  input  logic signed [CW-1:0] d,
  output logic signed [OW-1:0] re,
  output logic signed [OW-1:0] im
);

  // (a + jb)(c + jd): k1 = c (a + b), k2 = a (d - c), k3 = b (c + d),
  // re = k1 - k3, im = k1 + k2. The coefficient sums need one more bit.
  localparam int SW   = CW + 1;
  localparam int LOW  = SW / 2;
  localparam int PW   = DW + SW + 1;
  localparam int ROUND = 1 << (FRAC - 1);

  logic signed [DW:0]        sum_ab;
  logic signed [DW-1:0]      a_1;
  logic signed [DW-1:0]      b_1;
  logic signed [SW-1:0]      c_1;
  logic signed [SW-1:0]      sum_cd;
  logic signed [SW-1:0]      dif_dc;
  logic signed [DW+LOW+1:0]  k1_low;
  logic signed [DW+SW:0]     k1_high;
  logic signed [DW+LOW:0]    k2_low;
  logic signed [DW+SW-1:0]   k2_high;
  logic signed [DW+LOW:0]    k3_low;
  logic signed [DW+SW-1:0]   k3_high;
  logic signed [PW-1:0]      k1;
  logic signed [PW-1:0]      k2;
  logic signed [PW-1:0]      k3;
  logic signed [PW:0]        sum_re;
  logic signed [PW:0]        sum_im;

  always_ff @(posedge clk) begin
    sum_ab <= (DW + 1)'(a) + (DW + 1)'(b);
    sum_cd <= SW'(c) + SW'(d);
    dif_dc <= SW'(d) - SW'(c);
    a_1    <= a;
    b_1    <= b;
    c_1    <= SW'(c);
  end

  // Partial products of the low and high halves of each coefficient
  always_ff @(posedge clk) begin
    k1_low  <= sum_ab * $signed({1'b0, c_1[LOW-1:0]});
    k1_high <= sum_ab * $signed(c_1[SW-1:LOW]);
    k2_low  <= a_1 * $signed({1'b0, dif_dc[LOW-1:0]});
    k2_high <= a_1 * $signed(dif_dc[SW-1:LOW]);
    k3_low  <= b_1 * $signed({1'b0, sum_cd[LOW-1:0]});
    k3_high <= b_1 * $signed(sum_cd[SW-1:LOW]);
  end

  assign k1     = (PW'(k1_high) <<< LOW) + PW'(k1_low);
  assign k2     = (PW'(k2_high) <<< LOW) + PW'(k2_low);
  assign k3     = (PW'(k3_high) <<< LOW) + PW'(k3_low);
  assign sum_re = (PW + 1)'(k1) - (PW + 1)'(k3) + (PW + 1)'(ROUND);
  assign sum_im = (PW + 1)'(k1) + (PW + 1)'(k2) + (PW + 1)'(ROUND);

  always_ff @(posedge clk) begin
    re <= OW'(sum_re >>> FRAC);
    im <= OW'(sum_im >>> FRAC);
  end

endmodule
