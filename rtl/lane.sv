// ============================================================================
// lane.sv : measurement lane, one cell-port profile per 512 cycles
// ============================================================================
module lane
  import ssbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  job_t                 job,
  input  cp_settings_t         job_settings,
  input  logic                 job_expected,

  output logic [2:0]           rd_req,
  output logic [2:0][6:0]      rd_addr,
  input  logic [2:0]           rd_gnt,
  input  logic [2:0]           rd_valid,
  input  logic [2:0][63:0]     rd_data,

  output logic                 b_done,
  output logic                 b_done_half,
  output logic                 busy,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_last,
  output logic [127:0]         out_data,
  output cp_settings_t         out_settings
);

  // Phase B hands sample k to the transform at frame position k. It is
  // started at this position, 34 cycles ahead of frame position 0.
  localparam logic [8:0] START_POS = 9'd478;

  // The frame waits here for a job in set-up. Stage 1 of the transform
  // neither reads nor writes its macro at this position.
  localparam logic [8:0] HOLD_POS = START_POS - 9'd1;

  // --------------------------------------------------------------------------
  // Reset, read data registers, frame counter
  // --------------------------------------------------------------------------

  logic             rst;
  logic [2:0]       data_valid;
  logic [2:0][63:0] data;
  logic [8:0]       frame_pos;
  logic [8:0]       lead_pos;
  logic             advance_next;
  logic             advance_2;
  logic             advance_1;
  logic             advance;
  logic             frame_clk;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
    end else begin
      data_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= rd_data;
  end

  // The advance of each cycle is decided three cycles ahead, from lead_pos,
  // the position that the frame will have then. The transform's free reads
  // take their addresses from lead_pos, and the rest of the transform and
  // the input side of phase C run on frame_clk. Reset leaves the frame three
  // cycles before HOLD_POS, so an idle lane stops there at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pos <= HOLD_POS - 9'd3;
      lead_pos  <= HOLD_POS;
      advance_2 <= 1'b1;
      advance_1 <= 1'b1;
      advance   <= 1'b1;
    end else begin
      if (advance) begin
        frame_pos <= frame_pos + 9'd1;
      end
      if (advance_next) begin
        lead_pos <= lead_pos + 9'd1;
      end
      advance_2 <= advance_next;
      advance_1 <= advance_2;
      advance   <= advance_1;
    end
  end

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  logic [2:0]      a_push;
  logic [6:0]      a_addr;
  logic [2:0]      a_full;
  logic [2:0]      a_data;
  logic [2:0]      b_want;
  logic [2:0][6:0] b_addr;
  logic [2:0]      b_take;
  logic [2:0]      b_data;

  for (genvar m = 0; m < 3; m++) begin : g_port
    lane_rd_port u_port (
      .clk        (clk),
      .rst        (rst),
      .a_push     (a_push[m]),
      .a_addr     (a_addr),
      .a_full     (a_full[m]),
      .b_want     (b_want[m]),
      .b_addr     (b_addr[m]),
      .b_take     (b_take[m]),
      .rd_req     (rd_req[m]),
      .rd_addr    (rd_addr[m]),
      .rd_gnt     (rd_gnt[m]),
      .data_valid (data_valid[m]),
      .a_data     (a_data[m]),
      .b_data     (b_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Phase A
  // --------------------------------------------------------------------------

  logic              a_done;
  logic              a_take_job;
  job_t              a_job;
  logic [2:0]        a_hyp;
  logic [9:0]        a_metric;
  logic signed [7:0] a_delay;
  logic [30:0]       a_x2_seed;

  lane_phase_a u_phase_a (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .rd_push       (a_push),
    .rd_addr       (a_addr),
    .rd_full       (a_full),
    .rd_data_valid (a_data),
    .rd_data       (data),
    .done          (a_done),
    .take          (a_take_job),
    .done_job      (a_job),
    .hyp           (a_hyp),
    .metric        (a_metric),
    .delay_est     (a_delay),
    .x2_seed       (a_x2_seed)
  );

  // --------------------------------------------------------------------------
  // Phase B and the job header it carries
  // --------------------------------------------------------------------------

  logic               b_ready;
  logic               b_idle;
  logic               b_start;
  logic [4:0]         b_exponent;
  logic signed [11:0] feed_i;
  logic signed [11:0] feed_q;
  logic               feed_first;
  lane_result_t       b_header;
  lane_result_t       b_header_n;
  cp_settings_t       a_settings;
  cp_settings_t       b_settings;
  logic [2:0][4:0]    a_shift;

  assign a_shift = {a_job.shift3, a_job.shift2, a_job.shift1};

  lane_phase_b u_phase_b (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .job_valid     (a_done),
    .job_take      (a_take_job),
    .job_half      (a_job.half),
    .job_n_id      (a_job.n_id),
    .job_origin    (a_job.origin),
    .job_shift     (a_shift),
    .x2_seed       (a_x2_seed),
    .idle          (b_idle),
    .ready         (b_ready),
    .start         (b_start),
    .exponent      (b_exponent),
    .rd_want       (b_want),
    .rd_addr       (b_addr),
    .rd_take       (b_take),
    .rd_data_valid (b_data),
    .rd_data       (data),
    .feed_i        (feed_i),
    .feed_q        (feed_q),
    .feed_first    (feed_first),
    .b_done        (b_done),
    .b_done_half   (b_done_half)
  );

  // Stored inverted. The flops take phase A's inverted outputs, and the job
  // table's entries take theirs.
  always_ff @(posedge clk) begin
    if (a_take_job) begin
      b_header_n            <= '1;
      b_header_n.hdr        <= ~a_job.hdr;
      b_header_n.cell_index <= ~a_job.cell_index;
      b_header_n.n_id       <= ~a_job.n_id;
      b_header_n.origin     <= ~a_job.origin;
      b_header_n.hyp        <= ~a_hyp;
      b_header_n.metric     <= ~a_metric;
      b_header_n.delay_est  <= ~a_delay;
    end
  end

  assign b_header = ~b_header_n;

  // Settings of the job in phase A and in set-up
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      a_settings <= job_settings;
    end
    if (a_take_job) begin
      b_settings <= a_settings;
    end
  end

  // --------------------------------------------------------------------------
  // Job start and frame slots
  // --------------------------------------------------------------------------

  // A job starts only when the job three places before it has left the
  // lane, so that its span bank and its entry in the job table are free
  // before it needs them, whatever the output stalls. The entry of
  // start_tag is free at every start position, so it is written there
  // whether the job starts or not.
  logic [1:0]   in_flight;
  logic         sent;
  logic [1:0]   start_tag;
  lane_result_t info [4];
  logic         pend_valid;
  logic [1:0]   pend_tag;
  logic [4:0]   info_exp [4];
  cp_settings_t info_settings [4];
  logic         slot1_valid;
  logic [1:0]   slot1_tag;
  logic         slot2_valid;
  logic [1:0]   slot2_tag;
  logic [1:0]   end_tag;
  logic [1:0]   head_tag;
  logic [3:0]   info_en;
  logic [3:0]   info_clk;
  logic [1:0]   streams;
  logic         waiting;
  logic         hold;

  assign b_start = b_ready && (frame_pos == START_POS) && (in_flight != 2'd3);

  // The frame stops at HOLD_POS while a job is in phase A or in set-up or
  // is expected from a half being written, and while no started job has
  // samples left in the transform or at the input of phase C. It never
  // stops with three jobs in the lane, because their results may need the
  // frame to move before one of them can leave.
  assign waiting      = job_valid || !job_ready || (!b_idle && !b_ready) || job_expected;
  assign hold         = (lead_pos == HOLD_POS) && !b_ready && (in_flight != 2'd3) &&
                        (waiting || (streams == 2'd0));
  assign advance_next = !hold;

  // A job's stream has passed phase C's input once the frame has left
  // HOLD_POS twice after its start
  always_ff @(posedge clk) begin
    if (rst) begin
      streams <= '0;
    end else if (b_start) begin
      streams <= 2'd2;
    end else if (advance && (frame_pos == HOLD_POS) && (streams != 2'd0)) begin
      streams <= streams - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight   <= '0;
      start_tag   <= '0;
      pend_valid  <= 1'b0;
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + 2'(b_start) - 2'(sent);
      if (b_start) begin
        start_tag  <= start_tag + 2'd1;
        pend_valid <= 1'b1;
      end else if (frame_pos == 9'd0) begin
        pend_valid <= 1'b0;
      end
      if (frame_pos == 9'd0) begin
        slot1_valid <= pend_valid;
        slot2_valid <= slot1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      info_en[e] <= (frame_pos == HOLD_POS) && advance && (start_tag == 2'(e));
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_info
    clock_gate u_gate (
      .clk     (clk),
      .enable  (info_en[e]),
      .scan_en (scan_en),
      .gclk    (info_clk[e])
    );

    lane_result_t entry;
    logic [4:0]   entry_exp;
    cp_settings_t entry_settings;

    always_ff @(posedge info_clk[e]) begin
      entry          <= b_header;
      entry_exp      <= b_exponent;
      entry_settings <= b_settings;
    end

    assign info[e]          = entry;
    assign info_exp[e]      = entry_exp;
    assign info_settings[e] = entry_settings;
  end

  always_ff @(posedge clk) begin
    if (b_start) begin
      pend_tag <= start_tag;
    end
    if (frame_pos == 9'd0) begin
      slot1_tag <= pend_tag;
      slot2_tag <= slot1_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Transform and phase C
  // --------------------------------------------------------------------------

  logic [8:0]         h_pos;
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;

  lane_ifft u_ifft (
    .clk       (clk),
    .frame_clk (frame_clk),
    .rst       (rst),
    .frame_pos (frame_pos),
    .lead_pos  (lead_pos),
    .in_i      (feed_i),
    .in_q      (feed_q),
    .out_pos   (h_pos),
    .out_i     (h_i),
    .out_q     (h_q)
  );

  lane_phase_c u_phase_c (
    .clk             (clk),
    .frame_clk       (frame_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t               (h_pos),
    .h_i             (h_i),
    .h_q             (h_q),
    .job_valid       (slot2_valid),
    .job_tag         (slot2_tag),
    .end_tag         (end_tag),
    .end_exponent    (info_exp[end_tag]),
    .end_threshold   (info_settings[end_tag].first_threshold),
    .head_tag        (head_tag),
    .head_info       (info[head_tag]),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_last        (out_last),
    .out_data        (out_data),
    .sent            (sent)
  );

  // The settings of the result at the output hold from its header to its
  // last beat
  assign out_settings = info_settings[head_tag];

  assign busy = !job_ready || !b_idle || (in_flight != 2'd0);

  // Sample 0 of a job must meet frame position 0, and the frame stops
  // nowhere but at HOLD_POS
  always_ff @(posedge clk) begin
    if (!rst && feed_first) begin
      assert (frame_pos == 9'd0);
    end
    if (rst_n && !rst && !advance) begin
      assert (frame_pos == HOLD_POS);
    end
  end

endmodule
