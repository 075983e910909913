// ============================================================================
// report.sv : moments, divide, square root and AXI4-Stream report
// ============================================================================
module report
  import ssbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   rel_threshold,

  output logic         snap_req_tgl,
  input  logic         snap_ack_tgl,
  input  logic [15:0]  snap_received,
  input  logic [15:0]  snap_dropped,

  input  logic         cp_drop,
  input  logic [1:0]   sat_inc,
  input  logic         profile_done,

  input  logic         walk_start,
  output logic         walk_ready,
  output logic         walk_done,
  output logic         slot_request,
  output logic [6:0]   slot_index,
  input  logic         slot_reply,
  input  logic         slot_holds,
  input  logic [10:0]  slot_beam,
  input  logic [9:0]   slot_nid,
  input  logic [9:0]   slot_rsrp,
  input  logic [9:0]   slot_noise,
  input  logic [7:0]   slot_origin,

  output logic         readout_valid,
  input  logic         readout_ready,
  output logic         readout_keep,
  output logic [6:0]   readout_slot,
  output logic [2:0]   readout_word,
  input  logic         readout_data_valid,
  input  logic [255:0] readout_data,
  output logic         lock_valid,
  output logic [6:0]   lock_slot,

  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  output logic         rpt_tlast,
  input  logic         rpt_tready
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Slot description carried with a profile through the stages
  typedef struct packed {
    logic [6:0]  slot;
    logic [10:0] beam;
    logic [9:0]  nid;
    logic [9:0]  rsrp;
    logic [9:0]  noise;
    logic [7:0]  origin;
  } slot_info_t;

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_ASK,
    WALK_WAIT,
    WALK_HOLD,
    WALK_NEXT,
    WALK_CLOSE,
    WALK_FINISH
  } walk_state_t;

  walk_state_t walk_state;
  slot_info_t  walk_info;
  logic [3:0]  threshold_shift;
  logic        moments_idle;
  logic        arith_idle;
  logic        beam_pending;
  logic        status_pending;
  logic        snapshot_waiting;
  logic        drained;

  assign walk_ready = walk_state == WALK_IDLE;
  assign drained    = moments_idle && arith_idle && !beam_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state     <= WALK_IDLE;
      slot_request   <= 1'b0;
      walk_done      <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      slot_request <= 1'b0;
      walk_done    <= 1'b0;
      if (!rpt_tvalid || rpt_tready) begin
        status_pending <= 1'b0;
      end
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_state <= WALK_ASK;
          end
        end
        WALK_ASK: begin
          slot_request <= 1'b1;
          walk_state   <= WALK_WAIT;
        end
        WALK_WAIT: begin
          if (slot_reply && slot_holds) begin
            walk_state <= WALK_HOLD;
          end else if (slot_reply) begin
            walk_state <= WALK_NEXT;
          end
        end
        WALK_HOLD: begin
          if (moments_idle) begin
            walk_state <= WALK_NEXT;
          end
        end
        WALK_NEXT: begin
          if (walk_info.slot == 7'd127) begin
            walk_state <= WALK_CLOSE;
          end else begin
            walk_state <= WALK_ASK;
          end
        end

        // Slots may change owner once the last profile has been read
        WALK_CLOSE: begin
          if (!lock_valid) begin
            walk_done  <= 1'b1;
            walk_state <= WALK_FINISH;
          end
        end
        default: begin
          if (drained && !snapshot_waiting && !status_pending) begin
            status_pending <= 1'b1;
            walk_state     <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (walk_state)
      WALK_IDLE: begin
        walk_info.slot  <= 7'd0;
        threshold_shift <= rel_threshold;
      end
      WALK_WAIT: begin
        walk_info.beam   <= slot_beam;
        walk_info.nid    <= slot_nid;
        walk_info.rsrp   <= slot_rsrp;
        walk_info.noise  <= slot_noise;
        walk_info.origin <= slot_origin;
      end
      WALK_NEXT: begin
        walk_info.slot <= walk_info.slot + 7'd1;
      end
      default: begin
      end
    endcase
  end

  assign slot_index = walk_info.slot;

  // --------------------------------------------------------------------------
  // Moments
  // --------------------------------------------------------------------------

  slot_info_t  moment_info_n;
  logic        moment_valid;
  logic        moment_ready;
  logic [37:0] m0;
  logic [42:0] m1;
  logic [48:0] m2;
  logic [6:0]  counted;

  // Stored inverted, between the true walk and arithmetic copies, so that
  // each copy takes the inverted outputs of the one before it
  always_ff @(posedge clk) begin
    if (walk_state == WALK_HOLD && moments_idle) begin
      moment_info_n <= ~walk_info;
    end
  end

  report_moments u_moments (
    .clk                (clk),
    .reset              (reset),
    .rel_threshold      (threshold_shift),
    .begin_slot         (walk_state == WALK_HOLD && moments_idle),
    .slot               (walk_info.slot),
    .idle               (moments_idle),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .readout_keep       (readout_keep),
    .readout_slot       (readout_slot),
    .readout_word       (readout_word),
    .readout_data_valid (readout_data_valid),
    .readout_data       (readout_data),
    .lock_valid         (lock_valid),
    .lock_slot          (lock_slot),
    .result_valid       (moment_valid),
    .result_ready       (moment_ready),
    .m0                 (m0),
    .m1                 (m1),
    .m2                 (m2),
    .counted            (counted)
  );

  // --------------------------------------------------------------------------
  // Mean and spread
  // --------------------------------------------------------------------------

  slot_info_t  arith_info;
  logic [6:0]  arith_counted;
  logic        arith_empty;
  logic        arith_valid;
  logic        arith_ready;
  logic [21:0] mean_quotient;
  logic [21:0] spread;

  assign moment_ready = moment_valid && arith_idle;

  always_ff @(posedge clk) begin
    if (moment_ready) begin
      arith_info    <= ~moment_info_n;
      arith_counted <= counted;
      arith_empty   <= m0 == 38'd0;
    end
  end

  report_arith u_arith (
    .clk           (clk),
    .reset         (reset),
    .start         (moment_ready),
    .idle          (arith_idle),
    .m0            (m0),
    .m1            (m1),
    .m2            (m2),
    .result_valid  (arith_valid),
    .result_ready  (arith_ready),
    .mean_quotient (mean_quotient),
    .spread        (spread)
  );

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic [63:0] beat_a_n;
  logic [63:0] beat_b_n;
  logic        beat_b_next;
  logic [29:0] mean_delay;
  logic [8:0]  origin_offset;

  assign arith_ready   = arith_valid && !beam_pending;
  assign origin_offset = {arith_info.origin[7], arith_info.origin} - 9'd8;
  always_comb begin
    if (arith_empty) begin
      mean_delay = 30'd0;
    end else begin
      mean_delay = {8'd0, mean_quotient} + {{5{origin_offset[8]}}, origin_offset, 16'd0};
    end
  end

  // Both beats are stored inverted. They take the inverted outputs of the
  // arithmetic copy and give true words to the output register.
  always_ff @(posedge clk) begin
    if (arith_ready) begin
      beat_a_n <= ~{2'd2,
                    arith_info.slot,
                    arith_info.beam,
                    arith_info.nid,
                    arith_info.rsrp,
                    arith_info.noise,
                    arith_counted,
                    6'd0,
                    arith_empty};
      beat_b_n <= ~{2'd3, mean_delay, 10'd0, spread};
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot of the rx counters and core counters
  // --------------------------------------------------------------------------

  logic        ack_synced;
  logic [15:0] profile_count;
  logic [15:0] drop_count;
  logic [13:0] saturation_count;
  logic [14:0] saturation_sum;
  logic [15:0] status_received;
  logic [15:0] status_rx_dropped;
  logic [15:0] status_core_dropped;
  logic [15:0] status_dropped;
  logic [15:0] status_profiles;
  logic [13:0] status_saturated;

  sync_cell #(.STAGES(2)) u_ack_sync (
    .clk (clk),
    .d   (snap_ack_tgl),
    .q   (ack_synced)
  );

  assign saturation_sum = {1'b0, saturation_count} + {13'd0, sat_inc};

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_req_tgl     <= 1'b0;
      snapshot_waiting <= 1'b0;
      profile_count    <= 16'd0;
      drop_count       <= 16'd0;
      saturation_count <= 14'd0;
    end else begin
      if (walk_state == WALK_IDLE && walk_start) begin
        snap_req_tgl     <= !snap_req_tgl;
        snapshot_waiting <= 1'b1;
      end else if (snapshot_waiting && ack_synced == snap_req_tgl) begin
        snapshot_waiting <= 1'b0;
      end
      profile_count <= profile_count + {15'd0, profile_done};
      drop_count    <= drop_count + {15'd0, cp_drop};
      if (saturation_sum[14]) begin
        saturation_count <= 14'h3FFF;
      end else begin
        saturation_count <= saturation_sum[13:0];
      end
    end
  end

  // The rx side holds its counters from the acknowledge until the next
  // request. They are taken into flops before any logic.
  always_ff @(posedge clk) begin
    if (snapshot_waiting && ack_synced == snap_req_tgl) begin
      status_received     <= snap_received;
      status_rx_dropped   <= snap_dropped;
      status_core_dropped <= drop_count;
      status_profiles     <= profile_count;
      status_saturated    <= saturation_count;
    end
    status_dropped <= status_rx_dropped + status_core_dropped;
  end

  // --------------------------------------------------------------------------
  // AXI4-Stream output
  // --------------------------------------------------------------------------

  // A pending status beat closes the previous walk, so it goes before beams

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_tvalid   <= 1'b0;
      rpt_tlast    <= 1'b0;
      beam_pending <= 1'b0;
      beat_b_next  <= 1'b0;
    end else begin
      if (arith_ready) begin
        beam_pending <= 1'b1;
        beat_b_next  <= 1'b0;
      end
      if (!rpt_tvalid || rpt_tready) begin
        if (status_pending) begin
          rpt_tvalid <= 1'b1;
          rpt_tlast  <= 1'b1;
        end else if (beam_pending) begin
          rpt_tvalid  <= 1'b1;
          rpt_tlast   <= 1'b0;
          beat_b_next <= !beat_b_next;
          if (beat_b_next) begin
            beam_pending <= 1'b0;
          end
        end else begin
          rpt_tvalid <= 1'b0;
          rpt_tlast  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rpt_tvalid || rpt_tready) begin
      if (status_pending) begin
        rpt_tdata <= {2'd1, status_received, status_dropped, status_profiles, status_saturated};
      end else if (beam_pending && beat_b_next) begin
        rpt_tdata <= ~beat_b_n;
      end else if (beam_pending) begin
        rpt_tdata <= ~beat_a_n;
      end
    end
  end

endmodule
