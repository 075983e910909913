// ============================================================================
// macro_duty.sv : enable, write and used-read cycles of the 14 macros
// ============================================================================

// ----------------------------------------------------------------------------
// Counts of one macro
// ----------------------------------------------------------------------------

// Every column is a count of clk_core cycles from the release of the core
// reset to the end of the run. use is the cycle in which the unit takes the
// data of a read (taken), two cycles after the read enable at the macro: the macro
// registers the word at the end of the enable cycle and the wrapper
// registers it once more. A take without a read two cycles earlier would
// use stale data, and is counted as a fault.
module macro_duty_count #(
  parameter string NAME   = "",
  parameter bit    DETAIL = 1'b0
) (
  input logic clk,
  input logic run,
  input logic ce,
  input logic we,
  input logic re,
  input logic wr,
  input logic taken,
  input logic bypass,
  input logic clear,
  input logic keep
);

  longint cycles       = 0;
  longint ce_count     = 0;
  longint we_count     = 0;
  longint re_count     = 0;
  longint used_reads   = 0;
  longint writes       = 0;
  longint stale        = 0;
  longint bypass_reads = 0;
  longint clear_reads  = 0;
  longint keep_writes  = 0;
  logic   re_d1        = 1'b0;
  logic   re_d2        = 1'b0;

  always @(posedge clk) begin
    if (run) begin
      cycles++;
      ce_count += longint'(ce);
      we_count += longint'(we);
      re_count += longint'(re);
      writes   += longint'(wr);
      if (taken && re_d2) begin
        used_reads++;
      end
      if (taken && !re_d2) begin
        stale++;
      end
      if (re_d2 && bypass) begin
        bypass_reads++;
      end
      if (re_d2 && clear) begin
        clear_reads++;
      end
      keep_writes += longint'(keep);
    end
    re_d2 = re_d1;
    re_d1 = run && re;
  end

  function automatic int report();
    $display("DUTY %s cycles=%0d ce=%0d we=%0d re=%0d used_reads=%0d writes=%0d",
             NAME, cycles, ce_count, we_count, re_count, used_reads, writes);
    if (DETAIL) begin
      $display("DETAIL %s bypassed_reads=%0d clear_reads=%0d unchanged_writes=%0d",
               NAME, bypass_reads, clear_reads, keep_writes);
    end
    if (stale != 0) begin
      $display("DUTY FAIL %s: %0d reads taken without a read enable two cycles earlier", NAME, stale);
      return 1;
    end
    if (cycles == 0) begin
      $display("DUTY FAIL %s: no cycle counted", NAME);
      return 1;
    end
    return 0;
  endfunction

endmodule

// ----------------------------------------------------------------------------
// Frames of a lane job at each transform stage
// ----------------------------------------------------------------------------

// A sample that stage s takes at stage position q belongs to the frame whose
// sample 0 met the transform input (feed_first) OFFSET + q cycles earlier.
// The stage's delayed sample in the first SPAN positions of a frame is the
// difference half of the frame before, so a read taken there is used when
// that frame was a job's.
module macro_duty_frames #(
  parameter int OFFSET = 0,
  parameter int SPAN   = 256
) (
  input  logic       clk,
  input  logic       feed_first,
  input  logic [8:0] pos,
  output logic       job
);

  localparam int RING = 2048;

  bit     first_at [RING];
  longint cycle = 0;
  longint start;
  longint back;

  // Values before the edge, as the design's own registers see them
  always_comb begin
    back  = longint'(OFFSET) + longint'(pos) + ((int'(pos) < SPAN) ? longint'(512) : longint'(0));
    start = cycle - back;
    job   = (start >= 0) && first_at[int'(start % RING)];
  end

  always @(posedge clk) begin
    first_at[int'(cycle % RING)] <= feed_first;
    cycle <= cycle + 1;
  end

endmodule

// ----------------------------------------------------------------------------
// The 14 macros and the verdict
// ----------------------------------------------------------------------------

// Used reads, by unit:
//   u_fft stages 1 and 2      the stage sends the word on (p_sum[2] or p_drain[2])
//   u_rebuf macros            the word is returned to a lane (grant_d3)
//   lane transform stages     the sample belongs to a job's frame
//   lane span store           the scan or a result beat takes it (scan_pipe[2]
//                             or valid_pipe[2])
//   profile and beam macros   the loop selects the macro's word (from_ram) for an
//                             operation that uses the old word: an add, a read
//                             or a readout, and any beam table operation but a
//                             clear
module macro_duty (
  input logic clk,
  input logic rst_n
);

  logic run = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      run <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Forward transform
  // --------------------------------------------------------------------------

  macro_duty_count #(.NAME("u_fft.u_stage1.g_ram128.u_ram.u_macro")) u_fft1 (
    .clk    (clk),
    .run    (run),
    .ce     (u_fft.u_stage1.g_ram128.u_ram.u_macro.wen_in || u_fft.u_stage1.g_ram128.u_ram.u_macro.ren_in),
    .we     (u_fft.u_stage1.g_ram128.u_ram.u_macro.wen_in),
    .re     (u_fft.u_stage1.g_ram128.u_ram.u_macro.ren_in),
    .wr     (u_fft.u_stage1.g_ram128.u_ram.u_macro.wen_in && |u_fft.u_stage1.g_ram128.u_ram.u_macro.wmask_in),
    .taken  (u_fft.u_stage1.p_sum[2] || u_fft.u_stage1.p_drain[2]),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  macro_duty_count #(.NAME("u_fft.u_stage2.g_ram64.u_ram.u_macro")) u_fft2 (
    .clk    (clk),
    .run    (run),
    .ce     (u_fft.u_stage2.g_ram64.u_ram.u_macro.wen_in || u_fft.u_stage2.g_ram64.u_ram.u_macro.ren_in),
    .we     (u_fft.u_stage2.g_ram64.u_ram.u_macro.wen_in),
    .re     (u_fft.u_stage2.g_ram64.u_ram.u_macro.ren_in),
    .wr     (u_fft.u_stage2.g_ram64.u_ram.u_macro.wen_in && |u_fft.u_stage2.g_ram64.u_ram.u_macro.wmask_in),
    .taken  (u_fft.u_stage2.p_sum[2] || u_fft.u_stage2.p_drain[2]),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  // --------------------------------------------------------------------------
  // RE buffer
  // --------------------------------------------------------------------------

  macro_duty_count #(.NAME("u_rebuf.g_macro[0].u_ram.u_macro")) u_rebuf0 (
    .clk    (clk),
    .run    (run),
    .ce     (u_rebuf.g_macro[0].u_ram.u_macro.wen_in || u_rebuf.g_macro[0].u_ram.u_macro.ren_in),
    .we     (u_rebuf.g_macro[0].u_ram.u_macro.wen_in),
    .re     (u_rebuf.g_macro[0].u_ram.u_macro.ren_in),
    .wr     (u_rebuf.g_macro[0].u_ram.u_macro.wen_in && |u_rebuf.g_macro[0].u_ram.u_macro.wmask_in),
    .taken  (|u_rebuf.g_macro[0].grant_d3),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  macro_duty_count #(.NAME("u_rebuf.g_macro[1].u_ram.u_macro")) u_rebuf1 (
    .clk    (clk),
    .run    (run),
    .ce     (u_rebuf.g_macro[1].u_ram.u_macro.wen_in || u_rebuf.g_macro[1].u_ram.u_macro.ren_in),
    .we     (u_rebuf.g_macro[1].u_ram.u_macro.wen_in),
    .re     (u_rebuf.g_macro[1].u_ram.u_macro.ren_in),
    .wr     (u_rebuf.g_macro[1].u_ram.u_macro.wen_in && |u_rebuf.g_macro[1].u_ram.u_macro.wmask_in),
    .taken  (|u_rebuf.g_macro[1].grant_d3),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  macro_duty_count #(.NAME("u_rebuf.g_macro[2].u_ram.u_macro")) u_rebuf2 (
    .clk    (clk),
    .run    (run),
    .ce     (u_rebuf.g_macro[2].u_ram.u_macro.wen_in || u_rebuf.g_macro[2].u_ram.u_macro.ren_in),
    .we     (u_rebuf.g_macro[2].u_ram.u_macro.wen_in),
    .re     (u_rebuf.g_macro[2].u_ram.u_macro.ren_in),
    .wr     (u_rebuf.g_macro[2].u_ram.u_macro.wen_in && |u_rebuf.g_macro[2].u_ram.u_macro.wmask_in),
    .taken  (|u_rebuf.g_macro[2].grant_d3),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  // --------------------------------------------------------------------------
  // Lane transform and span store
  // --------------------------------------------------------------------------

  logic job_stage1;
  logic job_stage2;
  logic job_stage3;

  macro_duty_frames #(.OFFSET(0), .SPAN(256)) u_frames1 (
    .clk        (clk),
    .feed_first (g_lane[0].u_lane.feed_first),
    .pos        (g_lane[0].u_lane.u_ifft.u_stage1.pos),
    .job        (job_stage1)
  );

  macro_duty_frames #(.OFFSET(257), .SPAN(128)) u_frames2 (
    .clk        (clk),
    .feed_first (g_lane[0].u_lane.feed_first),
    .pos        (g_lane[0].u_lane.u_ifft.u_stage2.pos),
    .job        (job_stage2)
  );

  macro_duty_frames #(.OFFSET(389), .SPAN(64)) u_frames3 (
    .clk        (clk),
    .feed_first (g_lane[0].u_lane.feed_first),
    .pos        (g_lane[0].u_lane.u_ifft.u_stage3.pos),
    .job        (job_stage3)
  );

  // Stage 1 takes a word at the even positions, both samples of it
  macro_duty_count #(.NAME("g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro")) u_ifft1 (
    .clk    (clk),
    .run    (run),
    .ce     (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.wen_in
             || g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.ren_in),
    .we     (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.wen_in),
    .re     (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.ren_in),
    .wr     (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.wen_in
             && |g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.wmask_in),
    .taken  (job_stage1 && !g_lane[0].u_lane.u_ifft.u_stage1.pos[0]),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  macro_duty_count #(.NAME("g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro")) u_ifft2 (
    .clk    (clk),
    .run    (run),
    .ce     (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.wen_in
             || g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.ren_in),
    .we     (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.wen_in),
    .re     (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.ren_in),
    .wr     (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.wen_in
             && |g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.wmask_in),
    .taken  (job_stage2),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  macro_duty_count #(.NAME("g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro")) u_ifft3 (
    .clk    (clk),
    .run    (run),
    .ce     (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.wen_in
             || g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.ren_in),
    .we     (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.wen_in),
    .re     (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.ren_in),
    .wr     (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.wen_in
             && |g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.wmask_in),
    .taken  (job_stage3),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  macro_duty_count #(.NAME("g_lane[0].u_lane.u_phase_c.u_span_store.u_macro")) u_span (
    .clk    (clk),
    .run    (run),
    .ce     (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.wen_in
             || g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.ren_in),
    .we     (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.wen_in),
    .re     (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.ren_in),
    .wr     (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.wen_in
             && |g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.wmask_in),
    .taken  (g_lane[0].u_lane.u_phase_c.scan_pipe[2] || g_lane[0].u_lane.u_phase_c.valid_pipe[2]),
    .bypass (1'b0),
    .clear  (1'b0),
    .keep   (1'b0)
  );

  // --------------------------------------------------------------------------
  // Profile accumulator
  // --------------------------------------------------------------------------

  // In the modify cycle: the loop's select of each macro's word, and the
  // operation decoded a cycle earlier (an add, a read or a readout takes the
  // old word; a read writes it back unchanged)
  logic [3:0] accum_done;
  logic       accum_takes;
  logic       accum_keeps;

  for (genvar m = 0; m < 4; m++) begin : g_accum_done
    assign accum_done[m] = u_accum.u_loop.modify_valid && u_accum.u_loop.modify_macro == 2'(m);
  end

  assign accum_takes = u_accum.add_select[0] || u_accum.keep_select[0] || u_accum.return_select;
  assign accum_keeps = u_accum.keep_select[0];

  // A write-back reaches the macro one cycle after the modify cycle
  logic [3:0] accum_keep_write = '0;

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      accum_keep_write[m] <= accum_done[m] && accum_keeps;
    end
  end

  macro_duty_count #(.NAME("u_accum.u_loop.g_macro[0].u_ram.u_macro"), .DETAIL(1'b1)) u_accum0 (
    .clk    (clk),
    .run    (run),
    .ce     (u_accum.u_loop.g_macro[0].u_ram.u_macro.ce_in),
    .we     (u_accum.u_loop.g_macro[0].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[0].u_ram.u_macro.we_in),
    .re     (u_accum.u_loop.g_macro[0].u_ram.u_macro.ce_in && !u_accum.u_loop.g_macro[0].u_ram.u_macro.we_in),
    .wr     (u_accum.u_loop.g_macro[0].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[0].u_ram.u_macro.we_in),
    .taken  (u_accum.u_loop.from_ram[0][0] && accum_takes),
    .bypass (accum_done[0] && !u_accum.u_loop.from_ram[0][0]),
    .clear  (accum_done[0] && u_accum.u_loop.from_ram[0][0] && !accum_takes),
    .keep   (accum_keep_write[0] && u_accum.u_loop.g_macro[0].u_ram.u_macro.ce_in)
  );

  macro_duty_count #(.NAME("u_accum.u_loop.g_macro[1].u_ram.u_macro"), .DETAIL(1'b1)) u_accum1 (
    .clk    (clk),
    .run    (run),
    .ce     (u_accum.u_loop.g_macro[1].u_ram.u_macro.ce_in),
    .we     (u_accum.u_loop.g_macro[1].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[1].u_ram.u_macro.we_in),
    .re     (u_accum.u_loop.g_macro[1].u_ram.u_macro.ce_in && !u_accum.u_loop.g_macro[1].u_ram.u_macro.we_in),
    .wr     (u_accum.u_loop.g_macro[1].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[1].u_ram.u_macro.we_in),
    .taken  (u_accum.u_loop.from_ram[1][0] && accum_takes),
    .bypass (accum_done[1] && !u_accum.u_loop.from_ram[1][0]),
    .clear  (accum_done[1] && u_accum.u_loop.from_ram[1][0] && !accum_takes),
    .keep   (accum_keep_write[1] && u_accum.u_loop.g_macro[1].u_ram.u_macro.ce_in)
  );

  macro_duty_count #(.NAME("u_accum.u_loop.g_macro[2].u_ram.u_macro"), .DETAIL(1'b1)) u_accum2 (
    .clk    (clk),
    .run    (run),
    .ce     (u_accum.u_loop.g_macro[2].u_ram.u_macro.ce_in),
    .we     (u_accum.u_loop.g_macro[2].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[2].u_ram.u_macro.we_in),
    .re     (u_accum.u_loop.g_macro[2].u_ram.u_macro.ce_in && !u_accum.u_loop.g_macro[2].u_ram.u_macro.we_in),
    .wr     (u_accum.u_loop.g_macro[2].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[2].u_ram.u_macro.we_in),
    .taken  (u_accum.u_loop.from_ram[2][0] && accum_takes),
    .bypass (accum_done[2] && !u_accum.u_loop.from_ram[2][0]),
    .clear  (accum_done[2] && u_accum.u_loop.from_ram[2][0] && !accum_takes),
    .keep   (accum_keep_write[2] && u_accum.u_loop.g_macro[2].u_ram.u_macro.ce_in)
  );

  macro_duty_count #(.NAME("u_accum.u_loop.g_macro[3].u_ram.u_macro"), .DETAIL(1'b1)) u_accum3 (
    .clk    (clk),
    .run    (run),
    .ce     (u_accum.u_loop.g_macro[3].u_ram.u_macro.ce_in),
    .we     (u_accum.u_loop.g_macro[3].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[3].u_ram.u_macro.we_in),
    .re     (u_accum.u_loop.g_macro[3].u_ram.u_macro.ce_in && !u_accum.u_loop.g_macro[3].u_ram.u_macro.we_in),
    .wr     (u_accum.u_loop.g_macro[3].u_ram.u_macro.ce_in && u_accum.u_loop.g_macro[3].u_ram.u_macro.we_in),
    .taken  (u_accum.u_loop.from_ram[3][0] && accum_takes),
    .bypass (accum_done[3] && !u_accum.u_loop.from_ram[3][0]),
    .clear  (accum_done[3] && u_accum.u_loop.from_ram[3][0] && !accum_takes),
    .keep   (accum_keep_write[3] && u_accum.u_loop.g_macro[3].u_ram.u_macro.ce_in)
  );

  // --------------------------------------------------------------------------
  // Beam table
  // --------------------------------------------------------------------------

  // Tag bits 13 to 10 are the merge, set-slot, age and clear flags; an
  // operation with none of them is a read and writes the word back unchanged
  logic table_done;
  logic table_takes;
  logic table_keep_write = 1'b0;

  assign table_done  = u_tracker.u_table.u_loop.modify_valid;
  assign table_takes = !u_tracker.u_table.modify_tag[10];

  always @(posedge clk) begin
    table_keep_write <= table_done && u_tracker.u_table.modify_tag[13:10] == 4'd0;
  end

  macro_duty_count #(.NAME("u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro"), .DETAIL(1'b1)) u_table0 (
    .clk    (clk),
    .run    (run),
    .ce     (u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.ce_in),
    .we     (u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.ce_in
             && u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.we_in),
    .re     (u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.ce_in
             && !u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.we_in),
    .wr     (u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.ce_in
             && u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.we_in),
    .taken  (u_tracker.u_table.u_loop.from_ram[0][0] && table_takes),
    .bypass (table_done && !u_tracker.u_table.u_loop.from_ram[0][0]),
    .clear  (table_done && u_tracker.u_table.u_loop.from_ram[0][0] && !table_takes),
    .keep   (table_keep_write && u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.ce_in)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  final begin
    int failures;
    failures = 0;
    failures += u_fft1.report();
    failures += u_fft2.report();
    failures += u_rebuf0.report();
    failures += u_rebuf1.report();
    failures += u_rebuf2.report();
    failures += u_ifft1.report();
    failures += u_ifft2.report();
    failures += u_ifft3.report();
    failures += u_span.report();
    failures += u_accum0.report();
    failures += u_accum1.report();
    failures += u_accum2.report();
    failures += u_accum3.report();
    failures += u_table0.report();
    if (failures == 0) begin
      $display("DUTY PASS: no fault in the macro lines above");
    end else begin
      $display("DUTY FAIL: %0d macros with faults", failures);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bind
// ----------------------------------------------------------------------------

bind ssbm macro_duty u_macro_duty (
  .clk   (core_clk),
  .rst_n (core_rst_n)
);
