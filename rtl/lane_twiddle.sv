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

  function automatic logic [9:0] cos_table(input logic [7:0] index);
    case (index)
      8'd0   : cos_table = 10'd512;
      8'd1   : cos_table = 10'd512;
      8'd2   : cos_table = 10'd512;
      8'd3   : cos_table = 10'd512;
      8'd4   : cos_table = 10'd511;
      8'd5   : cos_table = 10'd511;
      8'd6   : cos_table = 10'd511;
      8'd7   : cos_table = 10'd510;
      8'd8   : cos_table = 10'd510;
      8'd9   : cos_table = 10'd509;
      8'd10  : cos_table = 10'd508;
      8'd11  : cos_table = 10'd507;
      8'd12  : cos_table = 10'd506;
      8'd13  : cos_table = 10'd505;
      8'd14  : cos_table = 10'd504;
      8'd15  : cos_table = 10'd503;
      8'd16  : cos_table = 10'd502;
      8'd17  : cos_table = 10'd501;
      8'd18  : cos_table = 10'd500;
      8'd19  : cos_table = 10'd498;
      8'd20  : cos_table = 10'd497;
      8'd21  : cos_table = 10'd495;
      8'd22  : cos_table = 10'd493;
      8'd23  : cos_table = 10'd492;
      8'd24  : cos_table = 10'd490;
      8'd25  : cos_table = 10'd488;
      8'd26  : cos_table = 10'd486;
      8'd27  : cos_table = 10'd484;
      8'd28  : cos_table = 10'd482;
      8'd29  : cos_table = 10'd480;
      8'd30  : cos_table = 10'd478;
      8'd31  : cos_table = 10'd475;
      8'd32  : cos_table = 10'd473;
      8'd33  : cos_table = 10'd471;
      8'd34  : cos_table = 10'd468;
      8'd35  : cos_table = 10'd465;
      8'd36  : cos_table = 10'd463;
      8'd37  : cos_table = 10'd460;
      8'd38  : cos_table = 10'd457;
      8'd39  : cos_table = 10'd454;
      8'd40  : cos_table = 10'd452;
      8'd41  : cos_table = 10'd449;
      8'd42  : cos_table = 10'd445;
      8'd43  : cos_table = 10'd442;
      8'd44  : cos_table = 10'd439;
      8'd45  : cos_table = 10'd436;
      8'd46  : cos_table = 10'd433;
      8'd47  : cos_table = 10'd429;
      8'd48  : cos_table = 10'd426;
      8'd49  : cos_table = 10'd422;
      8'd50  : cos_table = 10'd419;
      8'd51  : cos_table = 10'd415;
      8'd52  : cos_table = 10'd411;
      8'd53  : cos_table = 10'd407;
      8'd54  : cos_table = 10'd404;
      8'd55  : cos_table = 10'd400;
      8'd56  : cos_table = 10'd396;
      8'd57  : cos_table = 10'd392;
      8'd58  : cos_table = 10'd388;
      8'd59  : cos_table = 10'd384;
      8'd60  : cos_table = 10'd379;
      8'd61  : cos_table = 10'd375;
      8'd62  : cos_table = 10'd371;
      8'd63  : cos_table = 10'd366;
      8'd64  : cos_table = 10'd362;
      8'd65  : cos_table = 10'd358;
      8'd66  : cos_table = 10'd353;
      8'd67  : cos_table = 10'd348;
      8'd68  : cos_table = 10'd344;
      8'd69  : cos_table = 10'd339;
      8'd70  : cos_table = 10'd334;
      8'd71  : cos_table = 10'd330;
      8'd72  : cos_table = 10'd325;
      8'd73  : cos_table = 10'd320;
      8'd74  : cos_table = 10'd315;
      8'd75  : cos_table = 10'd310;
      8'd76  : cos_table = 10'd305;
      8'd77  : cos_table = 10'd300;
      8'd78  : cos_table = 10'd295;
      8'd79  : cos_table = 10'd290;
      8'd80  : cos_table = 10'd284;
      8'd81  : cos_table = 10'd279;
      8'd82  : cos_table = 10'd274;
      8'd83  : cos_table = 10'd269;
      8'd84  : cos_table = 10'd263;
      8'd85  : cos_table = 10'd258;
      8'd86  : cos_table = 10'd252;
      8'd87  : cos_table = 10'd247;
      8'd88  : cos_table = 10'd241;
      8'd89  : cos_table = 10'd236;
      8'd90  : cos_table = 10'd230;
      8'd91  : cos_table = 10'd225;
      8'd92  : cos_table = 10'd219;
      8'd93  : cos_table = 10'd213;
      8'd94  : cos_table = 10'd207;
      8'd95  : cos_table = 10'd202;
      8'd96  : cos_table = 10'd196;
      8'd97  : cos_table = 10'd190;
      8'd98  : cos_table = 10'd184;
      8'd99  : cos_table = 10'd178;
      8'd100 : cos_table = 10'd172;
      8'd101 : cos_table = 10'd167;
      8'd102 : cos_table = 10'd161;
      8'd103 : cos_table = 10'd155;
      8'd104 : cos_table = 10'd149;
      8'd105 : cos_table = 10'd143;
      8'd106 : cos_table = 10'd137;
      8'd107 : cos_table = 10'd130;
      8'd108 : cos_table = 10'd124;
      8'd109 : cos_table = 10'd118;
      8'd110 : cos_table = 10'd112;
      8'd111 : cos_table = 10'd106;
      8'd112 : cos_table = 10'd100;
      8'd113 : cos_table = 10'd94;
      8'd114 : cos_table = 10'd88;
      8'd115 : cos_table = 10'd81;
      8'd116 : cos_table = 10'd75;
      8'd117 : cos_table = 10'd69;
      8'd118 : cos_table = 10'd63;
      8'd119 : cos_table = 10'd56;
      8'd120 : cos_table = 10'd50;
      8'd121 : cos_table = 10'd44;
      8'd122 : cos_table = 10'd38;
      8'd123 : cos_table = 10'd31;
      8'd124 : cos_table = 10'd25;
      8'd125 : cos_table = 10'd19;
      8'd126 : cos_table = 10'd13;
      8'd127 : cos_table = 10'd6;
      8'd128 : cos_table = 10'd0;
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
  logic signed [10:0]     c;
  logic signed [10:0]     s;
  logic signed [10:0]     w_i;
  logic signed [10:0]     w_q;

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
  lane_cmul #(.DW(WIDTH), .CW(11), .FRAC(9), .OW(WIDTH)) u_cmul (
    .clk (clk),
    .a   (in_i),
    .b   (in_q),
    .c   (w_i),
    .d   (w_q),
    .re  (out_i),
    .im  (out_q)
  );

endmodule
