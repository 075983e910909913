// ============================================================================
// race_monitor.sv : walk races of profile_rmw, counted inside the design
// ============================================================================

// ----------------------------------------------------------------------------
// Result adds across a walk's lock
// ----------------------------------------------------------------------------

module race_lock_monitor #(
  parameter int WALKS = 64
) (
  input logic       clk,
  input logic       walk_start,
  input logic       update_valid,
  input logic       update_ready,
  input logic       update_clear,
  input logic [6:0] update_slot,
  input logic [2:0] update_word,
  input logic       lock_valid,
  input logic [6:0] lock_slot
);

  int   walk = -1;
  int   straddles [WALKS];
  int   straddle_slot [WALKS];
  bit   adding [128];
  bit   crossed [128];
  logic last_lock_valid = 1'b0;
  logic [6:0] last_lock_slot = '0;

  initial begin
    for (int w = 0; w < WALKS; w++) begin
      straddles[w]     = 0;
      straddle_slot[w] = -1;
    end
  end

  // Values before the edge, as the design's own registers see them
  always @(posedge clk) begin
    if (walk_start && walk < WALKS - 1) begin
      walk++;
    end

    // An add that is open when the walk first locks its slot has crossed
    // the lock, and counts once its word 7 is granted
    if (lock_valid && !(last_lock_valid && last_lock_slot == lock_slot) && adding[lock_slot]) begin
      crossed[lock_slot] = 1'b1;
    end
    last_lock_valid = lock_valid;
    last_lock_slot  = lock_slot;

    if (update_valid && update_ready && !update_clear) begin
      if (update_word == 3'd0) begin
        adding[update_slot]  = 1'b1;
        crossed[update_slot] = 1'b0;
      end
      if (update_word == 3'd7) begin
        if (crossed[update_slot] && walk >= 0) begin
          straddles[walk]++;
          straddle_slot[walk] = int'(update_slot);
        end
        adding[update_slot]  = 1'b0;
        crossed[update_slot] = 1'b0;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Result lookups inside a walk reply
// ----------------------------------------------------------------------------

module race_reply_monitor #(
  parameter int WALKS = 64
) (
  input logic       clk,
  input logic       walk_start,
  input logic       reply_reading,
  input logic [6:0] slot_index,
  input logic       result_port_done
);

  int walk = -1;
  int lookups [WALKS];
  int lookup_slot [WALKS];

  initial begin
    for (int w = 0; w < WALKS; w++) begin
      lookups[w]     = 0;
      lookup_slot[w] = -1;
    end
  end

  // reply_reading spans the slot engine's beam-table read of a reply, from
  // the slot-table read that found a holder up to the reply
  always @(posedge clk) begin
    if (walk_start && walk < WALKS - 1) begin
      walk++;
    end
    if (reply_reading && result_port_done && walk >= 0) begin
      lookups[walk]++;
      lookup_slot[walk] = int'(slot_index);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Counts per walk and the verdict
// ----------------------------------------------------------------------------

module race_summary #(
  parameter int STRADDLE_WALK = 4,
  parameter int LOOKUP_WALK   = 6
) ();

  // The first racing walk of profile_rmw is walk 4 and the second walk 6,
  // counted from 0 as the bench counts them

  final begin
    int walks;
    int failures;
    walks = u_tracker.u_race_reply.walk + 1;
    for (int w = 0; w < walks; w++) begin
      $display("RACE walk %0d: adds across the lock %0d (slot %0d), lookups in a reply %0d (slot %0d)",
               w, u_accum.u_race_lock.straddles[w], u_accum.u_race_lock.straddle_slot[w],
               u_tracker.u_race_reply.lookups[w], u_tracker.u_race_reply.lookup_slot[w]);
    end
    failures = 0;
    if (u_accum.u_race_lock.walk != u_tracker.u_race_reply.walk) begin
      $error("RACE FAIL: walk counts differ, lock monitor %0d, reply monitor %0d",
             u_accum.u_race_lock.walk + 1, walks);
      failures++;
    end
    if (walks <= STRADDLE_WALK || u_accum.u_race_lock.straddles[STRADDLE_WALK] == 0) begin
      $error("RACE FAIL: no result add across the lock in walk %0d", STRADDLE_WALK);
      failures++;
    end
    if (walks <= LOOKUP_WALK || u_tracker.u_race_reply.lookups[LOOKUP_WALK] == 0) begin
      $error("RACE FAIL: no result lookup inside a reply in walk %0d", LOOKUP_WALK);
      failures++;
    end
    if (failures == 0) begin
      $display("RACE PASS: walk %0d has %0d adds across the lock, walk %0d has %0d lookups in a reply",
               STRADDLE_WALK, u_accum.u_race_lock.straddles[STRADDLE_WALK],
               LOOKUP_WALK, u_tracker.u_race_reply.lookups[LOOKUP_WALK]);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

// The accumulator does not see the walk start, so its monitor takes the
// tracker's output through the top
bind profile_accum race_lock_monitor u_race_lock (
  .clk          (clk),
  .walk_start   (ssbm.walk_start),
  .update_valid (update_valid),
  .update_ready (update_ready),
  .update_clear (update_clear),
  .update_slot  (update_slot),
  .update_word  (update_word),
  .lock_valid   (lock_valid),
  .lock_slot    (lock_slot)
);

bind beam_tracker race_reply_monitor u_race_reply (
  .clk              (clk),
  .walk_start       (walk_start),
  .reply_reading    (slot_state == SERVE_READ),
  .slot_index       (slot_index),
  .result_port_done (result_port_done)
);

bind ssbm race_summary u_race_summary ();
