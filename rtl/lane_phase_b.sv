// ============================================================================
// lane_phase_b.sv : channel estimate, rotation, interpolation, transform feed
// ============================================================================
module lane_phase_b (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   job_valid,
  output logic                   job_take,
  input  logic                   job_half,
  input  logic [9:0]             job_n_id,
  input  logic [7:0]             job_origin,
  input  logic [2:0][4:0]        job_shift,
  input  logic [30:0]            x2_seed,

  output logic                   idle,
  output logic                   ready,
  input  logic                   start,
  output logic [4:0]             exponent,

  output logic [2:0]             rd_want,
  output logic [2:0][6:0]        rd_addr,
  input  logic [2:0]             rd_take,
  input  logic [2:0]             rd_data_valid,
  input  logic [2:0][63:0]       rd_data,

  output logic signed [11:0]     feed_i,
  output logic signed [11:0]     feed_q,
  output logic                   feed_first,
  output logic                   b_done,
  output logic                   b_done_half
);

  // --------------------------------------------------------------------------
  // Constants and tables
  // --------------------------------------------------------------------------

  // x1 windows at n = 1600, 1720 and 1768
  localparam logic [30:0] X1_SYM1 = 31'h5e485840;
  localparam logic [30:0] X1_SYM2 = 31'h40dbcc52;
  localparam logic [30:0] X1_SYM3 = 31'h28d8e460;

  function automatic logic [10:0] cos_pilot(input logic [7:0] index);
    case (index)
      8'd0   : cos_pilot = 11'd1024;
      8'd1   : cos_pilot = 11'd1024;
      8'd2   : cos_pilot = 11'd1024;
      8'd3   : cos_pilot = 11'd1023;
      8'd4   : cos_pilot = 11'd1023;
      8'd5   : cos_pilot = 11'd1022;
      8'd6   : cos_pilot = 11'd1021;
      8'd7   : cos_pilot = 11'd1020;
      8'd8   : cos_pilot = 11'd1019;
      8'd9   : cos_pilot = 11'd1018;
      8'd10  : cos_pilot = 11'd1016;
      8'd11  : cos_pilot = 11'd1015;
      8'd12  : cos_pilot = 11'd1013;
      8'd13  : cos_pilot = 11'd1011;
      8'd14  : cos_pilot = 11'd1009;
      8'd15  : cos_pilot = 11'd1007;
      8'd16  : cos_pilot = 11'd1004;
      8'd17  : cos_pilot = 11'd1002;
      8'd18  : cos_pilot = 11'd999;
      8'd19  : cos_pilot = 11'd996;
      8'd20  : cos_pilot = 11'd993;
      8'd21  : cos_pilot = 11'd990;
      8'd22  : cos_pilot = 11'd987;
      8'd23  : cos_pilot = 11'd983;
      8'd24  : cos_pilot = 11'd980;
      8'd25  : cos_pilot = 11'd976;
      8'd26  : cos_pilot = 11'd972;
      8'd27  : cos_pilot = 11'd968;
      8'd28  : cos_pilot = 11'd964;
      8'd29  : cos_pilot = 11'd960;
      8'd30  : cos_pilot = 11'd955;
      8'd31  : cos_pilot = 11'd951;
      8'd32  : cos_pilot = 11'd946;
      8'd33  : cos_pilot = 11'd941;
      8'd34  : cos_pilot = 11'd936;
      8'd35  : cos_pilot = 11'd931;
      8'd36  : cos_pilot = 11'd926;
      8'd37  : cos_pilot = 11'd920;
      8'd38  : cos_pilot = 11'd915;
      8'd39  : cos_pilot = 11'd909;
      8'd40  : cos_pilot = 11'd903;
      8'd41  : cos_pilot = 11'd897;
      8'd42  : cos_pilot = 11'd891;
      8'd43  : cos_pilot = 11'd885;
      8'd44  : cos_pilot = 11'd878;
      8'd45  : cos_pilot = 11'd872;
      8'd46  : cos_pilot = 11'd865;
      8'd47  : cos_pilot = 11'd858;
      8'd48  : cos_pilot = 11'd851;
      8'd49  : cos_pilot = 11'd844;
      8'd50  : cos_pilot = 11'd837;
      8'd51  : cos_pilot = 11'd830;
      8'd52  : cos_pilot = 11'd822;
      8'd53  : cos_pilot = 11'd815;
      8'd54  : cos_pilot = 11'd807;
      8'd55  : cos_pilot = 11'd799;
      8'd56  : cos_pilot = 11'd792;
      8'd57  : cos_pilot = 11'd784;
      8'd58  : cos_pilot = 11'd775;
      8'd59  : cos_pilot = 11'd767;
      8'd60  : cos_pilot = 11'd759;
      8'd61  : cos_pilot = 11'd750;
      8'd62  : cos_pilot = 11'd742;
      8'd63  : cos_pilot = 11'd733;
      8'd64  : cos_pilot = 11'd724;
      8'd65  : cos_pilot = 11'd715;
      8'd66  : cos_pilot = 11'd706;
      8'd67  : cos_pilot = 11'd697;
      8'd68  : cos_pilot = 11'd688;
      8'd69  : cos_pilot = 11'd678;
      8'd70  : cos_pilot = 11'd669;
      8'd71  : cos_pilot = 11'd659;
      8'd72  : cos_pilot = 11'd650;
      8'd73  : cos_pilot = 11'd640;
      8'd74  : cos_pilot = 11'd630;
      8'd75  : cos_pilot = 11'd620;
      8'd76  : cos_pilot = 11'd610;
      8'd77  : cos_pilot = 11'd600;
      8'd78  : cos_pilot = 11'd590;
      8'd79  : cos_pilot = 11'd579;
      8'd80  : cos_pilot = 11'd569;
      8'd81  : cos_pilot = 11'd558;
      8'd82  : cos_pilot = 11'd548;
      8'd83  : cos_pilot = 11'd537;
      8'd84  : cos_pilot = 11'd526;
      8'd85  : cos_pilot = 11'd516;
      8'd86  : cos_pilot = 11'd505;
      8'd87  : cos_pilot = 11'd494;
      8'd88  : cos_pilot = 11'd483;
      8'd89  : cos_pilot = 11'd472;
      8'd90  : cos_pilot = 11'd460;
      8'd91  : cos_pilot = 11'd449;
      8'd92  : cos_pilot = 11'd438;
      8'd93  : cos_pilot = 11'd426;
      8'd94  : cos_pilot = 11'd415;
      8'd95  : cos_pilot = 11'd403;
      8'd96  : cos_pilot = 11'd392;
      8'd97  : cos_pilot = 11'd380;
      8'd98  : cos_pilot = 11'd369;
      8'd99  : cos_pilot = 11'd357;
      8'd100 : cos_pilot = 11'd345;
      8'd101 : cos_pilot = 11'd333;
      8'd102 : cos_pilot = 11'd321;
      8'd103 : cos_pilot = 11'd309;
      8'd104 : cos_pilot = 11'd297;
      8'd105 : cos_pilot = 11'd285;
      8'd106 : cos_pilot = 11'd273;
      8'd107 : cos_pilot = 11'd261;
      8'd108 : cos_pilot = 11'd249;
      8'd109 : cos_pilot = 11'd237;
      8'd110 : cos_pilot = 11'd224;
      8'd111 : cos_pilot = 11'd212;
      8'd112 : cos_pilot = 11'd200;
      8'd113 : cos_pilot = 11'd187;
      8'd114 : cos_pilot = 11'd175;
      8'd115 : cos_pilot = 11'd163;
      8'd116 : cos_pilot = 11'd150;
      8'd117 : cos_pilot = 11'd138;
      8'd118 : cos_pilot = 11'd125;
      8'd119 : cos_pilot = 11'd113;
      8'd120 : cos_pilot = 11'd100;
      8'd121 : cos_pilot = 11'd88;
      8'd122 : cos_pilot = 11'd75;
      8'd123 : cos_pilot = 11'd63;
      8'd124 : cos_pilot = 11'd50;
      8'd125 : cos_pilot = 11'd38;
      8'd126 : cos_pilot = 11'd25;
      8'd127 : cos_pilot = 11'd13;
      8'd128 : cos_pilot = 11'd0;
      default : cos_pilot = '0;
    endcase
  endfunction

  function automatic logic [10:0] cos_sss(input logic [7:0] index);
    case (index)
      8'd0   : cos_sss = 11'd1448;
      8'd1   : cos_sss = 11'd1448;
      8'd2   : cos_sss = 11'd1448;
      8'd3   : cos_sss = 11'd1447;
      8'd4   : cos_sss = 11'd1446;
      8'd5   : cos_sss = 11'd1445;
      8'd6   : cos_sss = 11'd1444;
      8'd7   : cos_sss = 11'd1443;
      8'd8   : cos_sss = 11'd1441;
      8'd9   : cos_sss = 11'd1439;
      8'd10  : cos_sss = 11'd1437;
      8'd11  : cos_sss = 11'd1435;
      8'd12  : cos_sss = 11'd1432;
      8'd13  : cos_sss = 11'd1430;
      8'd14  : cos_sss = 11'd1427;
      8'd15  : cos_sss = 11'd1424;
      8'd16  : cos_sss = 11'd1420;
      8'd17  : cos_sss = 11'd1417;
      8'd18  : cos_sss = 11'd1413;
      8'd19  : cos_sss = 11'd1409;
      8'd20  : cos_sss = 11'd1405;
      8'd21  : cos_sss = 11'd1400;
      8'd22  : cos_sss = 11'd1396;
      8'd23  : cos_sss = 11'd1391;
      8'd24  : cos_sss = 11'd1386;
      8'd25  : cos_sss = 11'd1381;
      8'd26  : cos_sss = 11'd1375;
      8'd27  : cos_sss = 11'd1369;
      8'd28  : cos_sss = 11'd1364;
      8'd29  : cos_sss = 11'd1357;
      8'd30  : cos_sss = 11'd1351;
      8'd31  : cos_sss = 11'd1345;
      8'd32  : cos_sss = 11'd1338;
      8'd33  : cos_sss = 11'd1331;
      8'd34  : cos_sss = 11'd1324;
      8'd35  : cos_sss = 11'd1317;
      8'd36  : cos_sss = 11'd1309;
      8'd37  : cos_sss = 11'd1301;
      8'd38  : cos_sss = 11'd1294;
      8'd39  : cos_sss = 11'd1285;
      8'd40  : cos_sss = 11'd1277;
      8'd41  : cos_sss = 11'd1269;
      8'd42  : cos_sss = 11'd1260;
      8'd43  : cos_sss = 11'd1251;
      8'd44  : cos_sss = 11'd1242;
      8'd45  : cos_sss = 11'd1233;
      8'd46  : cos_sss = 11'd1223;
      8'd47  : cos_sss = 11'd1214;
      8'd48  : cos_sss = 11'd1204;
      8'd49  : cos_sss = 11'd1194;
      8'd50  : cos_sss = 11'd1184;
      8'd51  : cos_sss = 11'd1174;
      8'd52  : cos_sss = 11'd1163;
      8'd53  : cos_sss = 11'd1152;
      8'd54  : cos_sss = 11'd1142;
      8'd55  : cos_sss = 11'd1131;
      8'd56  : cos_sss = 11'd1119;
      8'd57  : cos_sss = 11'd1108;
      8'd58  : cos_sss = 11'd1097;
      8'd59  : cos_sss = 11'd1085;
      8'd60  : cos_sss = 11'd1073;
      8'd61  : cos_sss = 11'd1061;
      8'd62  : cos_sss = 11'd1049;
      8'd63  : cos_sss = 11'd1036;
      8'd64  : cos_sss = 11'd1024;
      8'd65  : cos_sss = 11'd1011;
      8'd66  : cos_sss = 11'd999;
      8'd67  : cos_sss = 11'd986;
      8'd68  : cos_sss = 11'd973;
      8'd69  : cos_sss = 11'd959;
      8'd70  : cos_sss = 11'd946;
      8'd71  : cos_sss = 11'd932;
      8'd72  : cos_sss = 11'd919;
      8'd73  : cos_sss = 11'd905;
      8'd74  : cos_sss = 11'd891;
      8'd75  : cos_sss = 11'd877;
      8'd76  : cos_sss = 11'd863;
      8'd77  : cos_sss = 11'd848;
      8'd78  : cos_sss = 11'd834;
      8'd79  : cos_sss = 11'd819;
      8'd80  : cos_sss = 11'd805;
      8'd81  : cos_sss = 11'd790;
      8'd82  : cos_sss = 11'd775;
      8'd83  : cos_sss = 11'd760;
      8'd84  : cos_sss = 11'd745;
      8'd85  : cos_sss = 11'd729;
      8'd86  : cos_sss = 11'd714;
      8'd87  : cos_sss = 11'd698;
      8'd88  : cos_sss = 11'd683;
      8'd89  : cos_sss = 11'd667;
      8'd90  : cos_sss = 11'd651;
      8'd91  : cos_sss = 11'd635;
      8'd92  : cos_sss = 11'd619;
      8'd93  : cos_sss = 11'd603;
      8'd94  : cos_sss = 11'd587;
      8'd95  : cos_sss = 11'd571;
      8'd96  : cos_sss = 11'd554;
      8'd97  : cos_sss = 11'd538;
      8'd98  : cos_sss = 11'd521;
      8'd99  : cos_sss = 11'd505;
      8'd100 : cos_sss = 11'd488;
      8'd101 : cos_sss = 11'd471;
      8'd102 : cos_sss = 11'd454;
      8'd103 : cos_sss = 11'd437;
      8'd104 : cos_sss = 11'd420;
      8'd105 : cos_sss = 11'd403;
      8'd106 : cos_sss = 11'd386;
      8'd107 : cos_sss = 11'd369;
      8'd108 : cos_sss = 11'd352;
      8'd109 : cos_sss = 11'd335;
      8'd110 : cos_sss = 11'd317;
      8'd111 : cos_sss = 11'd300;
      8'd112 : cos_sss = 11'd283;
      8'd113 : cos_sss = 11'd265;
      8'd114 : cos_sss = 11'd248;
      8'd115 : cos_sss = 11'd230;
      8'd116 : cos_sss = 11'd212;
      8'd117 : cos_sss = 11'd195;
      8'd118 : cos_sss = 11'd177;
      8'd119 : cos_sss = 11'd160;
      8'd120 : cos_sss = 11'd142;
      8'd121 : cos_sss = 11'd124;
      8'd122 : cos_sss = 11'd107;
      8'd123 : cos_sss = 11'd89;
      8'd124 : cos_sss = 11'd71;
      8'd125 : cos_sss = 11'd53;
      8'd126 : cos_sss = 11'd36;
      8'd127 : cos_sss = 11'd18;
      8'd128 : cos_sss = 11'd0;
      default : cos_sss = '0;
    endcase
  endfunction

  function automatic logic [30:0] x1_step2(input logic [30:0] s);
    x1_step2 = {s[4] ^ s[1], s[3] ^ s[0], s[30:2]};
  endfunction

  function automatic logic [30:0] x2_step2(input logic [30:0] s);
    x2_step2 = {s[4] ^ s[3] ^ s[2] ^ s[1], s[3] ^ s[2] ^ s[1] ^ s[0], s[30:2]};
  endfunction

  function automatic logic [30:0] x2_step8(input logic [30:0] s);
    x2_step8 = x2_step2(x2_step2(x2_step2(x2_step2(s))));
  endfunction

  // R(x, d) = (4x + 2^(d-1)) >> d is taken in two cycles as (8x >> d),
  // then (that + 1) >> 1 when d is not zero, which gives the same integers
  function automatic logic signed [13:0] rescale_shift(input logic signed [9:0] x, input logic [3:0] d);
    rescale_shift = (14'(x) <<< 3) >>> d;
  endfunction

  function automatic logic signed [11:0] rescale_round(input logic signed [13:0] x, input logic round);
    rescale_round = 12'((15'(x) + 15'(round)) >>> 1);
  endfunction

  // Quarter-wave lookup: {cos, sin} of 2 pi phase / 512
  function automatic logic [23:0] quadrant(input logic [1:0] quarter, input logic [10:0] c,
                                           input logic [10:0] s);
    logic signed [11:0] pc;
    logic signed [11:0] ps;
    pc = $signed({1'b0, c});
    ps = $signed({1'b0, s});
    case (quarter)
      2'd0    : quadrant = {pc, ps};
      2'd1    : quadrant = {-ps, pc};
      2'd2    : quadrant = {-pc, -ps};
      default : quadrant = {ps, -pc};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Job setup
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {IDLE, LOAD, SETUP, READY, FEED} state_t;

  state_t      state;
  logic        feeding;
  logic        half;
  logic [9:0]  n_id;
  logic [1:0]  v;
  logic [7:0]  origin;
  logic [4:0]  shift [3];
  logic [3:0]  delta [3];
  logic [6:0]  setup_step;
  logic [3:0]  count2;
  logic [4:0]  count3;
  logic [6:0]  count_x0;
  logic [6:0]  count_x1;
  logic [8:0]  bc;
  logic [8:0]  offset;
  logic [8:0]  pilot_phase;
  logic [8:0]  pilot_step;
  logic [8:0]  sss_phase;
  logic [19:0] nid_high;
  logic [19:0] nid_low;
  logic [8:0]  nid1;
  logic [1:0]  nid2;
  logic [1:0]  nid_group;
  logic        setup_done;

  assign job_take   = (state == IDLE) && job_valid;
  assign feeding    = (state == FEED);
  assign idle       = (state == IDLE);
  assign ready      = (state == READY);
  assign setup_done = (setup_step >= 7'd5) && (count2 == 4'd0) && (count3 == 5'd0) &&
                      (count_x0 == 7'd0) && (count_x1 == 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      setup_step <= '0;
      bc         <= '0;
    end else begin
      case (state)
        IDLE : begin
          if (job_valid) begin
            state <= LOAD;
          end
        end
        LOAD : begin
          state      <= SETUP;
          setup_step <= '0;
        end
        SETUP : begin
          setup_step <= setup_step + 7'd1;
          if (setup_done) begin
            state <= READY;
          end
        end
        READY : begin
          if (start) begin
            state <= FEED;
            bc    <= '0;
          end
        end
        default : begin
          bc <= bc + 9'd1;
          if (bc == 9'd273) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      half     <= job_half;
      n_id     <= job_n_id;
      v        <= job_n_id[1:0];
      origin   <= job_origin;
      shift[0] <= job_shift[0];
      shift[1] <= job_shift[1];
      shift[2] <= job_shift[2];
    end
  end

  // Exponent, rescale shifts, phase steps, SSS offsets
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      case (setup_step)
        7'd0 : begin
          exponent   <= max3(shift[0], shift[1], shift[2]);
          offset     <= {origin[7], origin} - 9'd8;
        end
        7'd1 : begin
          for (int s = 0; s < 3; s++) begin
            delta[s] <= ((exponent - shift[s]) > 5'd15) ? 4'd15 : 4'(exponent - shift[s]);
          end
          pilot_step  <= offset << 2;
          nid_high    <= 20'(n_id) * 20'd672;
          nid_low     <= 20'(n_id) * 20'd11;
        end
        7'd2 : begin
          nid1 <= 9'((nid_high + nid_low) >> 11);
        end
        7'd3 : begin
          nid2      <= 2'(n_id - 10'(nid1 * 9'd3));
          nid_group <= (nid1 >= 9'd224) ? 2'd2 : ((nid1 >= 9'd112) ? 2'd1 : 2'd0);
        end
        default : begin
        end
      endcase
    end
  end

  function automatic logic [4:0] max3(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic [4:0] m;
    m    = (a > b) ? a : b;
    max3 = (m > c) ? m : c;
  endfunction

  // --------------------------------------------------------------------------
  // DMRS generators of symbols 1, 2, 3
  // --------------------------------------------------------------------------

  logic [30:0] gen_x1 [3];
  logic [30:0] gen_x2 [3];
  logic        gen_step;
  logic        gen_step2;
  logic [5:0]  next_word;

  // The generators step with each pilot pop that carries data; the enables
  // are registered a cycle ahead, as they reach every generator bit.
  assign next_word = 6'((bc - 9'd10) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_step  <= 1'b0;
      gen_step2 <= 1'b0;
    end else begin
      gen_step  <= feeding && (bc[1:0] == 2'd2) && (bc >= 9'd10) && (bc <= 9'd246);
      gen_step2 <= feeding && (bc[1:0] == 2'd2) && (bc >= 9'd10) && (bc <= 9'd246) &&
                   ((next_word < 6'd12) || (next_word >= 6'd48));
    end
  end
  logic        pilot_pop;
  logic [5:0]  pilot_word;
  logic        pilot_data;
  logic        sym2_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      count2 <= '0;
      count3 <= '0;
    end else if (state == LOAD) begin
      count2 <= 4'd15;
      count3 <= 5'd21;
    end else if (state == SETUP) begin
      if (count2 != 4'd0) begin
        count2 <= count2 - 4'd1;
      end
      if (count3 != 5'd0) begin
        count3 <= count3 - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      gen_x1[0] <= X1_SYM1;
      gen_x1[1] <= X1_SYM2;
      gen_x1[2] <= X1_SYM3;
      gen_x2[0] <= x2_seed;
      gen_x2[1] <= x2_seed;
      gen_x2[2] <= x2_seed;
    end else if (state == SETUP) begin
      if (count2 != 4'd0) begin
        gen_x2[1] <= x2_step8(gen_x2[1]);
      end
      if (count3 != 5'd0) begin
        gen_x2[2] <= x2_step8(gen_x2[2]);
      end
    end else if (gen_step) begin
      gen_x1[0] <= x1_step2(gen_x1[0]);
      gen_x2[0] <= x2_step2(gen_x2[0]);
      gen_x1[2] <= x1_step2(gen_x1[2]);
      gen_x2[2] <= x2_step2(gen_x2[2]);
      if (gen_step2) begin
        gen_x1[1] <= x1_step2(gen_x1[1]);
        gen_x2[1] <= x2_step2(gen_x2[1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // SSS generators
  // --------------------------------------------------------------------------

  logic [6:0] sss_x0;
  logic [6:0] sss_x1;
  logic       sss_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_x0 <= '0;
      count_x1 <= '0;
    end else if (state == LOAD) begin
      count_x0 <= '0;
      count_x1 <= '0;
    end else if (state == SETUP) begin
      if (setup_step == 7'd4) begin
        count_x0 <= 7'(4'd15 * nid_group) + 7'(3'd5 * nid2);
        count_x1 <= 7'(nid1 - 9'(7'd112 * nid_group));
      end else begin
        if (count_x0 != 7'd0) begin
          count_x0 <= count_x0 - 7'd1;
        end
        if (count_x1 != 7'd0) begin
          count_x1 <= count_x1 - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      sss_x0 <= 7'b0000001;
      sss_x1 <= 7'b0000001;
    end else if ((state == SETUP) && (setup_step > 7'd4)) begin
      if (count_x0 != 7'd0) begin
        sss_x0 <= {sss_x0[4] ^ sss_x0[0], sss_x0[6:1]};
      end
      if (count_x1 != 7'd0) begin
        sss_x1 <= {sss_x1[1] ^ sss_x1[0], sss_x1[6:1]};
      end
    end else if (sss_step) begin
      sss_x0 <= {sss_x0[4] ^ sss_x0[0], sss_x0[6:1]};
      sss_x1 <= {sss_x1[1] ^ sss_x1[0], sss_x1[6:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Read schedule
  // --------------------------------------------------------------------------

  logic       dmrs_issue;
  logic [5:0] dmrs_issue_word;
  logic       sss_issue;
  logic [5:0] sss_issue_word;

  // Issue flags are registered a cycle ahead, as they load the addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      dmrs_issue <= 1'b0;
      sss_issue  <= 1'b0;
    end else begin
      dmrs_issue <= ((state == READY) && start) ||
                    (feeding && (bc[1:0] == 2'd3) && (bc < 9'd239));
      sss_issue  <= feeding && (bc[1:0] == 2'd0) && (bc >= 9'd64) && (bc <= 9'd188);
    end
  end

  assign dmrs_issue_word = bc[7:2];
  assign sss_issue_word  = 6'((bc - 9'd9) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_want <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        if (rd_take[m]) begin
          rd_want[m] <= 1'b0;
        end
      end
      if (dmrs_issue) begin
        rd_want[0] <= 1'b1;
        rd_want[2] <= 1'b1;
        if ((dmrs_issue_word < 6'd12) || (dmrs_issue_word >= 6'd48)) begin
          rd_want[1] <= 1'b1;
        end
      end
      if (sss_issue) begin
        rd_want[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dmrs_issue) begin
      rd_addr[0] <= {half, dmrs_issue_word};
      rd_addr[2] <= {half, dmrs_issue_word};
      if ((dmrs_issue_word < 6'd12) || (dmrs_issue_word >= 6'd48)) begin
        rd_addr[1] <= {half, dmrs_issue_word};
      end
    end
    if (sss_issue) begin
      rd_addr[1] <= {half, sss_issue_word};
    end
  end

  // --------------------------------------------------------------------------
  // Read data queues, two words each
  // --------------------------------------------------------------------------

  // Macros 0 and 2 are popped together, so they share a read pointer
  logic [15:0] queue0 [2];
  logic [15:0] queue2 [2];
  logic [63:0] queue1 [2];
  logic [15:0] queue1_lane [2];
  logic        wr0;
  logic        wr1;
  logic        wr2;
  logic        rd02;
  logic        rd1;
  logic        pop02;
  logic        pop1;
  logic        sss_pop;
  logic [63:0] sss_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr0  <= 1'b0;
      wr1  <= 1'b0;
      wr2  <= 1'b0;
      rd02 <= 1'b0;
      rd1  <= 1'b0;
    end else begin
      wr0  <= wr0 ^ rd_data_valid[0];
      wr1  <= wr1 ^ rd_data_valid[1];
      wr2  <= wr2 ^ rd_data_valid[2];
      rd02 <= rd02 ^ pop02;
      rd1  <= rd1 ^ pop1;
    end
  end

  // Occupancy, for the checks below
  logic [1:0] fill0;
  logic [1:0] fill1;
  logic [1:0] fill2;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill0 <= '0;
      fill1 <= '0;
      fill2 <= '0;
    end else begin
      fill0 <= fill0 + 2'(rd_data_valid[0]) - 2'(pop02);
      fill1 <= fill1 + 2'(rd_data_valid[1]) - 2'(pop1);
      fill2 <= fill2 + 2'(rd_data_valid[2]) - 2'(pop02);
    end
  end

  // A word must be in its queue when the schedule takes it, and a queue of
  // two must never take a third.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop02 && ((fill0 == 2'd0) || (fill2 == 2'd0))));
      assert (!(pop1 && (fill1 == 2'd0)));
      assert (!(pilot_pop && pilot_data && sym2_word && sss_pop));
      assert (!((fill0 == 2'd2) && rd_data_valid[0] && !pop02));
      assert (!((fill1 == 2'd2) && rd_data_valid[1] && !pop1));
      assert (!((fill2 == 2'd2) && rd_data_valid[2] && !pop02));
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid[0]) begin
      queue0[wr0] <= rd_data[0][16 * v +: 16];
    end
    if (rd_data_valid[1]) begin
      queue1[wr1]      <= rd_data[1];
      queue1_lane[wr1] <= rd_data[1][16 * v +: 16];
    end
    if (rd_data_valid[2]) begin
      queue2[wr2] <= rd_data[2][16 * v +: 16];
    end
  end

  logic sss_en;
  logic sss_clk;

  always_ff @(posedge clk) begin
    sss_en <= feeding && (bc[1:0] == 2'd1) && (bc >= 9'd77) && (bc <= 9'd201);
  end

  clock_gate u_sss_gate (
    .clk     (clk),
    .enable  (sss_en),
    .scan_en (scan_en),
    .gclk    (sss_clk)
  );

  always_ff @(posedge sss_clk) begin
    sss_word <= queue1[rd1];
  end

  // --------------------------------------------------------------------------
  // Pilot pipeline, one word every four cycles
  // --------------------------------------------------------------------------

  // Word w: pop at 4w + 11, LS at 12, shift at 13, round at 14, partial sum
  // at 15, pilot at 16, products in at 17 to 20, rotated pilot into the
  // window at 23.
  logic [7:0]         pilot_bc;
  logic [15:0]        pop_re [3];
  logic [1:0]         pop_seq [3];
  logic               pop_sym2;
  logic signed [9:0]  z_i [3];
  logic signed [9:0]  z_q [3];
  logic signed [13:0] zs_i [3];
  logic signed [13:0] zs_q [3];
  logic signed [11:0] zr_i [3];
  logic signed [11:0] zr_q [3];
  logic               mid_1;
  logic               mid_2;
  logic               mid_3;
  logic               mid_4;
  logic signed [13:0] pilot_i;
  logic signed [13:0] pilot_q;
  logic signed [11:0] pilot_c;
  logic signed [11:0] pilot_s;
  logic signed [13:0] op_a [4];
  logic signed [11:0] op_b [4];
  logic signed [25:0] mul_p;
  logic signed [25:0] acc_i;
  logic signed [25:0] acc_q;
  logic [1:0]         prod_seq;
  logic               pilot_round;
  logic signed [13:0] win_prev_i;
  logic signed [13:0] win_prev_q;
  logic signed [13:0] win_cur_i;
  logic signed [13:0] win_cur_q;
  logic signed [13:0] win_next_i;
  logic signed [13:0] win_next_q;
  logic [15:0]        re_sym [3];

  assign pilot_bc   = 8'(bc - 9'd11);
  assign pilot_pop  = feeding && (pilot_bc[1:0] == 2'd0) && (bc >= 9'd11) && (bc <= 9'd251);
  assign pilot_word = pilot_bc[7:2];
  assign pilot_data = (bc <= 9'd247);
  assign sym2_word  = (pilot_word < 6'd12) || (pilot_word >= 6'd48);
  assign pop02      = pilot_pop && pilot_data;
  assign pop1       = (pilot_pop && pilot_data && sym2_word) || sss_pop;

  assign re_sym[0] = queue0[rd02];
  assign re_sym[1] = queue1_lane[rd1];
  assign re_sym[2] = queue2[rd02];

  logic pop_en;
  logic pop_clk;

  always_ff @(posedge clk) begin
    pop_en <= feeding && (bc[1:0] == 2'd2) && (bc >= 9'd10) && (bc <= 9'd250);
  end

  clock_gate u_pop_gate (
    .clk     (clk),
    .enable  (pop_en),
    .scan_en (scan_en),
    .gclk    (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    for (int s = 0; s < 3; s++) begin
      pop_re[s]  <= (pilot_data && ((s != 1) || sym2_word)) ? re_sym[s] : 16'd0;
      pop_seq[s] <= {gen_x1[s][1] ^ gen_x2[s][1], gen_x1[s][0] ^ gen_x2[s][0]};
    end
    pop_sym2 <= sym2_word;
  end

  // LS estimate times 4 sqrt(2): z = RE (a - jb)
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      logic signed [7:0] re_i;
      logic signed [7:0] re_q;
      re_i = pop_re[s][7:0];
      re_q = pop_re[s][15:8];
      z_i[s] <= (pop_seq[s][0] ? -10'(re_i) : 10'(re_i)) + (pop_seq[s][1] ? -10'(re_q) : 10'(re_q));
      z_q[s] <= (pop_seq[s][0] ? -10'(re_q) : 10'(re_q)) - (pop_seq[s][1] ? -10'(re_i) : 10'(re_i));
    end
    mid_1 <= !pop_sym2;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      zs_i[s] <= rescale_shift(z_i[s], delta[s]);
      zs_q[s] <= rescale_shift(z_q[s], delta[s]);
      zr_i[s] <= rescale_round(zs_i[s], delta[s] != 4'd0);
      zr_q[s] <= rescale_round(zs_q[s], delta[s] != 4'd0);
    end
    mid_2 <= mid_1;
    mid_3 <= mid_2;
    mid_4 <= mid_3;
  end

  logic [10:0] pilot_mag_c;
  logic [10:0] pilot_mag_s;
  logic [1:0]  pilot_quarter;

  always_ff @(posedge clk) begin
    if (bc[1:0] == 2'd2) begin
      pilot_mag_c   <= cos_pilot({1'b0, pilot_phase[6:0]});
      pilot_mag_s   <= cos_pilot(8'd128 - {1'b0, pilot_phase[6:0]});
      pilot_quarter <= pilot_phase[8:7];
    end
  end

  logic signed [13:0] sum13_i;
  logic signed [13:0] sum13_q;
  logic signed [13:0] twice2_i;
  logic signed [13:0] twice2_q;

  always_ff @(posedge clk) begin
    sum13_i  <= 14'(zr_i[0]) + 14'(zr_i[2]);
    sum13_q  <= 14'(zr_q[0]) + 14'(zr_q[2]);
    twice2_i <= 14'(zr_i[1]) <<< 1;
    twice2_q <= 14'(zr_q[1]) <<< 1;
    {pilot_c, pilot_s} <= quadrant(pilot_quarter, pilot_mag_c, pilot_mag_s);
  end

  assign pilot_i = mid_4 ? (sum13_i <<< 1) : (sum13_i + twice2_i);
  assign pilot_q = mid_4 ? (sum13_q <<< 1) : (sum13_q + twice2_q);

  // The four products of a pilot, one a cycle from 4w + 17
  always_ff @(posedge clk) begin
    if (bc[1:0] == 2'd0) begin
      op_a[0] <= pilot_i;
      op_a[1] <= pilot_q;
      op_a[2] <= pilot_i;
      op_a[3] <= pilot_q;
      op_b[0] <= pilot_c;
      op_b[1] <= pilot_s;
      op_b[2] <= pilot_s;
      op_b[3] <= pilot_c;
    end else begin
      for (int i = 0; i < 3; i++) begin
        op_a[i] <= op_a[i + 1];
        op_b[i] <= op_b[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SETUP) && (setup_step == 7'd1)) begin
      pilot_phase <= 9'(offset * 9'(v));
    end else if (feeding && (bc[1:0] == 2'd3) && (bc >= 9'd15)) begin
      pilot_phase <= pilot_phase + pilot_step;
    end
  end

  lane_mul #(.AW(14), .BW(12)) u_pilot_mul (
    .clk     (clk),
    .a       (op_a[0]),
    .b       (op_b[0]),
    .product (mul_p)
  );

  assign prod_seq    = 2'(bc + 9'd1);
  assign pilot_round = feeding && (bc[1:0] == 2'd3) && (bc >= 9'd23) && (bc <= 9'd263);

  always_ff @(posedge clk) begin
    case (prod_seq)
      2'd0    : acc_i <= mul_p;
      2'd1    : acc_i <= acc_i - mul_p;
      2'd2    : acc_q <= mul_p;
      default : acc_q <= acc_q + mul_p;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pilot_round) begin
      win_prev_i <= win_cur_i;
      win_prev_q <= win_cur_q;
      win_cur_i  <= win_next_i;
      win_cur_q  <= win_next_q;
      win_next_i <= 14'((acc_i + 26'sd512) >>> 10);
      win_next_q <= 14'((acc_q + 26'sd512) >>> 10);
    end
  end

  // --------------------------------------------------------------------------
  // SSS pipeline, one subcarrier a cycle
  // --------------------------------------------------------------------------

  // Subcarrier k: select and sign at k + 23, shift at 24, round at 25, one
  // cycle of delay, rotated value ready for the combination at k + 30. The
  // SSS word is popped at 4w + 22 because a later pop would meet the DMRS
  // pop of word 48 on the same queue.
  logic [7:0]         sss_k;
  logic               sss_run;
  logic               sss_valid;
  logic signed [8:0]  sss_i;
  logic signed [8:0]  sss_q;
  logic signed [13:0] sss_si;
  logic signed [13:0] sss_sq;
  logic signed [11:0] sss_ri;
  logic signed [11:0] sss_rq;
  logic signed [11:0] sss_c;
  logic signed [11:0] sss_s;
  logic signed [13:0] sss_out_i;
  logic signed [13:0] sss_out_q;
  logic [15:0]        sss_re;

  assign sss_pop   = feeding && (bc[1:0] == 2'd2) && (bc >= 9'd78) && (bc <= 9'd202);
  assign sss_k     = 8'(bc - 9'd23);
  assign sss_run   = feeding && (bc >= 9'd79) && (bc <= 9'd206);
  assign sss_valid = sss_run && (sss_k <= 8'd182);
  assign sss_step  = sss_valid;
  assign sss_re    = sss_word[16 * sss_k[1:0] +: 16];

  always_ff @(posedge clk) begin
    logic signed [7:0] re_i;
    logic signed [7:0] re_q;
    re_i = sss_re[7:0];
    re_q = sss_re[15:8];
    if (sss_x0[0] ^ sss_x1[0]) begin
      sss_i <= -9'(re_i);
      sss_q <= -9'(re_q);
    end else begin
      sss_i <= 9'(re_i);
      sss_q <= 9'(re_q);
    end
  end

  logic [10:0] sss_mag_c;
  logic [10:0] sss_mag_s;
  logic [1:0]  sss_quarter;

  always_ff @(posedge clk) begin
    sss_si         <= rescale_shift(10'(sss_i), delta[1]);
    sss_sq         <= rescale_shift(10'(sss_q), delta[1]);
    sss_ri         <= rescale_round(sss_si, delta[1] != 4'd0);
    sss_rq         <= rescale_round(sss_sq, delta[1] != 4'd0);
    sss_mag_c      <= cos_sss({1'b0, sss_phase[6:0]});
    sss_mag_s      <= cos_sss(8'd128 - {1'b0, sss_phase[6:0]});
    sss_quarter    <= sss_phase[8:7];
    {sss_c, sss_s} <= quadrant(sss_quarter, sss_mag_c, sss_mag_s);
  end

  always_ff @(posedge clk) begin
    if ((state == SETUP) && (setup_step == 7'd1)) begin
      sss_phase <= (offset << 6) - (offset << 3);
    end else if (feeding && (bc >= 9'd80) && (bc <= 9'd207)) begin
      sss_phase <= sss_phase + offset;
    end
  end

  logic signed [11:0] sss_ri_d;
  logic signed [11:0] sss_rq_d;
  logic signed [11:0] sss_c_d;
  logic signed [11:0] sss_s_d;

  always_ff @(posedge clk) begin
    sss_ri_d <= sss_ri;
    sss_rq_d <= sss_rq;
    sss_c_d  <= sss_c;
    sss_s_d  <= sss_s;
  end

  // Rotated SSS estimate, ready three cycles after its inputs
  lane_cmul #(.DW(12), .CW(12), .FRAC(8), .OW(14)) u_sss_rotate (
    .clk (clk),
    .a   (sss_ri_d),
    .b   (sss_rq_d),
    .c   (sss_c_d),
    .d   (sss_s_d),
    .re  (sss_out_i),
    .im  (sss_out_q)
  );

  // --------------------------------------------------------------------------
  // Interpolation, combination, taper
  // --------------------------------------------------------------------------

  // Subcarrier k: pilots chosen at k + 28, interpolated at 29, combined at
  // 30, tapered at 31, rounded at 32, at the transform input at k + 33.
  logic [7:0]         out_k;
  logic               out_valid_0;
  logic [1:0]         lane_pos;
  logic [5:0]         word_pos;
  logic signed [13:0] brk_a_i;
  logic signed [13:0] brk_a_q;
  logic signed [13:0] brk_b_i;
  logic signed [13:0] brk_b_q;
  logic [1:0]         weight;
  logic signed [14:0] sel_sum_i;
  logic signed [14:0] sel_sum_q;
  logic signed [14:0] sel_dif_i;
  logic signed [14:0] sel_dif_q;
  logic [1:0]         sel_weight;
  logic signed [15:0] interp_i;
  logic signed [15:0] interp_q;
  logic [7:0]         k_0;
  logic [7:0]         k_1;
  logic [7:0]         k_2;
  logic [7:0]         k_3;
  logic               valid_0;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic signed [16:0] comb_i;
  logic signed [16:0] comb_q;
  logic signed [16:0] base_i;
  logic signed [16:0] base_q;
  logic [4:0]         taper;
  logic signed [21:0] taper_i;
  logic signed [21:0] taper_q;
  logic signed [21:0] round_i;
  logic signed [21:0] round_q;

  assign out_k       = 8'(bc - 9'd28);
  assign out_valid_0 = feeding && (bc >= 9'd28) && (bc <= 9'd267);
  assign lane_pos    = out_k[1:0];
  assign word_pos    = out_k[7:2];

  always_comb begin
    if (lane_pos >= v) begin
      brk_a_i = win_cur_i;
      brk_a_q = win_cur_q;
      brk_b_i = win_next_i;
      brk_b_q = win_next_q;
      weight  = lane_pos - v;
      if (word_pos == 6'd59) begin
        weight = 2'd0;
      end
    end else begin
      brk_a_i = win_prev_i;
      brk_a_q = win_prev_q;
      brk_b_i = win_cur_i;
      brk_b_q = win_cur_q;
      weight  = lane_pos - v;
      if (word_pos == 6'd0) begin
        brk_a_i = win_cur_i;
        brk_a_q = win_cur_q;
        weight  = 2'd0;
      end
    end
  end

  // (4 - j) A + j B = 2 (A + B) + (2 - j)(A - B)
  always_ff @(posedge clk) begin
    sel_sum_i  <= 15'(brk_a_i) + 15'(brk_b_i);
    sel_sum_q  <= 15'(brk_a_q) + 15'(brk_b_q);
    sel_dif_i  <= 15'(brk_a_i) - 15'(brk_b_i);
    sel_dif_q  <= 15'(brk_a_q) - 15'(brk_b_q);
    sel_weight <= weight;
    k_0        <= out_k;
    valid_0    <= out_valid_0;
  end

  always_ff @(posedge clk) begin
    case (sel_weight)
      2'd0    : begin
        interp_i <= (16'(sel_sum_i) <<< 1) + (16'(sel_dif_i) <<< 1);
        interp_q <= (16'(sel_sum_q) <<< 1) + (16'(sel_dif_q) <<< 1);
      end
      2'd1    : begin
        interp_i <= (16'(sel_sum_i) <<< 1) + 16'(sel_dif_i);
        interp_q <= (16'(sel_sum_q) <<< 1) + 16'(sel_dif_q);
      end
      2'd2    : begin
        interp_i <= 16'(sel_sum_i) <<< 1;
        interp_q <= 16'(sel_sum_q) <<< 1;
      end
      default : begin
        interp_i <= (16'(sel_sum_i) <<< 1) - 16'(sel_dif_i);
        interp_q <= (16'(sel_sum_q) <<< 1) - 16'(sel_dif_q);
      end
    endcase
    k_1     <= k_0;
    valid_1 <= valid_0;
  end

  // The SSS band is taken as 32 D + a (4 S' - D), with a the taper, so that
  // its weight ramps in over eight subcarriers at each edge. The Q component
  // is negated here, so the transform sees the conjugate.
  always_ff @(posedge clk) begin
    if ((k_1 >= 8'd56) && (k_1 <= 8'd182)) begin
      comb_i <= (17'(sss_out_i) <<< 2) - 17'(interp_i);
      comb_q <= 17'(interp_q) - (17'(sss_out_q) <<< 2);
      base_i <= 17'(interp_i);
      base_q <= -17'(interp_q);
    end else begin
      comb_i <= 17'(interp_i) <<< 1;
      comb_q <= -(17'(interp_q) <<< 1);
      base_i <= '0;
      base_q <= '0;
    end
    k_2     <= k_1;
    valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    if (k_1 < 8'd8) begin
      taper <= {k_1[3:0], 1'b1};
    end else if (k_1 > 8'd231) begin
      taper <= {4'(8'd239 - k_1), 1'b1};
    end else if ((k_1 >= 8'd56) && (k_1 < 8'd64)) begin
      taper <= {1'b0, k_1[2:0], 1'b1};
    end else if ((k_1 > 8'd174) && (k_1 <= 8'd182)) begin
      taper <= {4'(8'd182 - k_1), 1'b1};
    end else begin
      taper <= 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    taper_i <= 22'(comb_i) * $signed({1'b0, taper}) + (22'(base_i) <<< 5);
    taper_q <= 22'(comb_q) * $signed({1'b0, taper}) + (22'(base_q) <<< 5);
    k_3     <= k_2;
    valid_3 <= valid_2;
  end

  // Rounding by +127 on the negated Q matches negating the rounded value
  assign round_i = (taper_i + 22'sd128) >>> 8;
  assign round_q = (taper_q + 22'sd127) >>> 8;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      feed_i <= clip(round_i);
      feed_q <= clip(round_q);
    end else begin
      feed_i <= '0;
      feed_q <= '0;
    end
  end

  function automatic logic signed [11:0] clip(input logic signed [21:0] x);
    if (x > 22'sd2047) begin
      clip = 12'sd2047;
    end else if (x < -22'sd2047) begin
      clip = -12'sd2047;
    end else begin
      clip = 12'(x);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_first  <= 1'b0;
      b_done      <= 1'b0;
      b_done_half <= 1'b0;
    end else begin
      feed_first  <= valid_3 && (k_3 == 8'd0);
      b_done      <= feeding && (bc == 9'd247);
      b_done_half <= half;
    end
  end

endmodule
