// ============================================================================
// lane_phase_c.sv : power, noise, RSRP, first path and result beats
// ============================================================================
module lane_phase_c
  import ssbm_pkg::*;
(
  input  logic               clk,
  input  logic               frame_clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [8:0]         t,
  input  logic signed [15:0] h_i,
  input  logic signed [15:0] h_q,

  input  logic               job_valid,
  input  logic [1:0]         job_tag,

  output logic [1:0]         end_tag,
  input  logic [4:0]         end_exponent,
  input  logic [9:0]         end_threshold,
  output logic [1:0]         head_tag,
  input  lane_result_t       head_info,

  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_last,
  output logic [127:0]       out_data,
  output logic               sent
);

  // round(16 log2(128 G_T)), round(16 log2(512 x 229.3125)) - 32,
  // round(256 G_S / (128 G_T)) with the gain correction in G_S
  localparam logic [9:0]  C_TAIL = 10'd190;
  localparam logic [9:0]  C_RSRP = 10'd237;
  localparam logic [11:0] R_SPAN = 12'd540;

  // 16 log2(128), the first path's least ratio to the span peak
  localparam logic [9:0]  C_PEAK = 10'd112;

  function automatic logic signed [11:0] span_gain(input logic [4:0] group);
    case (group)
      5'd0  : span_gain = -12'sd93;
      5'd1  : span_gain = -12'sd93;
      5'd2  : span_gain = -12'sd93;
      5'd3  : span_gain = -12'sd93;
      5'd4  : span_gain = -12'sd94;
      5'd5  : span_gain = -12'sd94;
      5'd6  : span_gain = -12'sd94;
      5'd7  : span_gain = -12'sd94;
      5'd8  : span_gain = -12'sd95;
      5'd9  : span_gain = -12'sd95;
      5'd10 : span_gain = -12'sd95;
      5'd11 : span_gain = -12'sd96;
      5'd12 : span_gain = -12'sd96;
      5'd13 : span_gain = -12'sd97;
      5'd14 : span_gain = -12'sd97;
      5'd15 : span_gain = -12'sd97;
      5'd16 : span_gain = -12'sd97;
      5'd17 : span_gain = -12'sd98;
      default : span_gain = -12'sd98;
    endcase
  endfunction

  // round(256 / g(n)) for span bin n, indexed by n mod 128
  function automatic logic [9:0] correction(input logic [6:0] r);
    case (r)
      7'd0   : correction = 10'd256;
      7'd1   : correction = 10'd256;
      7'd2   : correction = 10'd256;
      7'd3   : correction = 10'd257;
      7'd4   : correction = 10'd257;
      7'd5   : correction = 10'd258;
      7'd6   : correction = 10'd259;
      7'd7   : correction = 10'd260;
      7'd8   : correction = 10'd261;
      7'd9   : correction = 10'd262;
      7'd10  : correction = 10'd263;
      7'd11  : correction = 10'd265;
      7'd12  : correction = 10'd267;
      7'd13  : correction = 10'd268;
      7'd14  : correction = 10'd270;
      7'd15  : correction = 10'd273;
      7'd16  : correction = 10'd275;
      7'd17  : correction = 10'd278;
      7'd18  : correction = 10'd280;
      7'd19  : correction = 10'd283;
      7'd20  : correction = 10'd286;
      7'd21  : correction = 10'd290;
      7'd22  : correction = 10'd293;
      7'd23  : correction = 10'd297;
      7'd24  : correction = 10'd301;
      7'd25  : correction = 10'd305;
      7'd26  : correction = 10'd309;
      7'd27  : correction = 10'd314;
      7'd28  : correction = 10'd319;
      7'd29  : correction = 10'd324;
      7'd30  : correction = 10'd329;
      7'd31  : correction = 10'd335;
      7'd32  : correction = 10'd341;
      7'd33  : correction = 10'd347;
      7'd34  : correction = 10'd353;
      7'd35  : correction = 10'd360;
      7'd36  : correction = 10'd367;
      7'd37  : correction = 10'd375;
      7'd38  : correction = 10'd382;
      7'd39  : correction = 10'd391;
      7'd40  : correction = 10'd399;
      7'd41  : correction = 10'd408;
      7'd42  : correction = 10'd418;
      7'd43  : correction = 10'd427;
      7'd44  : correction = 10'd438;
      7'd45  : correction = 10'd448;
      7'd46  : correction = 10'd460;
      7'd47  : correction = 10'd472;
      7'd48  : correction = 10'd484;
      7'd49  : correction = 10'd497;
      7'd50  : correction = 10'd510;
      7'd51  : correction = 10'd524;
      7'd52  : correction = 10'd539;
      7'd53  : correction = 10'd554;
      7'd54  : correction = 10'd570;
      7'd55  : correction = 10'd587;
      7'd56  : correction = 10'd605;
      7'd57  : correction = 10'd623;
      7'd58  : correction = 10'd642;
      7'd59  : correction = 10'd662;
      7'd60  : correction = 10'd683;
      7'd61  : correction = 10'd705;
      7'd62  : correction = 10'd728;
      7'd63  : correction = 10'd752;
      7'd64  : correction = 10'd777;
      7'd65  : correction = 10'd803;
      7'd66  : correction = 10'd830;
      7'd67  : correction = 10'd858;
      7'd68  : correction = 10'd888;
      7'd69  : correction = 10'd918;
      7'd70  : correction = 10'd950;
      7'd71  : correction = 10'd984;
      7'd72  : correction = 10'd605;
      7'd73  : correction = 10'd587;
      7'd74  : correction = 10'd570;
      7'd75  : correction = 10'd554;
      7'd76  : correction = 10'd539;
      7'd77  : correction = 10'd524;
      7'd78  : correction = 10'd510;
      7'd79  : correction = 10'd497;
      7'd80  : correction = 10'd484;
      7'd81  : correction = 10'd472;
      7'd82  : correction = 10'd460;
      7'd83  : correction = 10'd448;
      7'd84  : correction = 10'd438;
      7'd85  : correction = 10'd427;
      7'd86  : correction = 10'd418;
      7'd87  : correction = 10'd408;
      7'd88  : correction = 10'd399;
      7'd89  : correction = 10'd391;
      7'd90  : correction = 10'd382;
      7'd91  : correction = 10'd375;
      7'd92  : correction = 10'd367;
      7'd93  : correction = 10'd360;
      7'd94  : correction = 10'd353;
      7'd95  : correction = 10'd347;
      7'd96  : correction = 10'd341;
      7'd97  : correction = 10'd335;
      7'd98  : correction = 10'd329;
      7'd99  : correction = 10'd324;
      7'd100 : correction = 10'd319;
      7'd101 : correction = 10'd314;
      7'd102 : correction = 10'd309;
      7'd103 : correction = 10'd305;
      7'd104 : correction = 10'd301;
      7'd105 : correction = 10'd297;
      7'd106 : correction = 10'd293;
      7'd107 : correction = 10'd290;
      7'd108 : correction = 10'd286;
      7'd109 : correction = 10'd283;
      7'd110 : correction = 10'd280;
      7'd111 : correction = 10'd278;
      7'd112 : correction = 10'd275;
      7'd113 : correction = 10'd273;
      7'd114 : correction = 10'd270;
      7'd115 : correction = 10'd268;
      7'd116 : correction = 10'd267;
      7'd117 : correction = 10'd265;
      7'd118 : correction = 10'd263;
      7'd119 : correction = 10'd262;
      7'd120 : correction = 10'd261;
      7'd121 : correction = 10'd260;
      7'd122 : correction = 10'd259;
      7'd123 : correction = 10'd258;
      7'd124 : correction = 10'd257;
      7'd125 : correction = 10'd257;
      7'd126 : correction = 10'd256;
      7'd127 : correction = 10'd256;
      default : correction = 10'd256;
    endcase
  endfunction

  function automatic logic [5:0] top_bit(input logic [38:0] x);
    top_bit = '0;
    for (int i = 0; i < 39; i++) begin
      if (x[i]) begin
        top_bit = 6'(i);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Power of each output: squares of both halves of each component
  // --------------------------------------------------------------------------

  logic [8:0]         t_0;
  logic [8:0]         t_1;
  logic [8:0]         t_2;
  logic [8:0]         u_1;
  logic [8:0]         u_2;
  logic [8:0]         u_3;
  logic signed [15:0] h_i_0;
  logic signed [15:0] h_q_0;
  logic [15:0]        hh_i;
  logic [15:0]        hh_q;
  logic signed [16:0] hl_i;
  logic signed [16:0] hl_q;
  logic [15:0]        ll_i;
  logic [15:0]        ll_q;
  logic [31:0]        power;

  always_ff @(posedge frame_clk) begin
    h_i_0 <= h_i;
    h_q_0 <= h_q;
    t_0   <= t;
    t_1   <= t_0;
    t_2   <= t_1;
    u_1   <= t_2;
    u_2   <= u_1;
    u_3   <= u_2;
  end

  // x^2 = hi^2 2^16 + 2 hi lo 2^8 + lo^2, hi signed, lo unsigned
  logic signed [7:0] high_i;
  logic signed [7:0] high_q;
  logic signed [8:0] low_i;
  logic signed [8:0] low_q;

  assign high_i = h_i_0[15:8];
  assign high_q = h_q_0[15:8];
  assign low_i  = {1'b0, h_i_0[7:0]};
  assign low_q  = {1'b0, h_q_0[7:0]};

  always_ff @(posedge frame_clk) begin
    hh_i <= 16'(high_i * high_i);
    hh_q <= 16'(high_q * high_q);
    hl_i <= high_i * low_i;
    hl_q <= high_q * low_q;
    ll_i <= h_i_0[7:0] * h_i_0[7:0];
    ll_q <= h_q_0[7:0] * h_q_0[7:0];
  end

  // power lines up with t_2
  always_ff @(posedge frame_clk) begin
    power <= ({16'(hh_i) + 16'(hh_q), 16'd0}) + (32'(hl_i) <<< 9) + (32'(hl_q) <<< 9) +
             32'(ll_i) + 32'(ll_q);
  end

  // --------------------------------------------------------------------------
  // Gain correction of the span bins, 4 Pc = P round(256 / g(n))
  // --------------------------------------------------------------------------

  // The other bins pass as P. Pc lines up with u_2, and every step below
  // works on the corrected stream.
  logic [6:0]         r_t1;
  logic               span_t1;
  logic [10:0]        gain_2;
  /* verilator lint_off UNUSEDSIGNAL */
  // P C / 1024 stays below P, so 32 bits hold it
  logic signed [44:0] corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        power_c;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      r_t1[i] = t_1[8 - i];
    end
  end

  assign span_t1 = ((t_1[1:0] == 2'd0) && (r_t1 <= 7'd71)) || ((t_1[1:0] == 2'd3) && (r_t1 >= 7'd72));

  always_ff @(posedge frame_clk) begin
    gain_2 <= span_t1 ? {1'b0, correction(r_t1)} : 11'd1024;
  end

  lane_mul #(.AW(33), .BW(12)) u_correct (
    .clk     (frame_clk),
    .a       ($signed({1'b0, power})),
    .b       ($signed({1'b0, gain_2})),
    .product (corrected)
  );

  assign power_c = corrected[41:10];

  // --------------------------------------------------------------------------
  // Job of the stream that starts at u_2 = 0, and the one that ended
  // --------------------------------------------------------------------------

  // The job tag also names the span store bank of the job
  logic               first_2;
  logic               stream_valid;
  logic [1:0]         stream_tag;
  logic               active_2;
  logic [1:0]         bank_2;
  logic               prev_valid;
  logic [1:0]         prev_tag;

  always_ff @(posedge frame_clk) begin
    first_2 <= (u_1 == 9'd0);
  end

  assign active_2 = first_2 ? job_valid : stream_valid;
  assign bank_2   = first_2 ? job_tag : stream_tag;

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      prev_valid   <= 1'b0;
    end else if (first_2) begin
      stream_valid <= job_valid;
      prev_valid   <= stream_valid;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (first_2) begin
      stream_tag <= job_tag;
      prev_tag   <= stream_tag;
    end
  end

  // Bin n = bitrev9(t); r = n mod 128 = bitrev7(t[8:2]). The classes are
  // decoded a cycle early, as they gate wide sums.
  logic [6:0] r_1;
  logic       window_pos;
  logic       tail_pos;
  logic       span_pos;
  logic       edge_pos;
  logic       window_2;
  logic       tail_2;
  logic       span_2;
  logic       edge_2;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      r_1[i] = u_1[8 - i];
    end
  end

  always_ff @(posedge frame_clk) begin
    window_pos <= (u_1[2:0] == 3'd0);
    tail_pos   <= ((u_1[1:0] == 2'b00) && (r_1 >= 7'd112)) ||
                  ((u_1[1:0] == 2'b10) && ((r_1 < 7'd8) || (r_1 >= 7'd80))) ||
                  ((u_1[1:0] == 2'b01) && ((r_1 < 7'd8) || (r_1 >= 7'd88))) ||
                  ((u_1[1:0] == 2'b11) && (r_1 < 7'd8));
    span_pos   <= ((u_1[1:0] == 2'd0) && (r_1 <= 7'd71)) || ((u_1[1:0] == 2'd3) && (r_1 >= 7'd72));
    // edge: bins 64..111, from the span's last eight to the first tail bin
    edge_pos   <= (u_1[1:0] == 2'd0) && r_1[6] && !(r_1[5] && r_1[4]);
  end

  assign window_2 = active_2 && window_pos;
  assign tail_2   = active_2 && tail_pos;
  assign span_2   = active_2 && span_pos;
  assign edge_2   = active_2 && edge_pos;

  // --------------------------------------------------------------------------
  // Span and tail sums, split in two halves with a registered carry, and the
  // window and span peaks
  // --------------------------------------------------------------------------

  logic [19:0] span_lo;
  logic [18:0] span_hi;
  logic        span_carry;
  logic [11:0] span_top;
  logic [19:0] tail_lo;
  logic [18:0] tail_hi;
  logic        tail_carry;
  logic [11:0] tail_top;
  logic [31:0] win_max;
  logic [31:0] span_max;
  logic [20:0] span_lo_next;
  logic [20:0] tail_lo_next;
  logic [19:0] end_span_lo;
  logic [19:0] end_tail_lo;
  logic [31:0] end_max;
  logic [31:0] end_span_max;
  logic [31:0] edge_max;
  logic [31:0] end_edge_max;

  assign span_lo_next = (first_2 ? 21'd0 : 21'(span_lo)) + (span_2 ? 21'(power_c[19:0]) : 21'd0);
  assign tail_lo_next = (first_2 ? 21'd0 : 21'(tail_lo)) + (tail_2 ? 21'(power_c[19:0]) : 21'd0);

  always_ff @(posedge frame_clk) begin
    span_lo    <= span_lo_next[19:0];
    span_carry <= span_lo_next[20];
    span_top   <= span_2 ? power_c[31:20] : 12'd0;
    tail_lo    <= tail_lo_next[19:0];
    tail_carry <= tail_lo_next[20];
    tail_top   <= tail_2 ? power_c[31:20] : 12'd0;

    if (first_2) begin
      end_span_lo  <= span_lo;
      end_tail_lo  <= tail_lo;
      end_max      <= win_max;
      end_span_max <= span_max;
      end_edge_max <= edge_max;
      win_max      <= window_2 ? power_c : 32'd0;
      span_max     <= span_2 ? power_c : 32'd0;
      edge_max     <= 32'd0;
    end else begin
      if (window_2 && (power_c > win_max)) begin
        win_max <= power_c;
      end
      if (span_2 && (power_c > span_max)) begin
        span_max <= power_c;
      end
      if (edge_2 && (power_c > edge_max)) begin
        edge_max <= power_c;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    span_hi <= ((u_3 == 9'd0) ? 19'd0 : span_hi) + 19'(span_top) + 19'(span_carry);
    tail_hi <= ((u_3 == 9'd0) ? 19'd0 : tail_hi) + 19'(tail_top) + 19'(tail_carry);
  end

  // --------------------------------------------------------------------------
  // Span store: four span bins a word as 16-bit floats, four banks
  // --------------------------------------------------------------------------

  logic        span_3;
  logic [1:0]  bank_3;
  logic [31:0] power_3;
  logic [4:0]  float_exp_3;
  logic [4:0]  float_exp;
  logic [5:0]  power_top;
  logic [15:0] float_3;
  logic [47:0] span_stage;
  logic        store_wr_en;
  logic [6:0]  store_wr_addr;
  logic [63:0] store_wr_data;
  logic [63:0] store_wr_data_n;
  logic        store_rd_en;
  logic [6:0]  store_rd_addr;
  logic [63:0] store_rd_data;

  assign power_top = top_bit({7'd0, power_c});
  assign float_exp = (power_top > 6'd10) ? 5'(power_top - 6'd10) : 5'd0;

  always_ff @(posedge frame_clk) begin
    span_3      <= span_2;
    bank_3      <= bank_2;
    power_3     <= power_c;
    float_exp_3 <= float_exp;
  end

  assign float_3 = {float_exp_3, 11'(power_3 >> float_exp_3)};

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      store_wr_en <= 1'b0;
    end else begin
      store_wr_en <= span_3 && (u_3[3:2] == 2'd3);
    end
  end

  logic [2:0] stage_en;
  logic [2:0] stage_clk;

  always_ff @(posedge frame_clk) begin
    for (int j = 0; j < 3; j++) begin
      stage_en[j] <= span_2 && (u_2[3:2] == 2'(j));
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_stage
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_en[j]),
      .scan_en (scan_en),
      .gclk    (stage_clk[j])
    );

    logic [15:0] slot;

    always_ff @(posedge stage_clk[j]) begin
      slot <= float_3;
    end

    assign span_stage[16 * j +: 16] = slot;
  end

  always_ff @(posedge frame_clk) begin
    store_wr_addr   <= {bank_3, u_3[8:4]};
    store_wr_data_n <= ~{float_3, span_stage};
  end

  // Stored inverted, so that the macro takes the flops' inverted outputs
  assign store_wr_data = ~store_wr_data_n;

  ram_2p_128x64 u_span_store (
    .clk     (clk),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_data (store_wr_data),
    .wr_mask ({64{1'b1}}),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_addr),
    .rd_data (store_rd_data)
  );

  // --------------------------------------------------------------------------
  // End of a job: noise, RSRP, exponent
  // --------------------------------------------------------------------------

  logic               end_start;
  logic [3:0]         end_step;
  logic               end_busy;
  logic [38:0]        sum_span;
  logic [38:0]        sum_tail;
  logic [4:0]         bin_shift;
  logic [4:0]         sum_shift;
  logic [15:0]        span_scaled;
  logic [15:0]        tail_scaled;
  logic signed [28:0] tail_weighted;
  logic signed [20:0] diff;
  logic [38:0]        log_in;
  logic [9:0]         log_out;
  logic               log_zero;
  logic [9:0]         log_tail;
  logic               tail_zero;
  logic [9:0]         log_peak;
  logic [9:0]         log_edge;
  logic [5:0]         max_top;
  logic [5:0]         span_top_bit;
  logic [38:0]        tail_shifted;
  logic signed [12:0] rsrp_sum;
  logic signed [12:0] noise_sum;
  logic [6:0]         exp_sum;

  // The low halves are taken when the next stream starts, the high halves
  // one cycle later, when their last carry has been added.
  assign end_start = prev_valid && (u_3 == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_busy <= 1'b0;
      end_step <= '0;
    end else if (end_start) begin
      end_busy <= 1'b1;
      end_step <= '0;
    end else if (end_busy) begin
      end_step <= end_step + 4'd1;
      if (end_step == 4'd8) begin
        end_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_start) begin
      sum_span <= {span_hi, end_span_lo};
      sum_tail <= {tail_hi, end_tail_lo};
      end_tag  <= prev_tag;
    end
  end

  assign max_top      = top_bit({7'd0, end_max});
  assign span_top_bit = top_bit(sum_span);
  assign tail_shifted = sum_tail >> sum_shift;

  always_ff @(posedge clk) begin
    case (end_step)
      4'd0 : begin
        bin_shift <= (max_top > 6'd15) ? 5'(max_top - 6'd15) : 5'd0;
        sum_shift <= (span_top_bit > 6'd15) ? 5'(span_top_bit - 6'd15) : 5'd0;
      end
      4'd1 : begin
        span_scaled <= 16'(sum_span >> sum_shift);
        tail_scaled <= (tail_shifted > 39'd65535) ? 16'hffff : 16'(tail_shifted);
      end
      4'd4 : begin
        diff <= 21'(span_scaled) - 21'(tail_weighted >>> 8);
      end
      default : begin
      end
    endcase
  end

  lane_mul #(.AW(17), .BW(12)) u_tail_weight (
    .clk     (clk),
    .a       ($signed({1'b0, tail_scaled})),
    .b       ($signed(R_SPAN)),
    .product (tail_weighted)
  );

  // One log unit: the tail sum at step 0, the span peak at step 1, the edge
  // peak at step 2, the difference from step 5
  always_comb begin
    if (end_step == 4'd0) begin
      log_in = sum_tail;
    end else if (end_step == 4'd1) begin
      log_in = 39'(end_span_max);
    end else if (end_step == 4'd2) begin
      log_in = 39'(end_edge_max);
    end else if (diff > 0) begin
      log_in = 39'(diff);
    end else begin
      log_in = '0;
    end
  end

  lane_log16 #(.WIDTH(39)) u_log (
    .clk       (clk),
    .value     (log_in),
    .log_value (log_out),
    .zero      (log_zero)
  );

  always_ff @(posedge clk) begin
    if (end_step == 4'd2) begin
      log_tail  <= log_out;
      tail_zero <= log_zero;
    end
    if (end_step == 4'd3) begin
      log_peak <= log_out;
    end
    if (end_step == 4'd4) begin
      log_edge <= log_out + 10'd16;
    end
  end

  assign rsrp_sum  = 13'(log_out) + 13'({sum_shift, 4'd0}) + 13'({end_exponent, 5'd0}) +
                     13'sd48 - 13'(C_RSRP);
  assign noise_sum = 13'(log_tail) + 13'({end_exponent, 5'd0}) + 13'sd48 - 13'(C_TAIL);
  assign exp_sum   = 7'(bin_shift) + 7'({end_exponent, 1'b0}) + 7'd5;

  // --------------------------------------------------------------------------
  // Queue of finished jobs, two deep
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]         tag;
    logic [9:0]         rsrp;
    logic [9:0]         noise;
    logic [5:0]         bin_exp;
    logic [4:0]         bin_shift;
    logic signed [11:0] threshold;
    logic signed [10:0] peak_limit;
    logic [9:0]         edge_limit;
    logic               tail_zero;
  } scan_job_t;

  scan_job_t   queue [2];
  logic [1:0]  queue_count;
  logic        queue_wr;
  logic        queue_rd;
  logic        queue_push;
  logic        queue_pop;
  scan_job_t   finished;

  assign queue_push = end_busy && (end_step == 4'd8);

  always_comb begin
    finished.tag        = end_tag;
    finished.rsrp       = ((diff <= 0) || log_zero || (rsrp_sum < 0)) ? 10'd0 :
                          ((rsrp_sum > 13'sd1023) ? 10'd1023 : 10'(rsrp_sum));
    finished.noise      = (tail_zero || (noise_sum < 0)) ? 10'd0 :
                          ((noise_sum > 13'sd1023) ? 10'd1023 : 10'(noise_sum));
    finished.bin_exp    = (exp_sum > 7'd63) ? 6'd63 : 6'(exp_sum);
    finished.bin_shift  = bin_shift;
    finished.threshold  = 12'(log_tail) + 12'(end_threshold);
    finished.peak_limit = 11'(log_peak) - 11'(C_PEAK);
    finished.edge_limit = log_edge;
    finished.tail_zero  = tail_zero;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_wr    <= 1'b0;
      queue_rd    <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      queue_wr    <= queue_wr ^ queue_push;
      queue_rd    <= queue_rd ^ queue_pop;
    end
  end

  // Each entry is written when its turn comes at step 8
  logic [1:0] queue_en;
  logic [1:0] queue_clk;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      queue_en[e] <= end_busy && (end_step == 4'd7) && (queue_wr == 1'(e));
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_en[e]),
      .scan_en (scan_en),
      .gclk    (queue_clk[e])
    );

    scan_job_t entry;

    always_ff @(posedge queue_clk[e]) begin
      entry <= finished;
    end

    assign queue[e] = entry;
  end

  // --------------------------------------------------------------------------
  // Back end: scan the span bins, then send the header and the window bins
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {IDLE, SCAN, HEAD, READ, WAIT} back_t;

  back_t       back;
  scan_job_t   job_q;
  logic [6:0]  count;
  logic [2:0]  beat;
  logic        reading;
  logic [6:0]  read_si;
  logic [6:0]  read_r;
  logic [6:0]  read_g;
  logic [2:0]  valid_pipe;
  logic [5:0]  scan_pipe;
  logic [1:0]  slot_1;
  logic [1:0]  slot_2;
  logic [1:0]  slot_3;
  logic        scan_done;
  logic        staged;
  logic [2:0]  staged_count;
  logic        sent_bins;
  logic        head_ready;
  logic        load;

  assign queue_pop = (back == IDLE) && (queue_count != 2'd0);
  assign load      = !out_valid || out_ready;
  assign reading   = (back == SCAN) || (back == READ);
  assign read_si   = (back == SCAN) ? count : 7'({beat, count[2:0]} + 7'd56);
  assign read_r    = read_si + 7'd72;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_g[i] = read_r[6 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back        <= IDLE;
      count       <= '0;
      store_rd_en <= 1'b0;
    end else begin
      store_rd_en <= reading;
      case (back)
        IDLE : begin
          if (queue_pop) begin
            back  <= SCAN;
            count <= '0;
          end
        end
        SCAN : begin
          count <= count + 7'd1;
          if (count == 7'd127) begin
            back <= HEAD;
          end
        end
        HEAD : begin
          if (scan_done) begin
            back <= WAIT;
          end
        end
        READ : begin
          count <= count + 7'd1;
          if (count[2:0] == 3'd7) begin
            back <= WAIT;
          end
        end
        default : begin
          // One beat is read at a time, once the previous one has gone out
          if (!out_valid && !head_ready && !staged && (staged_count == 3'd0) && (valid_pipe == 3'd0)) begin
            if (sent_bins) begin
              back <= IDLE;
            end else begin
              back  <= READ;
              count <= '0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_q <= queue[queue_rd];
    end
    store_rd_addr <= {job_q.tag, read_g[6:2]};
    slot_1        <= read_g[1:0];
    slot_2        <= slot_1;
    slot_3        <= slot_2;
  end

  // Read data are valid two cycles after the address register
  logic [15:0] float_rd;
  logic [31:0] power_rd;
  logic [31:0] scan_power;
  logic [6:0]  si_1;
  logic [6:0]  si_2;
  logic [6:0]  si_3;
  logic [6:0]  si_4;
  logic [6:0]  si_5;
  logic [6:0]  si_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      scan_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], back == READ};
      scan_pipe  <= {scan_pipe[4:0], back == SCAN};
    end
  end

  assign float_rd = store_rd_data[16 * slot_3 +: 16];
  assign power_rd = 32'(float_rd[10:0]) << float_rd[15:11];

  always_ff @(posedge clk) begin
    scan_power <= power_rd;
    si_1       <= read_si;
    si_2       <= si_1;
    si_3       <= si_2;
    si_4       <= si_3;
    si_5       <= si_4;
    si_6       <= si_5;
  end

  // --------------------------------------------------------------------------
  // First path
  // --------------------------------------------------------------------------

  logic [9:0]         scan_log;
  logic               scan_zero;
  logic [4:0]         scan_group;
  logic signed [11:0] scan_limit;
  logic               noise_pass;
  logic               peak_pass;
  logic               alias_pass;
  logic               qualify;
  logic               imaged;
  logic               first_found;
  logic [6:0]         first_si;
  logic               image_found;
  logic [5:0]         image_si;

  lane_log16 #(.WIDTH(32)) u_scan_log (
    .clk       (clk),
    .value     (scan_power),
    .log_value (scan_log),
    .zero      (scan_zero)
  );

  assign scan_group = (si_6 >= 7'd56) ? 5'((si_6 - 7'd56) >> 2) : 5'((7'd56 - si_6) >> 2);
  assign scan_limit = job_q.threshold + span_gain(scan_group);
  assign noise_pass = job_q.tail_zero || ($signed({2'b00, scan_log}) >= scan_limit);
  assign peak_pass  = $signed({1'b0, scan_log}) >= job_q.peak_limit;
  // A path in bins 64..111 has an image 128 bins earlier that is about as
  // strong as the path. Span bins -56..-9 (the images and eight bins above)
  // must be 3 dB above the peak of bins 64..111 to be taken.
  assign alias_pass = (si_6 >= 7'd48) || (scan_log >= job_q.edge_limit);
  assign qualify    = !scan_zero && noise_pass && peak_pass && alias_pass;
  assign imaged     = !scan_zero && noise_pass && peak_pass && !alias_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_found <= 1'b0;
      scan_done   <= 1'b0;
    end else begin
      if (queue_pop) begin
        first_found <= 1'b0;
      end else if (scan_pipe[5] && qualify && !first_found) begin
        first_found <= 1'b1;
      end
      scan_done <= scan_pipe[5] && (si_6 == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_pipe[5] && qualify && !first_found) begin
      first_si <= si_6;
    end
  end

  // A bin that only the guard rejects is taken for the image of a path
  // 128 bins later, which is the first path when no span bin qualifies
  always_ff @(posedge clk) begin
    if (rst) begin
      image_found <= 1'b0;
    end else if (queue_pop) begin
      image_found <= 1'b0;
    end else if (scan_pipe[5] && imaged && !image_found) begin
      image_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_pipe[5] && imaged && !image_found) begin
      image_si <= si_6[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Result beats
  // --------------------------------------------------------------------------

  // Bins are shifted into out_data while out_valid is low, so a beat is read
  // only after the previous one has been taken.
  lane_result_t header;
  logic [15:0]  mantissa;

  assign head_tag  = job_q.tag;
  assign mantissa  = 16'(power_rd >> job_q.bin_shift);

  always_comb begin
    header             = head_info;
    header.rsrp        = job_q.rsrp;
    header.noise       = job_q.noise;
    header.bin_exp     = job_q.bin_exp;
    header.first_valid = first_found || image_found;
    if (first_found) begin
      header.first_bin = 8'(first_si) - 8'd64;
    end else if (image_found) begin
      header.first_bin = 8'(image_si) + 8'd64;
    end else begin
      header.first_bin = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_count <= '0;
      staged       <= 1'b0;
      beat         <= '0;
      head_ready   <= 1'b0;
      sent_bins    <= 1'b0;
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
    end else begin
      if (valid_pipe[2]) begin
        staged_count <= staged_count + 3'd1;
        if (staged_count == 3'd7) begin
          staged <= 1'b1;
        end
      end
      if (scan_done) begin
        head_ready <= 1'b1;
        sent_bins  <= 1'b0;
        beat       <= '0;
      end
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
        out_last  <= 1'b0;
      end
      if (load && head_ready) begin
        out_valid  <= 1'b1;
        out_last   <= 1'b0;
        head_ready <= 1'b0;
      end else if (load && staged) begin
        out_valid <= 1'b1;
        out_last  <= (beat == 3'd7);
        staged    <= 1'b0;
        beat      <= beat + 3'd1;
        if (beat == 3'd7) begin
          sent_bins <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && head_ready) begin
      out_data <= 128'(header);
    end else if (valid_pipe[2]) begin
      out_data <= {mantissa, out_data[127:16]};
    end
  end

  assign sent = out_valid && out_ready && out_last;

endmodule
