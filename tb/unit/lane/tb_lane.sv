// ============================================================================
// tb_lane.sv : lane jobs against the model, RE buffer with a second lane
// ============================================================================
module tb_lane;

  import ssbm_pkg::*;

  localparam int MAX_JOBS = 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             job_valid;
  logic             job_ready;
  job_t             job;
  cp_settings_t     job_settings;
  logic             job_expected = 1'b0;
  logic [2:0]       rd_req;
  logic [2:0][6:0]  rd_addr;
  logic [2:0]       rd_gnt;
  logic [2:0]       rd_valid;
  logic [2:0][63:0] rd_data;
  logic             b_done;
  logic             b_done_half;
  logic             busy;
  logic             out_valid;
  logic             out_ready;
  logic             out_last;
  logic [127:0]     out_data;
  cp_settings_t     out_settings;

  lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .job_settings    (job_settings),
    .job_expected    (job_expected),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_gnt          (rd_gnt),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .b_done          (b_done),
    .b_done_half     (b_done_half),
    .busy            (busy),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_last        (out_last),
    .out_data        (out_data),
    .out_settings    (out_settings)
  );

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus files
  // --------------------------------------------------------------------------

  logic [63:0]  buffer0 [128];
  logic [63:0]  buffer1 [128];
  logic [63:0]  buffer2 [128];
  logic [127:0] jobs [MAX_JOBS];
  logic [63:0]  settings [4];
  logic [63:0]  hold [MAX_JOBS];
  integer       job_count;
  integer       contention;
  integer       stall;
  integer       expected_mode;
  integer       fd;
  integer       cycle = 0;
  integer       next_job = 0;
  integer       results = 0;
  integer       done_at = -1;
  integer       seed = 1;

  initial begin
    $readmemh("case_buffer0.hex", buffer0);
    $readmemh("case_buffer1.hex", buffer1);
    $readmemh("case_buffer2.hex", buffer2);
    $readmemh("case_jobs.hex", jobs);
    $readmemh("case_settings.hex", settings);
    $readmemh("case_hold.hex", hold);
    job_count     = int'(settings[0]);
    contention    = int'(settings[1]);
    stall         = int'(settings[2]);
    expected_mode = int'(settings[3]);
    fd = $fopen("case_out.txt", "w");
  end

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  // Each job is held back for its cycles of case_hold.hex after the one
  // before it is accepted
  integer offer_at = 0;
  logic   offered  = 1'b0;

  assign job_valid = rst_n && (next_job < job_count) && (cycle >= offer_at);
  assign job          = job_t'(jobs[next_job % MAX_JOBS][$bits(job_t)-1:0]);
  assign job_settings = cp_settings_t'(jobs[next_job % MAX_JOBS][64 +: $bits(cp_settings_t)]);

  always @(posedge clk) begin
    if (job_valid && !offered) begin
      $fwrite(fd, "offer %0d %0d %0d %0d %0d %0d\n", next_job, cycle, dut.frame_pos, int'(dut.advance),
              int'(busy), dut.lead_pos);
    end
    offered <= job_valid && !job_ready;
    if (job_valid && job_ready) begin
      $fwrite(fd, "accept %0d %0d\n", next_job, cycle);
      next_job <= next_job + 1;
      offer_at <= cycle + int'(hold[(next_job + 1) % MAX_JOBS]);
    end
  end

  // Scheduler view of the case as one burst: jobs are expected, one cycle
  // late, while any job is still to be offered
  always @(posedge clk) begin
    job_expected <= rst_n && (expected_mode == 1) && (next_job + int'(job_valid) < job_count);
  end

  // --------------------------------------------------------------------------
  // RE buffer: round robin against a second lane, data three cycles after
  // the grant; the second lane's data also appear on rd_data
  // --------------------------------------------------------------------------

  logic [2:0]      other_req;
  logic [2:0]      other_gnt;
  logic [2:0]      last_was_dut;
  logic [2:0][2:0] valid_pipe;
  logic [2:0][2:0] other_pipe;
  logic [6:0]      addr_pipe [3][3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      other_req[m] = (contention != 0) && (((cycle + 5 * m) % 7) != 0);
      if (rd_req[m] && other_req[m]) begin
        rd_gnt[m]    = !last_was_dut[m];
        other_gnt[m] = last_was_dut[m];
      end else begin
        rd_gnt[m]    = rd_req[m];
        other_gnt[m] = other_req[m];
      end
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (rd_gnt[m]) begin
        last_was_dut[m] <= 1'b1;
      end else if (other_gnt[m]) begin
        last_was_dut[m] <= 1'b0;
      end
      valid_pipe[m] <= {valid_pipe[m][1:0], rd_gnt[m]};
      other_pipe[m] <= {other_pipe[m][1:0], other_gnt[m]};
      addr_pipe[m][0] <= rd_addr[m];
      addr_pipe[m][1] <= addr_pipe[m][0];
      addr_pipe[m][2] <= addr_pipe[m][1];
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      rd_valid[m] = valid_pipe[m][2];
      if (valid_pipe[m][2]) begin
        rd_data[m] = (m == 0) ? buffer0[addr_pipe[m][2]] :
                     ((m == 1) ? buffer1[addr_pipe[m][2]] : buffer2[addr_pipe[m][2]]);
      end else if (other_pipe[m][2]) begin
        rd_data[m] = {16{4'hd}};
      end else begin
        rd_data[m] = 'x;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity of the transform's delay RAMs and of the SSS word load
  // --------------------------------------------------------------------------

  // The read enables are taken at the RAM ports, so that a change of the
  // connection is seen as well as one of the schedule. A job's frame runs
  // from its first sample to frame position 511, waits included.
  localparam logic [8:0] LAST_POS = 9'd511;

  logic   in_frame   = 1'b0;
  integer frame_job  = 0;
  integer frames     = 0;
  integer window     = 0;
  integer waited     = 0;
  integer reads [3];
  integer sss_loads  = 0;
  integer b_jobs     = 0;

  logic [2:0] read_enable;

  assign read_enable = {dut.u_ifft.u_stage3.g_macro64.u_delay.rd_en,
                        dut.u_ifft.u_stage2.g_macro128.u_delay.rd_en,
                        dut.u_ifft.u_stage1.g_packed.u_delay.rd_en};

  always @(posedge clk) begin
    if (rst_n && (dut.frame_pos == 9'd0)) begin
      frames <= frames + 1;
    end

    if (dut.feed_first) begin
      $fwrite(fd, "frame %0d %0d\n", cycle, frames);
      in_frame <= 1'b1;
      window   <= 1;
      waited   <= int'(!dut.advance);
      for (int stage = 0; stage < 3; stage++) begin
        reads[stage] <= int'(read_enable[stage]);
      end
    end else if (in_frame) begin
      window <= window + 1;
      waited <= waited + int'(!dut.advance);
      for (int stage = 0; stage < 3; stage++) begin
        reads[stage] <= reads[stage] + int'(read_enable[stage]);
      end
      if (dut.frame_pos == LAST_POS) begin
        $fwrite(fd, "reads %0d %0d %0d %0d %0d %0d\n", frame_job, reads[0] + int'(read_enable[0]),
                reads[1] + int'(read_enable[1]), reads[2] + int'(read_enable[2]), window + 1,
                waited + int'(!dut.advance));
        frame_job <= frame_job + 1;
        in_frame  <= 1'b0;
      end
    end

    if (dut.u_phase_b.u_sss_gate.enable) begin
      sss_loads <= sss_loads + 1;
    end
    if (b_done) begin
      $fwrite(fd, "sss_loads %0d %0d\n", b_jobs, sss_loads);
      b_jobs    <= b_jobs + 1;
      sss_loads <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Starts, and frame waits with three jobs in the lane
  // --------------------------------------------------------------------------

  integer started = 0;
  integer readies = 0;
  integer in_lane = 0;
  integer full_waits = 0;
  logic   was_ready = 1'b0;

  always @(posedge clk) begin
    was_ready <= dut.b_ready;
    if (dut.b_ready && !was_ready) begin
      $fwrite(fd, "ready %0d %0d\n", readies, cycle);
      readies <= readies + 1;
    end
    if (dut.b_start) begin
      $fwrite(fd, "start %0d %0d %0d\n", started, cycle, in_lane);
      started <= started + 1;
    end
    in_lane <= in_lane + int'(dut.b_start) - int'(out_valid && out_ready && out_last);
    if (rst_n && !dut.advance && (in_lane == 3)) begin
      if (full_waits == 0) begin
        $fwrite(fd, "full_wait %0d\n", cycle);
      end
      full_waits <= full_waits + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Output, with stalls
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 10) begin
      rst_n <= 1'b1;
    end
    if ((stall == 2) && (cycle >= 1500) && (cycle < 4500)) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= (stall == 0) || ($urandom(seed + cycle) % 4 != 0);
    end
    if (out_valid && out_ready) begin
      $fwrite(fd, "beat %0d %0d %032x %06x\n", cycle, out_last, out_data, out_settings);
      if (out_last) begin
        results <= results + 1;
      end
    end
    if (b_done) begin
      $fwrite(fd, "b_done %0d %0d\n", cycle, b_done_half);
    end
    // The run goes on for a frame after the last result, so that the rest
    // of the frame is seen
    if ((results == job_count) && !busy && (done_at < 0)) begin
      $fwrite(fd, "end %0d\n", cycle);
      done_at <= cycle;
    end
    if ((done_at >= 0) && (cycle == done_at + 600)) begin
      $fwrite(fd, "full_waits %0d\n", full_waits);
      $fwrite(fd, "frames %0d %0d\n", frames, dut.frame_pos);
      $fclose(fd);
      $finish;
    end
    if (cycle == 40000) begin
      $fwrite(fd, "timeout %0d\n", cycle);
      $fclose(fd);
      $finish;
    end
  end

endmodule
