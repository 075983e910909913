// ============================================================================
// report_isqrt.sv : integer square root of V * 2^32, two cycles a bit
// ============================================================================
module report_isqrt (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [85:0] value,

  output logic        done,
  output logic [58:0] root
);

  // Digit recurrence over the 59 bit pairs of value * 2^32, top pair first
  logic [60:0] remainder;
  logic [85:0] source;
  logic        busy;
  logic [5:0]  step;
  logic        high_phase;
  logic [62:0] widened;
  logic [62:0] trial;
  logic [31:0] low_difference;
  logic [30:0] difference_low;
  logic        borrow;
  logic [32:0] difference_high;
  logic        below;

  assign widened        = {remainder, source[85:84]};
  assign trial          = {2'b00, root, 2'b01};
  assign low_difference = {1'b0, widened[30:0]} - {1'b0, trial[30:0]};

  assign difference_high = {1'b0, widened[62:31]} - {1'b0, trial[62:31]} - {32'd0, borrow};
  assign below           = difference_high[32];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && high_phase && step == 6'd58) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder  <= 61'd0;
      root       <= 59'd0;
      source     <= value;
      step       <= 6'd0;
      high_phase <= 1'b0;
    end else if (busy) begin
      high_phase <= !high_phase;
      if (!high_phase) begin
        difference_low <= low_difference[30:0];
        borrow         <= low_difference[31];
      end else begin
        step   <= step + 6'd1;
        source <= {source[83:0], 2'b00};
        root   <= {root[57:0], !below};
        if (below) begin
          remainder <= widened[60:0];
        end else begin
          remainder <= {difference_high[29:0], difference_low};
        end
      end
    end
  end

endmodule
