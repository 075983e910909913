// ============================================================================
// fft_round.sv : output shift, saturation and RE addressing
// ============================================================================
module fft_round #(
  parameter int WIDTH = 28,
  parameter int FRAC  = 3
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    in_valid_next,
  input  logic                    in_sof_next,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  input  logic                    shift_done,
  input  logic [2:0]              shift_tag,
  input  logic [4:0]              shift_value,

  output logic                    re_wr_en,
  output logic [2:0]              re_wr_tag,
  output logic [5:0]              re_wr_word,
  output logic [1:0]              re_wr_lane,
  output logic [15:0]             re_wr_data,

  output logic                    sym_done,
  output logic [2:0]              sym_done_tag,
  output logic [4:0]              sym_shift,
  output logic [1:0]              sat_inc
);

  // |Y| / 2^s stays below 724 by the shift rule (|Y| <= 16 sqrt(E)), so 12
  // bits hold the value one bit below the result
  localparam int TW = 12;

  // --------------------------------------------------------------------------
  // Shift of the next frame, then of the frame at the output
  // --------------------------------------------------------------------------

  logic [2:0] pending_tag;
  logic [4:0] pending_shift;
  logic [2:0] frame_tag;
  logic [4:0] frame_shift;

  always_ff @(posedge clk) begin
    if (shift_done) begin
      pending_tag   <= shift_tag;
      pending_shift <= shift_value;
    end
  end

  // --------------------------------------------------------------------------
  // Output index, bin and subcarrier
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

  logic [7:0] index;
  logic       in_frame;
  logic       accept;
  logic [7:0] pos;
  logic [7:0] bin;
  logic [7:0] subcarrier;

  assign accept = in_valid & (in_sof | in_frame);
  assign pos    = in_sof ? 8'd0 : index;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bin[bit_index] = pos[7 - bit_index];
    end
  end

  assign subcarrier = bin + 8'd120;

  always_ff @(posedge clk) begin
    if (reset) begin
      index    <= 8'd0;
      in_frame <= 1'b0;
    end else if (accept) begin
      index    <= pos + 8'd1;
      in_frame <= (pos != 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (accept & in_sof) begin
      frame_tag   <= pending_tag;
      frame_shift <= pending_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A, register the bin
  // --------------------------------------------------------------------------

  logic                    a_write;
  logic                    a_last;
  logic [2:0]              a_tag;
  logic [4:0]              a_shift;
  logic [7:0]              a_subcarrier;
  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_write <= 1'b0;
      a_last  <= 1'b0;
    end else begin
      a_write <= accept & (subcarrier < 8'd240);
      a_last  <= accept & (pos == 8'd255);
    end
  end

  // Tag and shift travel with each bin, because the next frame's sof may
  // follow the last bin at once
  always_ff @(posedge clk) begin
    a_tag        <= in_sof ? pending_tag : frame_tag;
    a_shift      <= in_sof ? pending_shift : frame_shift;
    a_subcarrier <= subcarrier;
    a_re         <= in_re;
    a_im         <= in_im;
  end

  // --------------------------------------------------------------------------
  // Stage B, shift to one bit below the result
  // --------------------------------------------------------------------------

  logic                 b_write;
  logic                 b_last;
  logic [2:0]           b_tag;
  logic [4:0]           b_shift;
  logic [7:0]           b_subcarrier;
  logic signed [TW-1:0] b_re;
  logic signed [TW-1:0] b_im;
  logic [4:0]           amount;

  assign amount = a_shift + 5'(FRAC - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      b_write <= 1'b0;
      b_last  <= 1'b0;
    end else begin
      b_write <= a_write;
      b_last  <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    b_tag        <= a_tag;
    b_shift      <= a_shift;
    b_subcarrier <= a_subcarrier;
    b_re         <= TW'(a_re >>> amount);
    b_im         <= TW'(a_im >>> amount);
  end

  // --------------------------------------------------------------------------
  // Round half up and saturate to +-127
  // --------------------------------------------------------------------------

  logic signed [TW-1:0] round_re;
  logic signed [TW-1:0] round_im;
  logic                 clip_re;
  logic                 clip_im;
  logic [7:0]           value_re;
  logic [7:0]           value_im;

  assign round_re = (b_re + TW'(1)) >>> 1;
  assign round_im = (b_im + TW'(1)) >>> 1;
  assign clip_re  = (round_re > TW'(127)) | (round_re < -TW'(127));
  assign clip_im  = (round_im > TW'(127)) | (round_im < -TW'(127));
  assign value_re = clip_re ? (round_re[TW-1] ? 8'h81 : 8'h7F) : round_re[7:0];
  assign value_im = clip_im ? (round_im[TW-1] ? 8'h81 : 8'h7F) : round_im[7:0];

  logic       last_written;
  logic [2:0] last_tag;
  logic [4:0] last_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      re_wr_en     <= 1'b0;
      sat_inc      <= 2'd0;
      last_written <= 1'b0;
      sym_done     <= 1'b0;
    end else begin
      re_wr_en     <= b_write;
      sat_inc      <= b_write ? 2'(clip_re) + 2'(clip_im) : 2'd0;
      last_written <= b_last;
      sym_done     <= last_written;
    end
  end

  always_ff @(posedge clk) begin
    re_wr_tag  <= b_tag;
    re_wr_word <= b_subcarrier[7:2];
    re_wr_lane <= b_subcarrier[1:0];
    re_wr_data <= {value_im, value_re};
    last_tag   <= b_tag;
    last_shift <= b_shift;
  end

  // sym_done follows the symbol's last RE write by one cycle
  always_ff @(posedge clk) begin
    if (last_written) begin
      sym_done_tag <= last_tag;
      sym_shift    <= last_shift;
    end
  end

endmodule
