// ============================================================================
// lane_phase_a.sv : DMRS hypothesis score, winner and delay estimate
// ============================================================================
module lane_phase_a
  import ssbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   job_valid,
  output logic                   job_ready,
  input  job_t                   job,

  output logic [2:0]             rd_push,
  output logic [6:0]             rd_addr,
  input  logic [2:0]             rd_full,
  input  logic [2:0]             rd_data_valid,
  input  logic [2:0][63:0]       rd_data,

  output logic                   done,
  input  logic                   take,
  output job_t                   done_job,
  output logic [2:0]             hyp,
  output logic [9:0]             metric,
  output logic signed [7:0]      delay_est,
  output logic [30:0]            x2_seed
);

  // --------------------------------------------------------------------------
  // Sequence constants
  // --------------------------------------------------------------------------

  // x1 window at n = 1600, and the rows of the 1600-step x2 advance
  localparam logic [30:0] X1_START = 31'h5e485840;

  localparam logic [30:0] X2_ROW [31] = '{
    31'h0099110e,
    31'h0132221c,
    31'h02644438,
    31'h04c88870,
    31'h099110e0,
    31'h132221c0,
    31'h26444380,
    31'h4c888700,
    31'h19110e0f,
    31'h32221c1e,
    31'h6444383c,
    31'h48887077,
    31'h1110e0e1,
    31'h2221c1c2,
    31'h44438384,
    31'h08870707,
    31'h110e0e0e,
    31'h221c1c1c,
    31'h44383838,
    31'h0870707f,
    31'h10e0e0fe,
    31'h21c1c1fc,
    31'h438383f8,
    31'h070707ff,
    31'h0e0e0ffe,
    31'h1c1c1ffc,
    31'h38383ff8,
    31'h70707ff0,
    31'h60e0ffef,
    31'h41c1ffd1,
    31'h0383ffad
  };

  // round(atan(2^-i) 4096 / 2 pi)
  function automatic logic [11:0] cordic_angle(input logic [3:0] i);
    case (i)
      4'd0    : cordic_angle = 12'd512;
      4'd1    : cordic_angle = 12'd302;
      4'd2    : cordic_angle = 12'd160;
      4'd3    : cordic_angle = 12'd81;
      4'd4    : cordic_angle = 12'd41;
      4'd5    : cordic_angle = 12'd20;
      4'd6    : cordic_angle = 12'd10;
      4'd7    : cordic_angle = 12'd5;
      4'd8    : cordic_angle = 12'd3;
      4'd9    : cordic_angle = 12'd1;
      default : cordic_angle = 12'd0;
    endcase
  endfunction

  function automatic logic [30:0] x2_advance(input logic [30:0] init);
    for (int i = 0; i < 31; i++) begin
      x2_advance[i] = ^(init & X2_ROW[i]);
    end
  endfunction

  function automatic logic [30:0] x1_step2(input logic [30:0] s);
    x1_step2 = {s[4] ^ s[1], s[3] ^ s[0], s[30:2]};
  endfunction

  function automatic logic [30:0] x2_step2(input logic [30:0] s);
    x2_step2 = {s[4] ^ s[3] ^ s[2] ^ s[1], s[3] ^ s[2] ^ s[1] ^ s[0], s[30:2]};
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE, INIT, READ, NORM, SHIFT, SCAN, LOG, CORDIC, SEED, DONE
  } state_t;

  state_t      state;
  job_t        job_q;
  logic [7:0]  quarter;
  logic [3:0]  step;
  logic [7:0]  issue_m;
  logic [7:0]  consume_m;
  logic [3:0]  outstanding;
  logic        issue_hold;
  logic [1:0]  issue_macro;
  logic [5:0]  issue_word;
  logic        issue_go;
  logic        data_in;
  logic [3:0]  pipe_valid;

  assign job_ready = (state == IDLE) && !rst;
  assign done      = (state == DONE);
  assign done_job  = job_q;

  // Issue order: macro 0, 1, 2, draining at each change of macro
  always_comb begin
    if (issue_m < 8'd60) begin
      issue_macro = 2'd0;
      issue_word  = issue_m[5:0];
    end else if (issue_m < 8'd72) begin
      issue_macro = 2'd1;
      issue_word  = 6'(issue_m - 8'd60);
    end else if (issue_m < 8'd84) begin
      issue_macro = 2'd1;
      issue_word  = 6'(issue_m - 8'd24);
    end else begin
      issue_macro = 2'd2;
      issue_word  = 6'(issue_m - 8'd84);
    end
  end

  assign issue_hold = ((issue_m == 8'd60) || (issue_m == 8'd84)) && (outstanding != 4'd0);

  assign issue_go = (state == READ) && (issue_m < 8'd144) && !issue_hold && !rd_full[issue_macro];

  always_comb begin
    rd_push = '0;
    rd_push[issue_macro] = issue_go;
  end

  assign rd_addr = {job_q.half, issue_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      step        <= '0;
      issue_m     <= '0;
      consume_m   <= '0;
      outstanding <= '0;
    end else begin
      case (state)
        IDLE : begin
          if (job_valid) begin
            state <= INIT;
            step  <= '0;
          end
        end
        INIT : begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state     <= READ;
            issue_m   <= '0;
            consume_m <= '0;
          end
        end
        READ : begin
          if (issue_go) begin
            issue_m <= issue_m + 8'd1;
          end
          if (data_in) begin
            consume_m <= consume_m + 8'd1;
          end
          if ((consume_m == 8'd144) && (pipe_valid == 4'd0)) begin
            state <= NORM;
            step  <= '0;
          end
        end
        NORM : begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            state <= SHIFT;
          end
        end
        SHIFT : begin
          state <= SCAN;
          step  <= '0;
        end
        SCAN : begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= LOG;
            step  <= '0;
          end
        end
        LOG : begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            state <= CORDIC;
            step  <= '0;
          end
        end
        CORDIC : begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= SEED;
            step  <= '0;
          end
        end
        SEED : begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            state <= DONE;
          end
        end
        DONE : begin
          if (take) begin
            state <= IDLE;
          end
        end
        default : begin
          state <= IDLE;
        end
      endcase

      outstanding <= outstanding + 4'(issue_go) - 4'(data_in);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && job_valid) begin
      job_q   <= job;
      quarter <= job.n_id[9:2] + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // c_init and the 1600-step advance
  // --------------------------------------------------------------------------

  // h + 1, then c_init, then the advance by M, one cycle each
  logic [3:0]  seed_count;
  logic [30:0] seed_init;
  logic [30:0] seed_state;

  assign seed_state = x2_advance(seed_init);

  always_ff @(posedge clk) begin
    seed_count <= {1'b0, (state == SEED) ? hyp : step[2:0]} + 4'd1;
    seed_init  <= {9'd0, 11'(seed_count * quarter), 1'b0, seed_count, 4'd0, job_q.n_id[1:0]};
  end

  // --------------------------------------------------------------------------
  // Gold generators, one x1 and eight x2
  // --------------------------------------------------------------------------

  logic [30:0] x1_state;
  logic [30:0] x2_state [8];
  logic [1:0]  code [8];
  logic        pair_start;

  assign pair_start = (consume_m == 8'd0) || (consume_m == 8'd60) ||
                      (consume_m == 8'd72) || (consume_m == 8'd84);

  // Generator clocks: word h loads its seed at INIT step h + 2, and all
  // step with each pilot after the first. The enables are taken a cycle
  // ahead from the same conditions.
  logic       gen_step_en;
  logic [7:0] x2_en;
  logic       x1_en;
  logic [7:0] x2_clk;
  logic       x1_clk;

  assign gen_step_en = (|rd_data_valid) && (state == READ) && ((consume_m != 8'd0) || data_in);

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      x2_en[h] <= ((state == INIT) && (step == 4'(h + 1))) || gen_step_en;
    end
    x1_en <= ((state == INIT) && (step >= 4'd1) && (step <= 4'd8)) || gen_step_en;
  end

  clock_gate u_x1_gate (
    .clk     (clk),
    .enable  (x1_en),
    .scan_en (scan_en),
    .gclk    (x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    if (state == INIT) begin
      x1_state <= X1_START;
    end else begin
      x1_state <= x1_step2(x1_state);
    end
  end

  // Bit pairs 2-3, 6-7 and so on of each x2 word are stored inverted. A
  // shift moves a bit two places, between pairs of opposite polarity, so
  // every flop takes the inverted output of its source.
  localparam logic [30:0] X2_INVERTED = 31'h4CCC_CCCC;

  for (genvar h = 0; h < 8; h++) begin : g_x2
    clock_gate u_gate (
      .clk     (clk),
      .enable  (x2_en[h]),
      .scan_en (scan_en),
      .gclk    (x2_clk[h])
    );

    logic [30:0] word;

    always_ff @(posedge x2_clk[h]) begin
      if (state == INIT) begin
        word <= seed_state ^ X2_INVERTED;
      end else begin
        word <= x2_step2(word ^ X2_INVERTED) ^ X2_INVERTED;
      end
    end

    assign x2_state[h] = word ^ X2_INVERTED;
  end

  // u = r(m-1) conj(r(m)): 0 is +1, 1 is -1, 2 is +j, 3 is -j
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      logic [3:0] c;
      logic       x;
      logic       y;
      logic       s;
      c = x1_state[3:0] ^ x2_state[h][3:0];
      x = c[0] ^ c[2];
      y = c[1] ^ c[3];
      s = c[0] ^ c[1];
      code[h] = (x != y) ? {1'b1, x ^ s} : {1'b0, x};
    end
  end

  // --------------------------------------------------------------------------
  // Pilot pair products
  // --------------------------------------------------------------------------

  logic [63:0]        data_word;
  logic [15:0]        data_re;
  logic signed [7:0]  last_i;
  logic signed [7:0]  last_q;
  logic signed [7:0]  new_i;
  logic signed [7:0]  new_q;
  logic signed [7:0]  old_i;
  logic signed [7:0]  old_q;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_qq;
  logic signed [15:0] prod_qi;
  logic signed [15:0] prod_iq;
  logic [1:0]         code_4 [8];
  logic signed [16:0] pair_i;
  logic signed [16:0] pair_q;
  logic [1:0]         code_1 [8];
  logic [1:0]         code_2 [8];
  logic [1:0]         code_3 [8];

  always_comb begin
    if (rd_data_valid[0]) begin
      data_word = rd_data[0];
    end else if (rd_data_valid[1]) begin
      data_word = rd_data[1];
    end else begin
      data_word = rd_data[2];
    end
  end

  // Each RE is registered once more before it steers the generators
  always_ff @(posedge clk) begin
    data_re <= data_word[16 * job_q.n_id[1:0] +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_in <= 1'b0;
    end else begin
      data_in <= |rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], (state == READ) && data_in && !pair_start};
    end
  end

  always_ff @(posedge clk) begin
    if (data_in) begin
      new_i  <= data_re[7:0];
      new_q  <= data_re[15:8];
      old_i  <= last_i;
      old_q  <= last_q;
      last_i <= data_re[7:0];
      last_q <= data_re[15:8];
      code_1 <= code;
    end

    code_2 <= code_1;
    code_3 <= code_2;
    pair_i <= 17'(prod_ii) + 17'(prod_qq);
    pair_q <= 17'(prod_qi) - 17'(prod_iq);
    code_4 <= code_3;
  end

  // Products two cycles after new_i and old_i
  lane_mul #(.AW(8), .BW(8)) u_mul_ii (.clk(clk), .a(new_i), .b(old_i), .product(prod_ii));
  lane_mul #(.AW(8), .BW(8)) u_mul_qq (.clk(clk), .a(new_q), .b(old_q), .product(prod_qq));
  lane_mul #(.AW(8), .BW(8)) u_mul_qi (.clk(clk), .a(new_q), .b(old_i), .product(prod_qi));
  lane_mul #(.AW(8), .BW(8)) u_mul_iq (.clk(clk), .a(new_i), .b(old_q), .product(prod_iq));

  // --------------------------------------------------------------------------
  // Score accumulators
  // --------------------------------------------------------------------------

  logic signed [23:0] score_i [8];
  logic signed [23:0] score_q [8];

  logic clear_scores;
  logic score_en;
  logic score_clk;

  always_ff @(posedge clk) begin
    clear_scores <= (state == INIT);
    score_en     <= (state == INIT) || pipe_valid[2];
  end

  clock_gate u_score_gate (
    .clk     (clk),
    .enable  (score_en),
    .scan_en (scan_en),
    .gclk    (score_clk)
  );

  always_ff @(posedge score_clk) begin
    for (int h = 0; h < 8; h++) begin
      if (clear_scores) begin
        score_i[h] <= '0;
        score_q[h] <= '0;
      end else begin
        case (code_4[h])
          2'd0 : begin
            score_i[h] <= score_i[h] + 24'(pair_i);
            score_q[h] <= score_q[h] + 24'(pair_q);
          end
          2'd1 : begin
            score_i[h] <= score_i[h] - 24'(pair_i);
            score_q[h] <= score_q[h] - 24'(pair_q);
          end
          2'd2 : begin
            score_i[h] <= score_i[h] - 24'(pair_q);
            score_q[h] <= score_q[h] + 24'(pair_i);
          end
          default : begin
            score_i[h] <= score_i[h] + 24'(pair_q);
            score_q[h] <= score_q[h] - 24'(pair_i);
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Common normalization and winner
  // --------------------------------------------------------------------------

  logic [23:0]        ones;
  logic [23:0]        ones_next;
  logic signed [23:0] score_pick_i;
  logic signed [23:0] score_pick_q;
  logic [3:0]         norm_shift;
  logic [4:0]         ones_top;
  logic signed [11:0] scan_i;
  logic signed [11:0] scan_q;
  logic signed [11:0] square_src_i;
  logic signed [11:0] square_src_q;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic [2:0]         scan_hyp_1;
  logic [2:0]         scan_hyp_2;
  logic               scan_valid_1;
  logic               scan_valid_2;
  logic [23:0]        energy;
  logic [23:0]        best;
  logic signed [11:0] best_i;
  logic signed [11:0] best_q;

  always_comb begin
    ones_top = '0;
    for (int i = 0; i < 24; i++) begin
      if (ones[i]) begin
        ones_top = 5'(i);
      end
    end
  end

  // One's complement magnitude of every score component, ORed over eight cycles
  assign score_pick_i = score_i[step[2:0]];
  assign score_pick_q = score_q[step[2:0]];
  assign ones_next    = (score_pick_i ^ {24{score_pick_i[23]}}) | (score_pick_q ^ {24{score_pick_q[23]}});

  always_ff @(posedge clk) begin
    if (state == NORM) begin
      ones <= ((step == 4'd0) ? 24'd0 : ones) | ones_next;
    end
    if (state == SHIFT) begin
      norm_shift <= (ones_top > 5'd10) ? 4'(ones_top - 5'd10) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    scan_i       <= 12'(score_pick_i >>> norm_shift);
    scan_q       <= 12'(score_pick_q >>> norm_shift);
    scan_hyp_1   <= step[2:0];
    scan_valid_1 <= (state == SCAN) && (step < 4'd8);

    square_i     <= 23'(scan_i * scan_i);
    square_q     <= 23'(scan_q * scan_q);
    square_src_i <= scan_i;
    square_src_q <= scan_q;
    scan_hyp_2   <= scan_hyp_1;
    scan_valid_2 <= scan_valid_1;
  end

  assign energy = 24'(square_i) + 24'(square_q);

  always_ff @(posedge clk) begin
    if (scan_valid_2 && ((scan_hyp_2 == 3'd0) || (energy > best))) begin
      best   <= energy;
      hyp    <= scan_hyp_2;
      best_i <= square_src_i;
      best_q <= square_src_q;
    end
  end

  // --------------------------------------------------------------------------
  // Metric
  // --------------------------------------------------------------------------

  logic [9:0]  best_log;
  logic        best_zero;
  logic [10:0] metric_sum;

  lane_log16 #(.WIDTH(24)) u_log (
    .clk       (clk),
    .value     (best),
    .log_value (best_log),
    .zero      (best_zero)
  );

  assign metric_sum = 11'(best_log) + {2'd0, norm_shift, 5'd0};

  always_ff @(posedge clk) begin
    if ((state == LOG) && (step == 4'd2)) begin
      metric <= best_zero ? 10'd0 : 10'(metric_sum >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Angle of the winner
  // --------------------------------------------------------------------------

  logic signed [13:0] cordic_x;
  logic signed [13:0] cordic_y;
  logic [11:0]        cordic_t;
  logic [11:0]        delay_angle;

  always_ff @(posedge clk) begin
    if (state == LOG) begin
      if (best_i < 0) begin
        cordic_x <= -14'(best_i);
        cordic_y <= -14'(best_q);
        cordic_t <= 12'd2048;
      end else begin
        cordic_x <= 14'(best_i);
        cordic_y <= 14'(best_q);
        cordic_t <= 12'd0;
      end
    end else if (state == CORDIC) begin
      if (cordic_y >= 0) begin
        cordic_x <= cordic_x + (cordic_y >>> step);
        cordic_y <= cordic_y - (cordic_x >>> step);
        cordic_t <= cordic_t + cordic_angle(step);
      end else begin
        cordic_x <= cordic_x - (cordic_y >>> step);
        cordic_y <= cordic_y + (cordic_x >>> step);
        cordic_t <= cordic_t - cordic_angle(step);
      end
    end
  end

  assign delay_angle = 12'd16 - cordic_t;

  always_ff @(posedge clk) begin
    if ((state == SEED) && (step == 4'd2)) begin
      delay_est <= 8'($signed(delay_angle) >>> 5);
      x2_seed   <= seed_state;
    end
  end

endmodule
