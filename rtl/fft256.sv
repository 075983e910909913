// ============================================================================
// fft256.sv : 256-point forward transform, radix-2^2 SDF
// ============================================================================
module fft256
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [2:0]  smp_tag,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  output logic        re_wr_en,
  output logic [2:0]  re_wr_tag,
  output logic [5:0]  re_wr_word,
  output logic [1:0]  re_wr_lane,
  output logic [15:0] re_wr_data,

  output logic        sym_done,
  output logic [2:0]  sym_done_tag,
  output logic [4:0]  sym_shift,
  output logic [1:0]  sat_inc
);

  // --------------------------------------------------------------------------
  // Local reset and input registers
  // --------------------------------------------------------------------------

  logic        reset;
  logic        in_valid_next;
  logic        in_sof_next;
  logic        in_valid;
  logic        in_sof;
  logic [2:0]  in_tag;
  logic [15:0] in_i;
  logic [15:0] in_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign in_valid_next = smp_valid;
  assign in_sof_next   = smp_valid & smp_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_sof   <= in_sof_next;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= smp_tag;
    in_i   <= smp_i;
    in_q   <= smp_q;
  end

  // --------------------------------------------------------------------------
  // Stage pair 1, delays 128 and 64 in register files
  // --------------------------------------------------------------------------

  logic               s1_valid_next;
  logic               s1_sof_next;
  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;
  logic               s2_valid_next;
  logic               s2_sof_next;
  logic signed [17:0] s2_re;
  logic signed [17:0] s2_im;
  logic               t1_valid_next;
  logic               t1_sof_next;
  logic signed [24:0] t1_re;
  logic signed [24:0] t1_im;

  fft_bf_mem #(.LOG_DELAY(7), .WIDTH(16), .MINUS_J(1'b0)) u_stage1 (
    .clk            (clk),
    .reset          (reset),
    .in_valid_next  (in_valid_next),
    .in_sof_next    (in_sof_next),
    .in_re          (in_i),
    .in_im          (in_q),
    .out_valid_next (s1_valid_next),
    .out_sof_next   (s1_sof_next),
    .out_re         (s1_re),
    .out_im         (s1_im)
  );

  fft_bf_mem #(.LOG_DELAY(6), .WIDTH(17), .MINUS_J(1'b1)) u_stage2 (
    .clk            (clk),
    .reset          (reset),
    .in_valid_next  (s1_valid_next),
    .in_sof_next    (s1_sof_next),
    .in_re          (s1_re),
    .in_im          (s1_im),
    .out_valid_next (s2_valid_next),
    .out_sof_next   (s2_sof_next),
    .out_re         (s2_re),
    .out_im         (s2_im)
  );

  // Integer in, 6 fraction bits out
  fft_twiddle #(.LOG_SIZE(8), .WIDTH_IN(18), .WIDTH_OUT(25), .SHIFT(6)) u_twiddle1 (
    .clk            (clk),
    .reset          (reset),
    .in_valid_next  (s2_valid_next),
    .in_sof_next    (s2_sof_next),
    .in_re          (s2_re),
    .in_im          (s2_im),
    .out_valid_next (t1_valid_next),
    .out_sof_next   (t1_sof_next),
    .out_re         (t1_re),
    .out_im         (t1_im)
  );

  // --------------------------------------------------------------------------
  // Stage pair 2, delays 32 and 16
  // --------------------------------------------------------------------------

  logic               s3_valid_next;
  logic               s3_sof_next;
  logic signed [25:0] s3_re;
  logic signed [25:0] s3_im;
  logic               s4_valid_next;
  logic               s4_sof_next;
  logic signed [26:0] s4_re;
  logic signed [26:0] s4_im;
  logic               t2_valid_next;
  logic               t2_sof_next;
  logic signed [24:0] t2_re;
  logic signed [24:0] t2_im;

  fft_bf_reg #(.LOG_DELAY(5), .WIDTH(25), .MINUS_J(1'b0)) u_stage3 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid_next  (t1_valid_next),
    .in_sof_next    (t1_sof_next),
    .in_re          (t1_re),
    .in_im          (t1_im),
    .out_valid_next (s3_valid_next),
    .out_sof_next   (s3_sof_next),
    .out_re         (s3_re),
    .out_im         (s3_im)
  );

  fft_bf_reg #(.LOG_DELAY(4), .WIDTH(26), .MINUS_J(1'b1)) u_stage4 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid_next  (s3_valid_next),
    .in_sof_next    (s3_sof_next),
    .in_re          (s3_re),
    .in_im          (s3_im),
    .out_valid_next (s4_valid_next),
    .out_sof_next   (s4_sof_next),
    .out_re         (s4_re),
    .out_im         (s4_im)
  );

  // 6 fraction bits in, 4 out
  fft_twiddle #(.LOG_SIZE(6), .WIDTH_IN(27), .WIDTH_OUT(25), .SHIFT(14)) u_twiddle2 (
    .clk            (clk),
    .reset          (reset),
    .in_valid_next  (s4_valid_next),
    .in_sof_next    (s4_sof_next),
    .in_re          (s4_re),
    .in_im          (s4_im),
    .out_valid_next (t2_valid_next),
    .out_sof_next   (t2_sof_next),
    .out_re         (t2_re),
    .out_im         (t2_im)
  );

  // --------------------------------------------------------------------------
  // Stage pair 3, delays 8 and 4
  // --------------------------------------------------------------------------

  logic               s5_valid_next;
  logic               s5_sof_next;
  logic signed [25:0] s5_re;
  logic signed [25:0] s5_im;
  logic               s6_valid_next;
  logic               s6_sof_next;
  logic signed [26:0] s6_re;
  logic signed [26:0] s6_im;
  logic               t3_valid_next;
  logic               t3_sof_next;
  logic signed [25:0] t3_re;
  logic signed [25:0] t3_im;

  fft_bf_reg #(.LOG_DELAY(3), .WIDTH(25), .MINUS_J(1'b0)) u_stage5 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid_next  (t2_valid_next),
    .in_sof_next    (t2_sof_next),
    .in_re          (t2_re),
    .in_im          (t2_im),
    .out_valid_next (s5_valid_next),
    .out_sof_next   (s5_sof_next),
    .out_re         (s5_re),
    .out_im         (s5_im)
  );

  fft_bf_reg #(.LOG_DELAY(2), .WIDTH(26), .MINUS_J(1'b1)) u_stage6 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid_next  (s5_valid_next),
    .in_sof_next    (s5_sof_next),
    .in_re          (s5_re),
    .in_im          (s5_im),
    .out_valid_next (s6_valid_next),
    .out_sof_next   (s6_sof_next),
    .out_re         (s6_re),
    .out_im         (s6_im)
  );

  // 4 fraction bits in, 3 out
  fft_twiddle #(.LOG_SIZE(4), .WIDTH_IN(27), .WIDTH_OUT(26), .SHIFT(13)) u_twiddle3 (
    .clk            (clk),
    .reset          (reset),
    .in_valid_next  (s6_valid_next),
    .in_sof_next    (s6_sof_next),
    .in_re          (s6_re),
    .in_im          (s6_im),
    .out_valid_next (t3_valid_next),
    .out_sof_next   (t3_sof_next),
    .out_re         (t3_re),
    .out_im         (t3_im)
  );

  // --------------------------------------------------------------------------
  // Stage pair 4, delays 2 and 1
  // --------------------------------------------------------------------------

  logic               s7_valid_next;
  logic               s7_sof_next;
  logic signed [26:0] s7_re;
  logic signed [26:0] s7_im;
  logic               s8_valid_next;
  logic               s8_sof_next;
  logic signed [27:0] s8_re;
  logic signed [27:0] s8_im;

  fft_bf_reg #(.LOG_DELAY(1), .WIDTH(26), .MINUS_J(1'b0)) u_stage7 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid_next  (t3_valid_next),
    .in_sof_next    (t3_sof_next),
    .in_re          (t3_re),
    .in_im          (t3_im),
    .out_valid_next (s7_valid_next),
    .out_sof_next   (s7_sof_next),
    .out_re         (s7_re),
    .out_im         (s7_im)
  );

  fft_bf_reg #(.LOG_DELAY(0), .WIDTH(27), .MINUS_J(1'b1)) u_stage8 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid_next  (s7_valid_next),
    .in_sof_next    (s7_sof_next),
    .in_re          (s7_re),
    .in_im          (s7_im),
    .out_valid_next (s8_valid_next),
    .out_sof_next   (s8_sof_next),
    .out_re         (s8_re),
    .out_im         (s8_im)
  );

  // --------------------------------------------------------------------------
  // Energy, shift and output
  // --------------------------------------------------------------------------

  logic       shift_done;
  logic [2:0] shift_tag;
  logic [4:0] shift_value;

  fft_energy u_energy (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_tag     (in_tag),
    .in_i       (in_i),
    .in_q       (in_q),
    .done       (shift_done),
    .done_tag   (shift_tag),
    .done_shift (shift_value)
  );

  fft_round #(.WIDTH(28), .FRAC(3)) u_round (
    .clk           (clk),
    .reset         (reset),
    .in_valid_next (s8_valid_next),
    .in_sof_next   (s8_sof_next),
    .in_re         (s8_re),
    .in_im         (s8_im),
    .shift_done    (shift_done),
    .shift_tag     (shift_tag),
    .shift_value   (shift_value),
    .re_wr_en      (re_wr_en),
    .re_wr_tag     (re_wr_tag),
    .re_wr_word    (re_wr_word),
    .re_wr_lane    (re_wr_lane),
    .re_wr_data    (re_wr_data),
    .sym_done      (sym_done),
    .sym_done_tag  (sym_done_tag),
    .sym_shift     (sym_shift),
    .sat_inc       (sat_inc)
  );

endmodule
