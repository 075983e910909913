// ============================================================================
// fft_twiddle_rom.sv : twiddle factors exp(-j 2 pi e / 256), Q1.12
// ============================================================================
module fft_twiddle_rom (
  input  logic [7:0]         exponent,
  output logic signed [13:0] coef_re,
  output logic signed [13:0] coef_diff,
  output logic signed [13:0] coef_sum
);

  logic [25:0]        entry;
  logic [13:0]        cosine;
  logic [13:0]        sine;
  logic signed [13:0] coef_im;

  // First quadrant, cosine and sine rounded to 12 fraction bits
  always_comb begin
    case (exponent[5:0])
      6'd0  : entry = {13'd4096, 13'd0   };
      6'd1  : entry = {13'd4095, 13'd101 };
      6'd2  : entry = {13'd4091, 13'd201 };
      6'd3  : entry = {13'd4085, 13'd301 };
      6'd4  : entry = {13'd4076, 13'd401 };
      6'd5  : entry = {13'd4065, 13'd501 };
      6'd6  : entry = {13'd4052, 13'd601 };
      6'd7  : entry = {13'd4036, 13'd700 };
      6'd8  : entry = {13'd4017, 13'd799 };
      6'd9  : entry = {13'd3996, 13'd897 };
      6'd10 : entry = {13'd3973, 13'd995 };
      6'd11 : entry = {13'd3948, 13'd1092};
      6'd12 : entry = {13'd3920, 13'd1189};
      6'd13 : entry = {13'd3889, 13'd1285};
      6'd14 : entry = {13'd3857, 13'd1380};
      6'd15 : entry = {13'd3822, 13'd1474};
      6'd16 : entry = {13'd3784, 13'd1567};
      6'd17 : entry = {13'd3745, 13'd1660};
      6'd18 : entry = {13'd3703, 13'd1751};
      6'd19 : entry = {13'd3659, 13'd1842};
      6'd20 : entry = {13'd3612, 13'd1931};
      6'd21 : entry = {13'd3564, 13'd2019};
      6'd22 : entry = {13'd3513, 13'd2106};
      6'd23 : entry = {13'd3461, 13'd2191};
      6'd24 : entry = {13'd3406, 13'd2276};
      6'd25 : entry = {13'd3349, 13'd2359};
      6'd26 : entry = {13'd3290, 13'd2440};
      6'd27 : entry = {13'd3229, 13'd2520};
      6'd28 : entry = {13'd3166, 13'd2598};
      6'd29 : entry = {13'd3102, 13'd2675};
      6'd30 : entry = {13'd3035, 13'd2751};
      6'd31 : entry = {13'd2967, 13'd2824};
      6'd32 : entry = {13'd2896, 13'd2896};
      6'd33 : entry = {13'd2824, 13'd2967};
      6'd34 : entry = {13'd2751, 13'd3035};
      6'd35 : entry = {13'd2675, 13'd3102};
      6'd36 : entry = {13'd2598, 13'd3166};
      6'd37 : entry = {13'd2520, 13'd3229};
      6'd38 : entry = {13'd2440, 13'd3290};
      6'd39 : entry = {13'd2359, 13'd3349};
      6'd40 : entry = {13'd2276, 13'd3406};
      6'd41 : entry = {13'd2191, 13'd3461};
      6'd42 : entry = {13'd2106, 13'd3513};
      6'd43 : entry = {13'd2019, 13'd3564};
      6'd44 : entry = {13'd1931, 13'd3612};
      6'd45 : entry = {13'd1842, 13'd3659};
      6'd46 : entry = {13'd1751, 13'd3703};
      6'd47 : entry = {13'd1660, 13'd3745};
      6'd48 : entry = {13'd1567, 13'd3784};
      6'd49 : entry = {13'd1474, 13'd3822};
      6'd50 : entry = {13'd1380, 13'd3857};
      6'd51 : entry = {13'd1285, 13'd3889};
      6'd52 : entry = {13'd1189, 13'd3920};
      6'd53 : entry = {13'd1092, 13'd3948};
      6'd54 : entry = {13'd995 , 13'd3973};
      6'd55 : entry = {13'd897 , 13'd3996};
      6'd56 : entry = {13'd799 , 13'd4017};
      6'd57 : entry = {13'd700 , 13'd4036};
      6'd58 : entry = {13'd601 , 13'd4052};
      6'd59 : entry = {13'd501 , 13'd4065};
      6'd60 : entry = {13'd401 , 13'd4076};
      6'd61 : entry = {13'd301 , 13'd4085};
      6'd62 : entry = {13'd201 , 13'd4091};
      6'd63 : entry = {13'd101 , 13'd4095};
    endcase
  end

  assign cosine = {1'b0, entry[25:13]};
  assign sine   = {1'b0, entry[12:0]};

  // Other quadrants by multiples of -j, with the sum and difference that the
  // three-multiplier product takes
  always_comb begin
    case (exponent[7:6])
      2'd0 : begin
        coef_re = cosine;
        coef_im = -sine;
      end
      2'd1 : begin
        coef_re = -sine;
        coef_im = -cosine;
      end
      2'd2 : begin
        coef_re = -cosine;
        coef_im = sine;
      end
      2'd3 : begin
        coef_re = sine;
        coef_im = cosine;
      end
    endcase
  end

  // Both stay within 2^12 sqrt(2), so 14 bits hold them
  assign coef_diff = coef_im - coef_re;
  assign coef_sum  = coef_re + coef_im;

endmodule
