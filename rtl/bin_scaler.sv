// ============================================================================
// bin_scaler.sv : one profile bin to the 2^12 LSB^2 bin format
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

  // v = floor(mantissa * 2^exponent / 2^12) as {E, M}, in three stages
  logic        place_valid;
  logic [2:0]  place_index;
  logic [15:0] place_mantissa;
  logic [5:0]  place_shift;
  logic [5:0]  place_exponent;
  logic [3:0]  leading;
  logic        floating;
  logic [6:0]  top;
  logic        held_valid;
  logic [2:0]  held_index;
  logic [15:0] held_mantissa;
  logic [5:0]  held_exponent;
  logic [25:0] placed;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid  <= 1'b0;
      place_valid <= 1'b0;
      out_valid   <= 1'b0;
      out_select  <= 8'd0;
    end else begin
      held_valid  <= in_valid;
      place_valid <= held_valid;
      out_valid   <= place_valid;
      out_select  <= place_valid ? 8'(1) << place_index : 8'd0;
    end
  end

  assign busy = held_valid || place_valid;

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

  // Values from 2^25 up keep their leading one at M[25], which puts it at
  // bit 37 of mantissa << shift. Smaller values are exact with E = 0.
  assign top   = {3'd0, leading} + {1'b0, held_exponent};
  assign floating = held_mantissa != 16'd0 && top >= 7'd37;

  always_ff @(posedge clk) begin
    place_index    <= held_index;
    place_mantissa <= held_mantissa;
    if (floating) begin
      place_shift    <= 6'd37 - {2'd0, leading};
      place_exponent <= 6'(top - 7'd36);
    end else begin
      place_shift    <= held_exponent;
      place_exponent <= 6'd0;
    end
  end

  assign placed = 26'(({38'd0, place_mantissa} << place_shift) >> 12);

  always_ff @(posedge clk) begin
    out_value <= {place_exponent, placed};
  end

endmodule
