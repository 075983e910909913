// ============================================================================
// fft_twiddle.sv : twiddle multiplier between radix-2^2 stage pairs
// ============================================================================
module fft_twiddle #(
  parameter int LOG_SIZE  = 8,
  parameter int WIDTH_IN  = 18,
  parameter int WIDTH_OUT = 25,
  parameter int SHIFT     = 6
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        in_valid_next,
  input  logic                        in_sof_next,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,

  output logic                        out_valid_next,
  output logic                        out_sof_next,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im
);

  localparam int QUARTER = LOG_SIZE - 2;
  localparam int PW      = WIDTH_IN + 8;
  localparam int SW      = WIDTH_IN + 16;

  // --------------------------------------------------------------------------
  // Position and exponent
  // --------------------------------------------------------------------------

  // Input flags, registered to meet the input data
  logic in_valid;
  logic in_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_sof   <= in_sof_next;
    end
  end

  logic [7:0]         position;
  logic               in_frame;
  logic               accept;
  logic [7:0]         pos;
  logic [QUARTER-1:0] n1;
  logic [QUARTER+1:0] product_index;
  logic [7:0]         exponent;

  assign accept = in_valid & (in_sof | in_frame);
  assign pos    = in_sof ? 8'd0 : position;
  assign n1     = pos[QUARTER-1:0];

  // The exponent is n1 (k1 + 2 k2), with k1 the upper and k2 the lower of
  // the two position bits above n1 (bit-reversed branch index)
  always_comb begin
    product_index = '0;
    if (pos[LOG_SIZE-1]) begin
      product_index = product_index + (QUARTER+2)'(n1);
    end
    if (pos[LOG_SIZE-2]) begin
      product_index = product_index + (QUARTER+2)'({n1, 1'b0});
    end
  end

  assign exponent = 8'(product_index) << (8 - LOG_SIZE);

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 8'd0;
      in_frame <= 1'b0;
    end else if (accept) begin
      position <= pos + 8'd1;
      in_frame <= (pos != 8'd255);
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient and the sum of the input parts
  // --------------------------------------------------------------------------

  // Three products: k1 = wr (a + b), k2 = a (wi - wr), k3 = b (wr + wi), with
  // re = k1 - k3 and im = k1 + k2
  logic signed [13:0]         coef_re;
  logic signed [13:0]         coef_diff;
  logic signed [13:0]         coef_sum;
  logic signed [13:0]         c_re;
  logic signed [13:0]         c_diff;
  logic signed [13:0]         c_sum;
  logic signed [WIDTH_IN-1:0] c_a;
  logic signed [WIDTH_IN-1:0] c_b;
  logic signed [WIDTH_IN:0]   c_ab;
  logic                       c_valid;
  logic                       c_sof;

  fft_twiddle_rom u_rom (
    .exponent  (exponent),
    .coef_re   (coef_re),
    .coef_diff (coef_diff),
    .coef_sum  (coef_sum)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_sof   <= 1'b0;
    end else begin
      c_valid <= accept;
      c_sof   <= accept & in_sof;
    end
  end

  always_ff @(posedge clk) begin
    c_re   <= coef_re;
    c_diff <= coef_diff;
    c_sum  <= coef_sum;
    c_a    <= in_re;
    c_b    <= in_im;
    c_ab   <= (WIDTH_IN+1)'(in_re) + (WIDTH_IN+1)'(in_im);
  end

  // --------------------------------------------------------------------------
  // Partial products on the coefficient halves
  // --------------------------------------------------------------------------

  // Each 14-bit coefficient splits into a signed upper and an unsigned lower
  // 7 bits, so that no product in this cycle is wider than 7 bits
  logic signed [6:0]    re_high;
  logic signed [7:0]    re_low;
  logic signed [6:0]    diff_high;
  logic signed [7:0]    diff_low;
  logic signed [6:0]    sum_high;
  logic signed [7:0]    sum_low;
  logic signed [PW-1:0] p_k1_high;
  logic signed [PW-1:0] p_k1_low;
  logic signed [PW-1:0] p_k2_high;
  logic signed [PW-1:0] p_k2_low;
  logic signed [PW-1:0] p_k3_high;
  logic signed [PW-1:0] p_k3_low;
  logic                 p_valid;
  logic                 p_sof;

  assign re_high   = c_re[13:7];
  assign re_low    = {1'b0, c_re[6:0]};
  assign diff_high = c_diff[13:7];
  assign diff_low  = {1'b0, c_diff[6:0]};
  assign sum_high  = c_sum[13:7];
  assign sum_low   = {1'b0, c_sum[6:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
      p_sof   <= 1'b0;
    end else begin
      p_valid <= c_valid;
      p_sof   <= c_sof;
    end
  end

  always_ff @(posedge clk) begin
    p_k1_high <= PW'(c_ab * re_high);
    p_k1_low  <= PW'(c_ab * re_low);
    p_k2_high <= PW'(c_a * diff_high);
    p_k2_low  <= PW'(c_a * diff_low);
    p_k3_high <= PW'(c_b * sum_high);
    p_k3_low  <= PW'(c_b * sum_low);
  end

  // --------------------------------------------------------------------------
  // Sum and round half up
  // --------------------------------------------------------------------------

  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;

  assign sum_re = ((SW'(p_k1_high) - SW'(p_k3_high)) <<< 7)
                + SW'(p_k1_low) - SW'(p_k3_low) + SW'(1 << (SHIFT - 1));
  assign sum_im = ((SW'(p_k1_high) + SW'(p_k2_high)) <<< 7)
                + SW'(p_k1_low) + SW'(p_k2_low) + SW'(1 << (SHIFT - 1));

  assign out_valid_next = p_valid;
  assign out_sof_next   = p_sof;

  always_ff @(posedge clk) begin
    out_re <= WIDTH_OUT'(sum_re >>> SHIFT);
    out_im <= WIDTH_OUT'(sum_im >>> SHIFT);
  end

endmodule
