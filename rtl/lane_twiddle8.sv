// ============================================================================
// lane_twiddle8.sv : W8 multiplier after the fourth stage pair
// ============================================================================
module lane_twiddle8 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic [2:0]              pos,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // round(2048 / sqrt(2))
  localparam logic signed [11:0] INV_SQRT2 = 12'sd1448;

  logic [1:0]             m;
  logic signed [WIDTH:0]  a_i;
  logic signed [WIDTH:0]  a_q;
  logic                   scaled;
  logic                   scaled_1;
  logic                   scaled_2;
  logic signed [WIDTH:0]  pass_i_1;
  logic signed [WIDTH:0]  pass_q_1;
  logic signed [WIDTH-1:0] pass_i_2;
  logic signed [WIDTH-1:0] pass_q_2;
  logic signed [WIDTH-1:0] pass_i_3;
  logic signed [WIDTH-1:0] pass_q_3;
  logic                   scaled_3;
  logic signed [WIDTH+12:0] p_i;
  logic signed [WIDTH+12:0] p_q;

  // m = r1 (b1 + 2 b2) with r1 = pos[0], b2 = pos[1], b1 = pos[2]
  assign m = pos[0] ? {pos[1], pos[2]} : 2'd0;

  always_comb begin
    case (m)
      2'd0    : begin
        a_i    = (WIDTH + 1)'(in_i);
        a_q    = (WIDTH + 1)'(in_q);
        scaled = 1'b0;
      end
      2'd1    : begin
        a_i    = (WIDTH + 1)'(in_i) + (WIDTH + 1)'(in_q);
        a_q    = (WIDTH + 1)'(in_q) - (WIDTH + 1)'(in_i);
        scaled = 1'b1;
      end
      2'd2    : begin
        a_i    = (WIDTH + 1)'(in_q);
        a_q    = -(WIDTH + 1)'(in_i);
        scaled = 1'b0;
      end
      default : begin
        a_i    = (WIDTH + 1)'(in_q) - (WIDTH + 1)'(in_i);
        a_q    = -(WIDTH + 1)'(in_i) - (WIDTH + 1)'(in_q);
        scaled = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    pass_i_1 <= a_i;
    pass_q_1 <= a_q;
    scaled_1 <= scaled;
    pass_i_2 <= WIDTH'(pass_i_1);
    pass_q_2 <= WIDTH'(pass_q_1);
    scaled_2 <= scaled_1;
    pass_i_3 <= pass_i_2;
    pass_q_3 <= pass_q_2;
    scaled_3 <= scaled_2;
  end

  lane_mul #(.AW(WIDTH + 1), .BW(12), .ROUND(1024)) u_mul_i (.clk(clk), .a(pass_i_1), .b(INV_SQRT2), .product(p_i));
  lane_mul #(.AW(WIDTH + 1), .BW(12), .ROUND(1024)) u_mul_q (.clk(clk), .a(pass_q_1), .b(INV_SQRT2), .product(p_q));

  always_ff @(posedge clk) begin
    if (scaled_3) begin
      out_i <= WIDTH'(p_i >>> 11);
      out_q <= WIDTH'(p_q >>> 11);
    end else begin
      out_i <= pass_i_3;
      out_q <= pass_q_3;
    end
  end

endmodule
