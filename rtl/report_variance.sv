// ============================================================================
// report_variance.sv : V = M0 M2 - M1^2 by skewed shift-and-add
// ============================================================================
module report_variance (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [37:0] m0,
  input  logic [42:0] m1,
  input  logic [48:0] m2,

  output logic        done,
  output logic [85:0] variance
);

  // The 96-bit accumulator is three 32-bit limbs, each one cycle behind the
  // limb below it, so that the carry and the shifted-out bit of a limb are
  // registered before the next limb uses them.
  logic [42:0] multiplier_m0;
  logic [42:0] multiplier_m1;
  logic [48:0] m2_held;
  logic [42:0] m1_held;
  logic [48:0] m2_minus_m1;
  logic        borrow;
  logic        busy;
  logic [1:0]  prepare;
  logic [5:0]  cycle;

  logic [31:0] limb0;
  logic [31:0] limb1;
  logic [31:0] limb2;
  logic        carry0;
  logic        carry1;
  logic        shift0;
  logic        shift1;
  logic [31:0] addend_middle;
  logic [31:0] addend_top_first;
  logic [31:0] addend_top_second;

  logic [1:0]  select;
  logic [95:0] addend;
  logic [32:0] sum0;
  logic [32:0] sum1;
  logic [31:0] sum2;
  logic        limb0_active;
  logic        limb1_active;
  logic        limb2_active;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      prepare <= 2'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy    <= 1'b1;
        prepare <= 2'd2;
      end else if (busy && prepare != 2'd0) begin
        prepare <= prepare - 2'd1;
      end else if (busy && cycle == 6'd44) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign limb0_active = busy && prepare == 2'd0 && cycle <= 6'd42;
  assign limb1_active = busy && prepare == 2'd0 && cycle >= 6'd1 && cycle <= 6'd43;
  assign limb2_active = busy && prepare == 2'd0 && cycle >= 6'd2;

  // --------------------------------------------------------------------------
  // M2 - M1, split in two halves
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      m2_held       <= m2;
      m1_held       <= m1;
      multiplier_m0 <= {5'd0, m0};
      multiplier_m1 <= m1;
      cycle         <= 6'd0;
    end else if (busy && prepare == 2'd2) begin
      {borrow, m2_minus_m1[24:0]} <= {1'b0, m2_held[24:0]} - {1'b0, m1_held[24:0]};
    end else if (busy && prepare == 2'd1) begin
      m2_minus_m1[48:25] <= m2_held[48:25] - {6'd0, m1_held[42:25]} - {23'd0, borrow};
    end else if (busy) begin
      cycle         <= cycle + 6'd1;
      multiplier_m0 <= {multiplier_m0[41:0], 1'b0};
      multiplier_m1 <= {multiplier_m1[41:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Limbs
  // --------------------------------------------------------------------------

  assign select = {multiplier_m0[42], multiplier_m1[42]};

  always_comb begin
    case (select)
      2'b10:   addend = {47'd0, m2_held};
      2'b01:   addend = {{53{1'b1}}, ~m1_held};
      2'b11:   addend = {47'd0, m2_minus_m1};
      default: addend = 96'd0;
    endcase
  end

  assign sum0 = {1'b0, limb0[30:0], 1'b0} + {1'b0, addend[31:0]} + {32'd0, select == 2'b01};
  assign sum1 = {1'b0, limb1[30:0], shift0} + {1'b0, addend_middle} + {32'd0, carry0};
  assign sum2 = {limb2[30:0], shift1} + addend_top_second + {31'd0, carry1};

  always_ff @(posedge clk) begin
    if (start) begin
      limb0 <= 32'd0;
      limb1 <= 32'd0;
      limb2 <= 32'd0;
    end else begin
      if (limb0_active) begin
        limb0            <= sum0[31:0];
        carry0           <= sum0[32];
        shift0           <= limb0[31];
        addend_middle    <= addend[63:32];
        addend_top_first <= addend[95:64];
      end
      if (limb1_active) begin
        limb1             <= sum1[31:0];
        carry1            <= sum1[32];
        shift1            <= limb1[31];
        addend_top_second <= addend_top_first;
      end
      if (limb2_active) begin
        limb2 <= sum2;
      end
    end
  end

  assign variance = {limb2[21:0], limb1, limb0};

endmodule
