// ============================================================================
// report_arith.sv : mean delay and RMS spread from the moments
// ============================================================================
module report_arith (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  output logic        idle,
  input  logic [37:0] m0,
  input  logic [42:0] m1,
  input  logic [48:0] m2,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [21:0] mean_quotient,
  output logic [21:0] spread
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    ROOT,
    SPREAD,
    DONE
  } state_t;

  state_t state;

  logic [37:0] m0_held;
  logic        empty;
  logic        variance_start;
  logic        variance_done;
  logic [85:0] variance;
  logic        variance_finished;
  logic        divider_start;
  logic [59:0] dividend;
  logic        divider_done;
  logic [21:0] quotient;
  logic        divider_finished;
  logic        root_start;
  logic        root_done;
  logic [58:0] root;

  assign empty          = m0 == 38'd0;
  assign variance_start = state == IDLE && start && !empty;
  assign root_start     = state == FIRST && variance_finished && divider_finished;
  assign divider_start  = variance_start || (state == ROOT && root_done);

  always_comb begin
    if (state == IDLE) begin
      dividend = {1'b0, m1, 16'd0};
    end else begin
      dividend = {1'b0, root};
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && empty) begin
            state <= DONE;
          end else if (start) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          if (root_start) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (root_done) begin
            state <= SPREAD;
          end
        end
        SPREAD: begin
          if (divider_done) begin
            state <= DONE;
          end
        end
        default: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      variance_finished <= 1'b0;
      divider_finished  <= 1'b0;
      m0_held           <= m0;
      if (start && empty) begin
        mean_quotient <= 22'd0;
        spread        <= 22'd0;
      end
    end else begin
      if (variance_done) begin
        variance_finished <= 1'b1;
      end
      if (state == FIRST && divider_done) begin
        divider_finished <= 1'b1;
        mean_quotient    <= quotient;
      end
      if (state == SPREAD && divider_done) begin
        spread <= quotient;
      end
    end
  end

  assign idle         = state == IDLE;
  assign result_valid = state == DONE;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  report_variance u_variance (
    .clk      (clk),
    .reset    (reset),
    .start    (variance_start),
    .m0       (m0),
    .m1       (m1),
    .m2       (m2),
    .done     (variance_done),
    .variance (variance)
  );

  report_isqrt u_isqrt (
    .clk   (clk),
    .reset (reset),
    .start (root_start),
    .value (variance),
    .done  (root_done),
    .root  (root)
  );

  report_divider u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (divider_start),
    .dividend (dividend),
    .divisor  (state == IDLE ? m0 : m0_held),
    .done     (divider_done),
    .quotient (quotient)
  );

endmodule
