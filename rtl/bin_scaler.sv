// ============================================================================
// bin_scaler.sv : one profile bin to the common 2^12 LSB^2 unit
// ============================================================================
module bin_scaler (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [2:0]  in_index,
  input  logic [15:0] mantissa,
  input  logic [5:0]  exponent,

  output logic        busy,
  output logic        out_valid,
  output logic [7:0]  out_select,
  output logic [31:0] out_value
);

  // floor(mantissa * 2^exponent / 2^12), saturated to 32 bits, in three stages
  logic        coarse_valid;
  logic [2:0]  coarse_index;
  logic [62:0] coarse;
  logic [2:0]  fine_shift;
  logic        saturate;
  logic [3:0]  leading;
  logic        held_valid;
  logic [2:0]  held_index;
  logic [15:0] held_mantissa;
  logic [5:0]  held_exponent;
  logic [62:0] fine;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid   <= 1'b0;
      coarse_valid <= 1'b0;
      out_valid    <= 1'b0;
      out_select   <= 8'd0;
    end else begin
      held_valid   <= in_valid;
      coarse_valid <= held_valid;
      out_valid    <= coarse_valid;
      out_select   <= coarse_valid ? 8'(1) << coarse_index : 8'd0;
    end
  end

  assign busy = held_valid || coarse_valid;

  always_ff @(posedge clk) begin
    held_index    <= in_index;
    held_mantissa <= mantissa;
    held_exponent <= exponent;
  end

  // Highest set bit of the mantissa
  always_comb begin
    leading = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (held_mantissa[bit_index]) begin
        leading = 4'(bit_index);
      end
    end
  end

  // Coarse shift by whole bytes, and saturation when the leading one lands
  // at 2^44 or above
  always_ff @(posedge clk) begin
    coarse_index <= held_index;
    fine_shift   <= held_exponent[2:0];
    saturate     <= held_mantissa != 16'd0 && {3'd0, leading} + {1'b0, held_exponent} >= 7'd44;
    coarse       <= {47'd0, held_mantissa} << {held_exponent[5:3], 3'b000};
  end

  assign fine = coarse << fine_shift;

  always_ff @(posedge clk) begin
    if (saturate) begin
      out_value <= 32'hFFFF_FFFF;
    end else begin
      out_value <= fine[43:12];
    end
  end

endmodule
