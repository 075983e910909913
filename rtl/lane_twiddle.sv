// ============================================================================
// lane_twiddle.sv : twiddle multiplier after a radix-2^2 stage pair
// ============================================================================
module lane_twiddle #(
  parameter int SHIFT = 7,
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic [8:0]              pos,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // W_4L^m, m = r1 (b1 + 2 b2), with L = 2^SHIFT; angles in 2 pi / 512

  function automatic logic [11:0] cos_table(input logic [7:0] index);
    case (index)
      8'd0   : cos_table = 12'd2048;
      8'd1   : cos_table = 12'd2048;
      8'd2   : cos_table = 12'd2047;
      8'd3   : cos_table = 12'd2047;
      8'd4   : cos_table = 12'd2046;
      8'd5   : cos_table = 12'd2044;
      8'd6   : cos_table = 12'd2042;
      8'd7   : cos_table = 12'd2040;
      8'd8   : cos_table = 12'd2038;
      8'd9   : cos_table = 12'd2036;
      8'd10  : cos_table = 12'd2033;
      8'd11  : cos_table = 12'd2029;
      8'd12  : cos_table = 12'd2026;
      8'd13  : cos_table = 12'd2022;
      8'd14  : cos_table = 12'd2018;
      8'd15  : cos_table = 12'd2013;
      8'd16  : cos_table = 12'd2009;
      8'd17  : cos_table = 12'd2004;
      8'd18  : cos_table = 12'd1998;
      8'd19  : cos_table = 12'd1993;
      8'd20  : cos_table = 12'd1987;
      8'd21  : cos_table = 12'd1980;
      8'd22  : cos_table = 12'd1974;
      8'd23  : cos_table = 12'd1967;
      8'd24  : cos_table = 12'd1960;
      8'd25  : cos_table = 12'd1952;
      8'd26  : cos_table = 12'd1945;
      8'd27  : cos_table = 12'd1937;
      8'd28  : cos_table = 12'd1928;
      8'd29  : cos_table = 12'd1920;
      8'd30  : cos_table = 12'd1911;
      8'd31  : cos_table = 12'd1902;
      8'd32  : cos_table = 12'd1892;
      8'd33  : cos_table = 12'd1882;
      8'd34  : cos_table = 12'd1872;
      8'd35  : cos_table = 12'd1862;
      8'd36  : cos_table = 12'd1851;
      8'd37  : cos_table = 12'd1840;
      8'd38  : cos_table = 12'd1829;
      8'd39  : cos_table = 12'd1818;
      8'd40  : cos_table = 12'd1806;
      8'd41  : cos_table = 12'd1794;
      8'd42  : cos_table = 12'd1782;
      8'd43  : cos_table = 12'd1769;
      8'd44  : cos_table = 12'd1757;
      8'd45  : cos_table = 12'd1744;
      8'd46  : cos_table = 12'd1730;
      8'd47  : cos_table = 12'd1717;
      8'd48  : cos_table = 12'd1703;
      8'd49  : cos_table = 12'd1689;
      8'd50  : cos_table = 12'd1674;
      8'd51  : cos_table = 12'd1660;
      8'd52  : cos_table = 12'd1645;
      8'd53  : cos_table = 12'd1630;
      8'd54  : cos_table = 12'd1615;
      8'd55  : cos_table = 12'd1599;
      8'd56  : cos_table = 12'd1583;
      8'd57  : cos_table = 12'd1567;
      8'd58  : cos_table = 12'd1551;
      8'd59  : cos_table = 12'd1534;
      8'd60  : cos_table = 12'd1517;
      8'd61  : cos_table = 12'd1500;
      8'd62  : cos_table = 12'd1483;
      8'd63  : cos_table = 12'd1466;
      8'd64  : cos_table = 12'd1448;
      8'd65  : cos_table = 12'd1430;
      8'd66  : cos_table = 12'd1412;
      8'd67  : cos_table = 12'd1394;
      8'd68  : cos_table = 12'd1375;
      8'd69  : cos_table = 12'd1357;
      8'd70  : cos_table = 12'd1338;
      8'd71  : cos_table = 12'd1319;
      8'd72  : cos_table = 12'd1299;
      8'd73  : cos_table = 12'd1280;
      8'd74  : cos_table = 12'd1260;
      8'd75  : cos_table = 12'd1240;
      8'd76  : cos_table = 12'd1220;
      8'd77  : cos_table = 12'd1200;
      8'd78  : cos_table = 12'd1179;
      8'd79  : cos_table = 12'd1159;
      8'd80  : cos_table = 12'd1138;
      8'd81  : cos_table = 12'd1117;
      8'd82  : cos_table = 12'd1096;
      8'd83  : cos_table = 12'd1074;
      8'd84  : cos_table = 12'd1053;
      8'd85  : cos_table = 12'd1031;
      8'd86  : cos_table = 12'd1009;
      8'd87  : cos_table = 12'd988;
      8'd88  : cos_table = 12'd965;
      8'd89  : cos_table = 12'd943;
      8'd90  : cos_table = 12'd921;
      8'd91  : cos_table = 12'd898;
      8'd92  : cos_table = 12'd876;
      8'd93  : cos_table = 12'd853;
      8'd94  : cos_table = 12'd830;
      8'd95  : cos_table = 12'd807;
      8'd96  : cos_table = 12'd784;
      8'd97  : cos_table = 12'd760;
      8'd98  : cos_table = 12'd737;
      8'd99  : cos_table = 12'd714;
      8'd100 : cos_table = 12'd690;
      8'd101 : cos_table = 12'd666;
      8'd102 : cos_table = 12'd642;
      8'd103 : cos_table = 12'd619;
      8'd104 : cos_table = 12'd595;
      8'd105 : cos_table = 12'd570;
      8'd106 : cos_table = 12'd546;
      8'd107 : cos_table = 12'd522;
      8'd108 : cos_table = 12'd498;
      8'd109 : cos_table = 12'd473;
      8'd110 : cos_table = 12'd449;
      8'd111 : cos_table = 12'd424;
      8'd112 : cos_table = 12'd400;
      8'd113 : cos_table = 12'd375;
      8'd114 : cos_table = 12'd350;
      8'd115 : cos_table = 12'd325;
      8'd116 : cos_table = 12'd301;
      8'd117 : cos_table = 12'd276;
      8'd118 : cos_table = 12'd251;
      8'd119 : cos_table = 12'd226;
      8'd120 : cos_table = 12'd201;
      8'd121 : cos_table = 12'd176;
      8'd122 : cos_table = 12'd151;
      8'd123 : cos_table = 12'd126;
      8'd124 : cos_table = 12'd100;
      8'd125 : cos_table = 12'd75;
      8'd126 : cos_table = 12'd50;
      8'd127 : cos_table = 12'd25;
      8'd128 : cos_table = 12'd0;
      default : cos_table = '0;
    endcase
  endfunction

  logic [8:0]             ahead;
  logic [SHIFT-1:0]       r1;
  logic [1:0]             k;
  logic [SHIFT+1:0]       m;
  logic [8:0]             angle;
  logic [8:0]             angle_q;
  logic [6:0]             r;
  logic signed [12:0]     c;
  logic signed [12:0]     s;
  logic signed [12:0]     w_i;
  logic signed [12:0]     w_q;

  // Coefficient of the sample that arrives three cycles later
  assign ahead = pos + 9'd3;
  assign r1    = ahead[SHIFT-1:0];
  assign k     = {ahead[SHIFT], ahead[SHIFT+1]};
  assign m     = (SHIFT+2)'(r1) * (SHIFT+2)'(k);
  assign angle = 9'(m) << (7 - SHIFT);

  logic [1:0] quarter_q;

  always_ff @(posedge clk) begin
    angle_q   <= angle;
    c         <= $signed({1'b0, cos_table({1'b0, r})});
    s         <= $signed({1'b0, cos_table(8'd128 - {1'b0, r})});
    quarter_q <= angle_q[8:7];
  end

  assign r = angle_q[6:0];

  // W = cos - j sin
  always_ff @(posedge clk) begin
    case (quarter_q)
      2'd0    : begin
        w_i <= c;
        w_q <= -s;
      end
      2'd1    : begin
        w_i <= -s;
        w_q <= -c;
      end
      2'd2    : begin
        w_i <= -c;
        w_q <= s;
      end
      default : begin
        w_i <= s;
        w_q <= c;
      end
    endcase
  end

  // Three cycles, as the coefficients are registered beside the data
  lane_cmul #(.DW(WIDTH), .CW(13), .FRAC(11), .OW(WIDTH)) u_cmul (
    .clk (clk),
    .a   (in_i),
    .b   (in_q),
    .c   (w_i),
    .d   (w_q),
    .re  (out_i),
    .im  (out_q)
  );

endmodule
