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
  logic [9:0]       first_threshold;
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

  lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .first_threshold (first_threshold),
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
    .out_data        (out_data)
  );

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus files
  // --------------------------------------------------------------------------

  logic [63:0] buffer0 [128];
  logic [63:0] buffer1 [128];
  logic [63:0] buffer2 [128];
  logic [63:0] jobs [MAX_JOBS];
  logic [63:0] settings [4];
  integer      job_count;
  integer      contention;
  integer      stall;
  integer      fd;
  integer      cycle = 0;
  integer      next_job = 0;
  integer      results = 0;
  integer      seed = 1;

  initial begin
    $readmemh("case_buffer0.hex", buffer0);
    $readmemh("case_buffer1.hex", buffer1);
    $readmemh("case_buffer2.hex", buffer2);
    $readmemh("case_jobs.hex", jobs);
    $readmemh("case_settings.hex", settings);
    job_count       = int'(settings[0]);
    first_threshold = settings[1][9:0];
    contention      = int'(settings[2]);
    stall           = int'(settings[3]);
    fd = $fopen("case_out.txt", "w");
  end

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  assign job_valid = rst_n && (next_job < job_count);
  assign job       = job_t'(jobs[next_job % MAX_JOBS][$bits(job_t)-1:0]);

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      $fwrite(fd, "accept %0d %0d\n", next_job, cycle);
      next_job <= next_job + 1;
    end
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
      $fwrite(fd, "beat %0d %0d %032x\n", cycle, out_last, out_data);
      if (out_last) begin
        results <= results + 1;
      end
    end
    if (b_done) begin
      $fwrite(fd, "b_done %0d %0d\n", cycle, b_done_half);
    end
    if ((results == job_count) && !busy) begin
      $fwrite(fd, "end %0d\n", cycle);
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
