// ============================================================================
// report_divider.sv : restoring divider, 22 quotient bits, two cycles each
// ============================================================================
module report_divider (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [59:0] dividend,
  input  logic [37:0] divisor,

  output logic        done,
  output logic [21:0] quotient
);

  // The caller guarantees dividend < divisor * 2^22, so the top 38 bits of
  // the dividend are already a valid remainder.
  logic [37:0] remainder;
  logic [21:0] low_bits;
  logic [37:0] divisor_held;
  logic        busy;
  logic [4:0]  step;
  logic        high_phase;
  logic [38:0] shifted;
  logic [20:0] low_difference;
  logic [19:0] difference_low;
  logic        borrow;
  logic [19:0] difference_high;
  logic        below;

  assign shifted        = {remainder, low_bits[21]};
  assign low_difference = {1'b0, shifted[19:0]} - {1'b0, divisor_held[19:0]};

  // High half, borrow from the registered low half
  assign difference_high = {1'b0, shifted[38:20]} - {2'b00, divisor_held[37:20]} - {19'd0, borrow};
  assign below           = difference_high[19];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && high_phase && step == 5'd21) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= dividend[59:22];
      low_bits     <= dividend[21:0];
      divisor_held <= divisor;
      step         <= 5'd0;
      high_phase   <= 1'b0;
    end else if (busy) begin
      high_phase <= !high_phase;
      if (!high_phase) begin
        difference_low <= low_difference[19:0];
        borrow         <= low_difference[20];
      end else begin
        step     <= step + 5'd1;
        low_bits <= {low_bits[20:0], 1'b0};
        quotient <= {quotient[20:0], !below};
        if (below) begin
          remainder <= shifted[37:0];
        end else begin
          remainder <= {difference_high[17:0], difference_low};
        end
      end
    end
  end

endmodule
