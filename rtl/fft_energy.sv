// ============================================================================
// fft_energy.sv : symbol energy and output shift
// ============================================================================
module fft_energy (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [2:0]  in_tag,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        done,
  output logic [2:0]  done_tag,
  output logic [4:0]  done_shift
);

  // --------------------------------------------------------------------------
  // Frame count
  // --------------------------------------------------------------------------

  logic [7:0] position;
  logic       in_frame;
  logic       accept;
  logic [7:0] pos;
  logic [2:0] tag;
  logic [2:0] last_tag;

  assign accept = in_valid & (in_sof | in_frame);
  assign pos    = in_sof ? 8'd0 : position;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 8'd0;
      in_frame <= 1'b0;
    end else if (accept) begin
      position <= pos + 8'd1;
      in_frame <= (pos != 8'd255);
    end
  end

  // The next sof can follow the last sample at once, so the tag is kept a
  // second time until the shift is ready
  always_ff @(posedge clk) begin
    if (accept & in_sof) begin
      tag <= in_tag;
    end
    if (accept & (pos == 8'd255)) begin
      last_tag <= tag;
    end
  end

  // --------------------------------------------------------------------------
  // Squares on magnitude bytes
  // --------------------------------------------------------------------------

  logic [15:0] mag_i;
  logic [15:0] mag_q;
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [15:0] a_i_hh;
  logic [16:0] a_i_hl;
  logic [15:0] a_i_ll;
  logic [15:0] a_q_hh;
  logic [16:0] a_q_hl;
  logic [15:0] a_q_ll;

  assign mag_i = in_i[15] ? 16'(-in_i) : in_i;
  assign mag_q = in_q[15] ? 16'(-in_q) : in_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
    end else begin
      a_valid <= accept;
      a_first <= accept & in_sof;
      a_last  <= accept & (pos == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    a_i_hh <= mag_i[15:8] * mag_i[15:8];
    a_i_hl <= 17'(mag_i[15:8] * mag_i[7:0]) << 1;
    a_i_ll <= mag_i[7:0] * mag_i[7:0];
    a_q_hh <= mag_q[15:8] * mag_q[15:8];
    a_q_hl <= 17'(mag_q[15:8] * mag_q[7:0]) << 1;
    a_q_ll <= mag_q[7:0] * mag_q[7:0];
  end

  // --------------------------------------------------------------------------
  // Sample energy I^2 + Q^2
  // --------------------------------------------------------------------------

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [31:0] b_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last  <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last  <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    b_energy <= ((32'(a_i_hh) + 32'(a_q_hh)) << 16)
              + ((32'(a_i_hl) + 32'(a_q_hl)) << 8)
              + 32'(a_i_ll) + 32'(a_q_ll);
  end

  // --------------------------------------------------------------------------
  // Accumulator, 32-bit low word and carry into the high byte a cycle later
  // --------------------------------------------------------------------------

  logic [32:0] low_sum;
  logic [31:0] acc_low;
  logic [7:0]  acc_high;
  logic        carry;
  logic        c_last;

  assign low_sum = (b_first ? 33'd0 : {1'b0, acc_low}) + {1'b0, b_energy};

  always_ff @(posedge clk) begin
    if (reset) begin
      carry  <= 1'b0;
      c_last <= 1'b0;
    end else begin
      carry  <= b_valid & low_sum[32];
      c_last <= b_valid & b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      acc_low <= low_sum[31:0];
    end
    if (b_valid & b_first) begin
      acc_high <= 8'd0;
    end else begin
      acc_high <= acc_high + 8'(carry);
    end
  end

  // --------------------------------------------------------------------------
  // Total energy and shift
  // --------------------------------------------------------------------------

  logic        d_valid;
  logic [39:0] d_energy;
  logic [5:0]  length;
  logic [5:0]  half_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (c_last) begin
      d_energy <= {acc_high + 8'(carry), acc_low};
    end
  end

  // Bit length of the energy, 0 for an energy of 0
  always_comb begin
    length = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (d_energy[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  assign half_length = length >> 1;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      done_tag   <= last_tag;
      done_shift <= (half_length > 6'd5) ? 5'(half_length - 6'd5) : 5'd0;
    end
  end

endmodule
