// ============================================================================
// lane_sched.sv : cell jobs to lanes, buffer half release, burst ends
// ============================================================================
module lane_sched
  import ssbm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cp_assign,
  input  logic                   assign_half,
  input  logic [31:0]            cell_en,
  input  logic [31:0][9:0]       cell_nid,
  input  logic [31:0][7:0]       cell_origin,
  input  cp_settings_t           settings,

  input  logic                   cp_ready,
  input  logic                   cp_ready_half,
  input  cp_hdr_t [1:0]          half_hdr,
  input  logic [1:0][2:0][4:0]   half_shift,
  input  logic [1:0]             half_writing,
  output logic                   half_release,
  output logic                   release_half,

  output logic [LANES-1:0]       job_valid,
  input  logic [LANES-1:0]       job_ready,
  output job_t                   job,
  output cp_settings_t           job_settings,
  input  logic [LANES-1:0]       b_done,
  input  logic [LANES-1:0]       b_done_half,
  input  logic [LANES-1:0]       lane_busy,
  output logic                   job_expected,

  output logic                   burst_done
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Cell list of the carrier and the settings, copied when the RE buffer
  // assigns the half
  // --------------------------------------------------------------------------

  logic [1:0]           copy_carrier;
  logic [1:0][7:0]      cells;
  logic [1:0][7:0]      cells_copy;
  logic [1:0][7:0][9:0] nid;
  logic [1:0][3:0]      total;
  logic [1:0]           active;
  logic [3:0]           enabled_count;
  logic [7:0]           carrier_en;
  cp_settings_t [1:0]   settings_copy;

  assign copy_carrier = half_hdr[assign_half].carrier;
  assign carrier_en   = cell_en[8*copy_carrier +: 8];

  always_comb begin
    enabled_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      enabled_count = enabled_count + 4'(carrier_en[c]);
    end
  end

  // A half still queued here is never overwritten by a stray assignment.
  // The assignment comes at the carrier-port's first RE, long before the
  // next carrier-port's first beat can apply a COMMIT, so the copy holds the
  // active set in force at the carrier-port's own first beat.
  always_ff @(posedge clk) begin
    if (cp_assign & ~active[assign_half]) begin
      total[assign_half]         <= enabled_count;
      cells_copy[assign_half]    <= carrier_en;
      settings_copy[assign_half] <= settings;
      for (int c = 0; c < 8; c++) begin
        nid[assign_half][c] <= cell_nid[8*copy_carrier + c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue of ready halves and the issuing head
  // --------------------------------------------------------------------------

  logic       older;
  logic       head;
  logic       head_valid;
  logic [1:0] started;
  logic [1:0] zero_pending;
  logic [1:0] pending_issue;

  assign pending_issue[0] = active[0] & (cells[0] != 8'd0);
  assign pending_issue[1] = active[1] & (cells[1] != 8'd0);
  assign head_valid       = |pending_issue;
  assign head             = pending_issue[older] ? older : ~older;

  // --------------------------------------------------------------------------
  // Burst end before the first carrier-port of a new parity
  // --------------------------------------------------------------------------

  logic       last_parity;
  logic       have_last;
  logic       head_parity;
  logic       need_burst;
  logic       lanes_idle;
  logic [1:0] quiet;

  assign head_parity = half_hdr[head].parity;
  assign need_burst  = have_last & (head_parity != last_parity);

  // lane_busy rises the cycle after a lane takes its job, so the lanes count
  // as idle only two cycles after the last transfer
  assign lanes_idle = (lane_busy == '0) & (job_valid == '0) & (quiet == 2'd2);

  // --------------------------------------------------------------------------
  // Job issue, lowest ready lane first
  // --------------------------------------------------------------------------

  logic [LANES-1:0] free_lane;
  logic [LANES-1:0] pick;
  logic [2:0]       next_cell;
  logic             issue;
  logic             start;
  logic [1:0][3:0]  done_count;
  logic [1:0][3:0]  done_add;
  logic [1:0]       finished;
  logic             release_any;
  logic             release_pick;

  always_comb begin
    next_cell = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (cells[head][c]) begin
        next_cell = 3'(c);
      end
    end
  end

  always_comb begin
    pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (job_ready[lane]) begin
        pick = '0;
        pick[lane] = 1'b1;
      end
    end
  end

  assign free_lane = (job_valid == '0) ? job_ready : '0;
  assign start     = head_valid & ~started[head] & (~need_burst | lanes_idle);
  // No job leaves in the cycle of burst_done, because the tracker moves the
  // cell origins at that edge and the job must carry the new one
  assign issue     = head_valid & started[head] & (free_lane != '0) & ~burst_done;

  always_comb begin
    done_add = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (b_done[lane]) begin
        done_add[b_done_half[lane]] = done_add[b_done_half[lane]] + 4'd1;
      end
    end
  end

  assign finished[0]  = zero_pending[0] | (active[0] & (cells[0] == 8'd0) & (done_count[0] == total[0]));
  assign finished[1]  = zero_pending[1] | (active[1] & (cells[1] == 8'd0) & (done_count[1] == total[1]));
  assign release_any  = |finished;
  assign release_pick = ~finished[0];

  logic joining;
  logic other_stays;

  assign joining     = cp_ready & (total[cp_ready_half] != 4'd0);
  assign other_stays = active[~cp_ready_half] & ~(release_any & (release_pick != cp_ready_half));

  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 2'b00;
      cells        <= '0;
      started      <= 2'b00;
      zero_pending <= 2'b00;
      done_count   <= '0;
      older        <= 1'b0;
      last_parity  <= 1'b0;
      have_last    <= 1'b0;
      quiet        <= 2'd0;
      job_valid    <= '0;
      burst_done   <= 1'b0;
      half_release <= 1'b0;
      release_half <= 1'b0;
    end else begin
      burst_done   <= 1'b0;
      half_release <= 1'b0;

      // Completions
      for (int half = 0; half < 2; half++) begin
        if (active[half]) begin
          done_count[half] <= done_count[half] + done_add[half];
        end
      end

      // Start of a head half, after a burst end if its parity changed
      if (start) begin
        started[head] <= 1'b1;
        last_parity   <= head_parity;
        have_last     <= 1'b1;
        burst_done    <= need_burst;
      end

      // Transfer to a lane
      if ((job_valid & job_ready) != '0) begin
        job_valid <= '0;
        quiet     <= 2'd0;
      end else if (quiet != 2'd2) begin
        quiet <= quiet + 2'd1;
      end

      if (issue) begin
        job_valid              <= free_lane & pick;
        cells[head][next_cell] <= 1'b0;
      end

      // Release of a finished half
      if (release_any) begin
        half_release               <= 1'b1;
        release_half               <= release_pick;
        active[release_pick]       <= 1'b0;
        zero_pending[release_pick] <= 1'b0;
      end

      // A ready half joins the queue, or is released at once without cells
      if (joining) begin
        active[cp_ready_half]     <= 1'b1;
        cells[cp_ready_half]      <= cells_copy[cp_ready_half];
        started[cp_ready_half]    <= 1'b0;
        done_count[cp_ready_half] <= 4'd0;
      end
      if (cp_ready & (total[cp_ready_half] == 4'd0)) begin
        zero_pending[cp_ready_half] <= 1'b1;
      end

      // The older half is the one that stays queued
      if (joining) begin
        older <= other_stays ? ~cp_ready_half : cp_ready_half;
      end else if (release_any & active[~release_pick]) begin
        older <= ~release_pick;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Jobs on their way
  // --------------------------------------------------------------------------

  // A half of the running burst that is being written with enabled cells,
  // or is queued with jobs left, brings jobs that start without a burst end.
  // The lanes keep their frames for them. Nothing counts while a half of a
  // new burst is queued, because its burst end needs the lanes to drain.
  // cp_ready bridges the cycle between the end of the writing and the half
  // joining the queue. The halves are judged apart, not through the head,
  // to keep the path short.
  logic [1:0] same_burst;
  logic [1:0] filling;
  logic [1:0] coming;
  logic       burst_wait;

  for (genvar half = 0; half < 2; half++) begin : g_coming
    assign same_burst[half] = ~have_last | (half_hdr[half].parity == last_parity);
    assign filling[half]    = (half_writing[half] | (cp_ready & (cp_ready_half == 1'(half)))) &
                              (total[half] != 4'd0);
    assign coming[half]     = (filling[half] | pending_issue[half]) & same_burst[half];
  end

  assign burst_wait = |(pending_issue & ~same_burst);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_expected <= 1'b0;
    end else begin
      job_expected <= (|coming) & ~burst_wait;
    end
  end

  // --------------------------------------------------------------------------
  // Job fields, taken at issue, and the settings of the job's half, which
  // stay while the half is queued
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (issue) begin
      job.half       <= head;
      job.hdr        <= half_hdr[head];
      job.cell_index <= next_cell;
      job.n_id       <= nid[head][next_cell];
      job.origin     <= cell_origin[{half_hdr[head].carrier, next_cell}];
      job.shift1     <= half_shift[head][0];
      job.shift2     <= half_shift[head][1];
      job.shift3     <= half_shift[head][2];
    end
  end

  assign job_settings = settings_copy[job.half];

endmodule
