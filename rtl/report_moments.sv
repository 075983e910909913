// ============================================================================
// report_moments.sv : peak, threshold and exact moments of one profile
// ============================================================================
module report_moments (
  input  logic         clk,
  input  logic         reset,

  input  logic [3:0]   rel_threshold,

  input  logic         begin_slot,
  input  logic [6:0]   slot,
  output logic         idle,

  output logic         readout_valid,
  input  logic         readout_ready,
  output logic         readout_keep,
  output logic [6:0]   readout_slot,
  output logic [2:0]   readout_word,
  input  logic         readout_data_valid,
  input  logic [255:0] readout_data,

  output logic         lock_valid,
  output logic [6:0]   lock_slot,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [37:0]  m0,
  output logic [42:0]  m1,
  output logic [48:0]  m2,
  output logic [6:0]   counted
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    DONE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Requests and returned words
  // --------------------------------------------------------------------------

  // Sixteen reads, words 7 to 0 twice: the first pass keeps the profile and
  // finds the peak, the second clears it and sums. The slot stays locked
  // against updates from the first read to the last, so both passes see the
  // same profile. Each word is read from the accumulator's return register,
  // which holds until the next read completes, so the next read is issued
  // only when bin 4 of the current word is being taken.
  logic [4:0] requested;
  logic [4:0] returned;
  logic       word_active;
  logic [2:0] bin;
  logic       issue_next;
  logic       tail_step;
  logic [2:0] drain;

  assign readout_keep = !requested[3];
  assign readout_word = 3'd7 - requested[2:0];
  assign readout_slot = lock_slot;
  assign idle         = state == IDLE;
  assign result_valid = state == DONE;

  always_comb begin
    if (requested == 5'd16 || requested != returned + 5'd1) begin
      issue_next = 1'b0;
    end else if (requested == 5'd8) begin
      issue_next = word_active && bin == 3'd7;
    end else begin
      issue_next = word_active && bin >= 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      readout_valid <= 1'b0;
      lock_valid    <= 1'b0;
      word_active   <= 1'b0;
      tail_step     <= 1'b0;
    end else begin
      tail_step <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_slot) begin
            readout_valid <= 1'b1;
            lock_valid    <= 1'b1;
            state         <= RUN;
          end
        end
        RUN: begin
          if (readout_valid && readout_ready) begin
            readout_valid <= 1'b0;
            if (requested == 5'd15) begin
              lock_valid <= 1'b0;
            end
          end else if (issue_next && !readout_valid) begin
            readout_valid <= 1'b1;
          end
          if (readout_data_valid) begin
            word_active <= 1'b1;
          end else if (word_active && bin == 3'd7) begin
            word_active <= 1'b0;
            if (returned == 5'd15) begin
              tail_step <= 1'b1;
              state     <= FINISH;
            end
          end
        end
        FINISH: begin
          if (drain == 3'd6) begin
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
    case (state)
      IDLE: begin
        requested <= 5'd0;
        returned  <= 5'd0;
        bin       <= 3'd0;
        drain     <= 3'd0;
        lock_slot <= slot;
      end
      RUN: begin
        if (readout_valid && readout_ready) begin
          requested <= requested + 5'd1;
        end
        if (readout_data_valid) begin
          bin <= 3'd0;
        end else if (word_active) begin
          bin <= bin + 3'd1;
          if (bin == 3'd7) begin
            returned <= returned + 5'd1;
          end
        end
      end
      FINISH: begin
        drain <= drain + 3'd1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Bin select, bins 63 down to 0 in both passes
  // --------------------------------------------------------------------------

  logic        select_valid;
  logic        select_sum;
  logic        select_a;
  logic [31:0] select_bin;
  logic [2:0]  bin_position;
  logic [31:0] peak;
  logic [5:0]  peak_base;
  logic [25:0] threshold;

  assign bin_position = 3'd7 - bin;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= (state == RUN && word_active) || tail_step;
    end
  end

  always_ff @(posedge clk) begin
    select_sum <= returned[3] || tail_step;
    select_a   <= !tail_step;
    if (tail_step) begin
      select_bin <= 32'd0;
    end else begin
      select_bin <= readout_data[32*bin_position +: 32];
    end
  end

  // First pass: peak word, whose order is that of the values, then the
  // threshold on its mantissa
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      peak <= 32'd0;
    end else if (select_valid && !select_sum && select_bin > peak) begin
      peak <= select_bin;
    end
    peak_base <= {peak[31:27], peak[26] || peak[31:27] == 5'd0};
    threshold <= peak[25:0] >> rel_threshold;
  end

  // Second pass: each bin in units of the peak's mantissa step,
  // M >> (max(E_peak,1) - max(E,1)), which is the bin itself when the peak
  // is below 2^25
  logic        scale_valid;
  logic        scale_a;
  logic [5:0]  bin_base;
  logic [5:0]  drop;
  logic [25:0] scaled;

  assign bin_base = {select_bin[31:27], select_bin[26] || select_bin[31:27] == 5'd0};
  assign drop     = peak_base - bin_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= select_valid && select_sum;
    end
  end

  always_ff @(posedge clk) begin
    scale_a <= select_a;
    scaled  <= select_bin[25:0] >> drop;
  end

  // Bins under the threshold count as zero
  logic        gate_valid;
  logic        gate_a;
  logic [25:0] gated;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_valid <= 1'b0;
    end else begin
      gate_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    gate_a <= scale_a;
    if (scale_valid && scale_a && scaled >= threshold) begin
      gated <= scaled;
    end else begin
      gated <= 26'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      counted <= 7'd0;
    end else if (scale_valid && scale_a && scaled >= threshold) begin
      counted <= counted + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Running sums, high halves one cycle behind the low halves
  // --------------------------------------------------------------------------

  // S sums the bins, A sums S and B sums A, so that after the pass
  // S = M0, A = M1 and B = sum n (n + 1) / 2 P[n]. With bins below 2^26,
  // S < 2^32, A < 2^37 and B < 2^42.
  logic [23:0] sum_s_low;
  logic [7:0]  sum_s_high;
  logic        carry_s;
  logic [23:0] sum_a_low;
  logic [12:0] sum_a_high;
  logic        carry_a;
  logic [23:0] sum_b_low;
  logic [17:0] sum_b_high;
  logic        carry_b;
  logic [1:0]  gated_high;
  logic        high_a;
  logic        high_b;
  logic        low_a;
  logic        low_b;

  assign low_a = gate_valid && gate_a;
  assign low_b = gate_valid;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      sum_s_low  <= 24'd0;
      sum_s_high <= 8'd0;
      carry_s    <= 1'b0;
      sum_a_low  <= 24'd0;
      sum_a_high <= 13'd0;
      carry_a    <= 1'b0;
      sum_b_low  <= 24'd0;
      sum_b_high <= 18'd0;
      carry_b    <= 1'b0;
      gated_high <= 2'd0;
      high_a     <= 1'b0;
      high_b     <= 1'b0;
    end else begin
      {carry_s, sum_s_low} <= {1'b0, sum_s_low} + {1'b0, gated[23:0]};
      gated_high           <= gated[25:24];
      sum_s_high           <= sum_s_high + {6'd0, gated_high} + {7'd0, carry_s};

      {carry_a, sum_a_low} <= {1'b0, sum_a_low} + (low_a ? {1'b0, sum_s_low} : 25'd0);
      high_a               <= low_a;
      sum_a_high           <= sum_a_high + (high_a ? {5'd0, sum_s_high} : 13'd0) + {12'd0, carry_a};

      {carry_b, sum_b_low} <= {1'b0, sum_b_low} + (low_b ? {1'b0, sum_a_low} : 25'd0);
      high_b               <= low_b;
      sum_b_high           <= sum_b_high + (high_b ? {5'd0, sum_a_high} : 18'd0) + {17'd0, carry_b};
    end
  end

  // --------------------------------------------------------------------------
  // M2 = 2 B - M1, split in two halves
  // --------------------------------------------------------------------------

  logic [42:0] twice_b;
  logic        borrow_m2;

  assign twice_b = {sum_b_high, sum_b_low, 1'b0};

  always_ff @(posedge clk) begin
    if (state == FINISH && drain == 3'd5) begin
      m0                    <= {6'd0, sum_s_high, sum_s_low};
      m1                    <= {6'd0, sum_a_high, sum_a_low};
      {borrow_m2, m2[24:0]} <= {1'b0, twice_b[24:0]} - {1'b0, sum_a_high[0], sum_a_low};
    end else if (state == FINISH && drain == 3'd6) begin
      m2[48:25] <= {6'd0, twice_b[42:25] - {6'd0, m1[36:25]} - {17'd0, borrow_m2}};
    end
  end

endmodule
