// ============================================================================
// lane_ifft.sv : 512-point radix-2^2 SDF transform of the estimate
// ============================================================================
module lane_ifft (
  input  logic               clk,
  input  logic               frame_clk,
  input  logic               rst,
  input  logic [8:0]         frame_pos,
  input  logic [8:0]         lead_pos,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic [8:0]         out_pos,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // Input position of each stage behind frame_pos: a stage adds its span
  // plus one register, a twiddle adds three, the W8 multiply four.
  localparam logic [8:0] AT_STAGE2 = 9'd257;
  localparam logic [8:0] AT_TW512  = 9'd386;
  localparam logic [8:0] AT_STAGE3 = 9'd389;
  localparam logic [8:0] AT_STAGE4 = 9'd454;
  localparam logic [8:0] AT_TW128  = 9'd487;
  localparam logic [8:0] AT_STAGE5 = 9'd490;
  localparam logic [8:0] AT_STAGE6 = 9'd507;
  localparam logic [8:0] AT_TW32   = 9'd4;
  localparam logic [8:0] AT_STAGE7 = 9'd7;
  localparam logic [8:0] AT_STAGE8 = 9'd12;
  localparam logic [8:0] AT_TW8    = 9'd15;
  localparam logic [8:0] AT_STAGE9 = 9'd19;
  localparam logic [8:0] AT_OUTPUT = 9'd21;

  // Positions one cycle ahead, registered
  logic [8:0]         pos_stage1;
  logic [8:0]         pos_stage2;
  logic [8:0]         pos_tw512;
  logic [8:0]         pos_stage3;
  logic [8:0]         pos_stage4;
  logic [8:0]         pos_tw128;
  logic [8:0]         pos_stage5;
  logic [8:0]         pos_stage6;
  logic [8:0]         pos_tw32;
  logic [8:0]         pos_stage7;
  logic [8:0]         pos_stage8;
  logic [2:0]         pos_tw8;
  logic [8:0]         pos_stage9;

  always_ff @(posedge frame_clk) begin
    pos_stage1  <= frame_pos + 9'd1;
    pos_stage2  <= frame_pos - AT_STAGE2 + 9'd1;
    pos_tw512   <= frame_pos - AT_TW512 + 9'd1;
    pos_stage3  <= frame_pos - AT_STAGE3 + 9'd1;
    pos_stage4  <= frame_pos - AT_STAGE4 + 9'd1;
    pos_tw128   <= frame_pos - AT_TW128 + 9'd1;
    pos_stage5  <= frame_pos - AT_STAGE5 + 9'd1;
    pos_stage6  <= frame_pos - AT_STAGE6 + 9'd1;
    pos_tw32    <= frame_pos - AT_TW32 + 9'd1;
    pos_stage7  <= frame_pos - AT_STAGE7 + 9'd1;
    pos_stage8  <= frame_pos - AT_STAGE8 + 9'd1;
    pos_tw8     <= 3'(frame_pos - AT_TW8 + 9'd1);
    pos_stage9  <= frame_pos - AT_STAGE9 + 9'd1;
  end

  logic signed [12:0] s1_i;
  logic signed [12:0] s1_q;
  logic signed [13:0] s2_i;
  logic signed [13:0] s2_q;
  logic signed [13:0] t1_i;
  logic signed [13:0] t1_q;
  logic signed [14:0] s3_i;
  logic signed [14:0] s3_q;
  logic signed [15:0] s4_i;
  logic signed [15:0] s4_q;
  logic signed [15:0] t2_i;
  logic signed [15:0] t2_q;
  logic signed [15:0] s5_i;
  logic signed [15:0] s5_q;
  logic signed [15:0] s6_i;
  logic signed [15:0] s6_q;
  logic signed [15:0] t3_i;
  logic signed [15:0] t3_q;
  logic signed [15:0] s7_i;
  logic signed [15:0] s7_q;
  logic signed [15:0] s8_i;
  logic signed [15:0] s8_q;
  logic signed [15:0] t4_i;
  logic signed [15:0] t4_q;

  // Pair 1, spans 256 and 128
  lane_sdf_stage #(.SHIFT(8), .WIN(12), .WOUT(13), .SCALE(1'b0), .TRIV(1'b0)) u_stage1 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage1), .read_pos ('0),
    .in_i (in_i), .in_q (in_q), .out_i (s1_i), .out_q (s1_q)
  );

  lane_sdf_stage #(.SHIFT(7), .WIN(13), .WOUT(14), .SCALE(1'b0), .TRIV(1'b1)) u_stage2 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage2),
    .read_pos (lead_pos - AT_STAGE2),
    .in_i (s1_i), .in_q (s1_q), .out_i (s2_i), .out_q (s2_q)
  );

  lane_twiddle #(.SHIFT(7), .WIDTH(14)) u_tw512 (
    .clk (frame_clk), .pos (pos_tw512),
    .in_i (s2_i), .in_q (s2_q), .out_i (t1_i), .out_q (t1_q)
  );

  // Pair 2, spans 64 and 32
  lane_sdf_stage #(.SHIFT(6), .WIN(14), .WOUT(15), .SCALE(1'b0), .TRIV(1'b0)) u_stage3 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage3),
    .read_pos (lead_pos - AT_STAGE3),
    .in_i (t1_i), .in_q (t1_q), .out_i (s3_i), .out_q (s3_q)
  );

  lane_sdf_stage #(.SHIFT(5), .WIN(15), .WOUT(16), .SCALE(1'b0), .TRIV(1'b1)) u_stage4 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage4), .read_pos ('0),
    .in_i (s3_i), .in_q (s3_q), .out_i (s4_i), .out_q (s4_q)
  );

  lane_twiddle #(.SHIFT(5), .WIDTH(16)) u_tw128 (
    .clk (frame_clk), .pos (pos_tw128),
    .in_i (s4_i), .in_q (s4_q), .out_i (t2_i), .out_q (t2_q)
  );

  // Pair 3, spans 16 and 8
  lane_sdf_stage #(.SHIFT(4), .WIN(16), .WOUT(16), .SCALE(1'b1), .TRIV(1'b0)) u_stage5 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage5), .read_pos ('0),
    .in_i (t2_i), .in_q (t2_q), .out_i (s5_i), .out_q (s5_q)
  );

  lane_sdf_stage #(.SHIFT(3), .WIN(16), .WOUT(16), .SCALE(1'b1), .TRIV(1'b1)) u_stage6 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage6), .read_pos ('0),
    .in_i (s5_i), .in_q (s5_q), .out_i (s6_i), .out_q (s6_q)
  );

  lane_twiddle #(.SHIFT(3), .WIDTH(16)) u_tw32 (
    .clk (frame_clk), .pos (pos_tw32),
    .in_i (s6_i), .in_q (s6_q), .out_i (t3_i), .out_q (t3_q)
  );

  // Pair 4, spans 4 and 2
  lane_sdf_stage #(.SHIFT(2), .WIN(16), .WOUT(16), .SCALE(1'b1), .TRIV(1'b0)) u_stage7 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage7), .read_pos ('0),
    .in_i (t3_i), .in_q (t3_q), .out_i (s7_i), .out_q (s7_q)
  );

  lane_sdf_stage #(.SHIFT(1), .WIN(16), .WOUT(16), .SCALE(1'b1), .TRIV(1'b1)) u_stage8 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage8), .read_pos ('0),
    .in_i (s7_i), .in_q (s7_q), .out_i (s8_i), .out_q (s8_q)
  );

  lane_twiddle8 #(.WIDTH(16)) u_tw8 (
    .clk (frame_clk), .pos (pos_tw8),
    .in_i (s8_i), .in_q (s8_q), .out_i (t4_i), .out_q (t4_q)
  );

  // Radix-2 stage, span 1
  lane_sdf_stage #(.SHIFT(0), .WIN(16), .WOUT(16), .SCALE(1'b1), .TRIV(1'b0)) u_stage9 (
    .clk (frame_clk), .mem_clk (clk), .rst (rst), .pos (pos_stage9), .read_pos ('0),
    .in_i (t4_i), .in_q (t4_q), .out_i (out_i), .out_q (out_q)
  );

  assign out_pos = frame_pos - AT_OUTPUT;

endmodule
