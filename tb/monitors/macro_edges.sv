// ============================================================================
// macro_edges.sv : rising edges at every macro clock pin against its enable
// ============================================================================

// ----------------------------------------------------------------------------
// One clock pin
// ----------------------------------------------------------------------------

// Edges are counted from one falling edge of the core clock to the next, and
// set against the port's enable before the rising edge between them. A cycle
// with the enable high and no edge at the pin loses an access, and fails. An
// edge without the enable costs energy only, and is counted.
module macro_edges_pin #(
  parameter string INSTANCE = "",
  parameter string PIN      = ""
) (
  input logic clk,
  input logic run,
  input logic pin,
  input logic enable
);

  longint edges      = 0;
  longint enabled    = 0;
  longint unenabled  = 0;
  longint missed     = 0;
  longint doubled    = 0;
  int     this_cycle = 0;
  bit     counted    = 1'b0;
  bit     enable_seen;

  always @(posedge pin) begin
    this_cycle++;
  end

  always @(posedge clk) begin
    counted     = run;
    enable_seen = enable;
  end

  always @(negedge clk) begin
    if (counted) begin
      edges     += longint'(this_cycle);
      enabled   += longint'(enable_seen);
      unenabled += enable_seen ? 0 : longint'(this_cycle);
      missed    += longint'(enable_seen && this_cycle == 0);
      doubled   += longint'(this_cycle > 1);
    end
    this_cycle = 0;
  end

  function automatic int report();
    string verdict;
    // A pin never enabled in the run has shown nothing, and fails as well
    verdict = (missed == 0 && doubled == 0 && enabled > 0) ? "pass" : "FAIL";
    $display("EDGES %s %s edges=%0d enabled=%0d unenabled=%0d missed=%0d doubled=%0d %s",
             INSTANCE, PIN, edges, enabled, unenabled, missed, doubled, verdict);
    return int'(verdict != "pass");
  endfunction

endmodule

// ----------------------------------------------------------------------------
// The 14 macros and the verdict
// ----------------------------------------------------------------------------

module macro_edges (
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
  // Register files
  // --------------------------------------------------------------------------

  macro_edges_pin #(.INSTANCE("u_fft.u_stage1.g_ram128.u_ram.u_macro"), .PIN("wclk")) u_fft1_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_fft.u_stage1.g_ram128.u_ram.u_macro.wclk),
    .enable (u_fft.u_stage1.g_ram128.u_ram.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("u_fft.u_stage1.g_ram128.u_ram.u_macro"), .PIN("rclk")) u_fft1_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_fft.u_stage1.g_ram128.u_ram.u_macro.rclk),
    .enable (u_fft.u_stage1.g_ram128.u_ram.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("u_fft.u_stage2.g_ram64.u_ram.u_macro"), .PIN("wclk")) u_fft2_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_fft.u_stage2.g_ram64.u_ram.u_macro.wclk),
    .enable (u_fft.u_stage2.g_ram64.u_ram.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("u_fft.u_stage2.g_ram64.u_ram.u_macro"), .PIN("rclk")) u_fft2_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_fft.u_stage2.g_ram64.u_ram.u_macro.rclk),
    .enable (u_fft.u_stage2.g_ram64.u_ram.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("u_rebuf.g_macro[0].u_ram.u_macro"), .PIN("wclk")) u_rebuf0_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_rebuf.g_macro[0].u_ram.u_macro.wclk),
    .enable (u_rebuf.g_macro[0].u_ram.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("u_rebuf.g_macro[0].u_ram.u_macro"), .PIN("rclk")) u_rebuf0_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_rebuf.g_macro[0].u_ram.u_macro.rclk),
    .enable (u_rebuf.g_macro[0].u_ram.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("u_rebuf.g_macro[1].u_ram.u_macro"), .PIN("wclk")) u_rebuf1_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_rebuf.g_macro[1].u_ram.u_macro.wclk),
    .enable (u_rebuf.g_macro[1].u_ram.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("u_rebuf.g_macro[1].u_ram.u_macro"), .PIN("rclk")) u_rebuf1_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_rebuf.g_macro[1].u_ram.u_macro.rclk),
    .enable (u_rebuf.g_macro[1].u_ram.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("u_rebuf.g_macro[2].u_ram.u_macro"), .PIN("wclk")) u_rebuf2_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_rebuf.g_macro[2].u_ram.u_macro.wclk),
    .enable (u_rebuf.g_macro[2].u_ram.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("u_rebuf.g_macro[2].u_ram.u_macro"), .PIN("rclk")) u_rebuf2_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (u_rebuf.g_macro[2].u_ram.u_macro.rclk),
    .enable (u_rebuf.g_macro[2].u_ram.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro"), .PIN("wclk")) u_ifft1_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.wclk),
    .enable (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro"), .PIN("rclk")) u_ifft1_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.rclk),
    .enable (g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro"), .PIN("wclk")) u_ifft2_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.wclk),
    .enable (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro"), .PIN("rclk")) u_ifft2_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.rclk),
    .enable (g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro"), .PIN("wclk")) u_ifft3_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.wclk),
    .enable (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro"), .PIN("rclk")) u_ifft3_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.rclk),
    .enable (g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro.ren_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_phase_c.u_span_store.u_macro"), .PIN("wclk")) u_span_wclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.wclk),
    .enable (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.wen_in)
  );

  macro_edges_pin #(.INSTANCE("g_lane[0].u_lane.u_phase_c.u_span_store.u_macro"), .PIN("rclk")) u_span_rclk (
    .clk    (clk),
    .run    (run),
    .pin    (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.rclk),
    .enable (g_lane[0].u_lane.u_phase_c.u_span_store.u_macro.ren_in)
  );

  // --------------------------------------------------------------------------
  // 256x256 SRAMs
  // --------------------------------------------------------------------------

  macro_edges_pin #(.INSTANCE("u_accum.u_loop.g_macro[0].u_ram.u_macro"), .PIN("clk")) u_accum0_clk (
    .clk    (clk),
    .run    (run),
    .pin    (u_accum.u_loop.g_macro[0].u_ram.u_macro.clk),
    .enable (u_accum.u_loop.g_macro[0].u_ram.u_macro.ce_in)
  );

  macro_edges_pin #(.INSTANCE("u_accum.u_loop.g_macro[1].u_ram.u_macro"), .PIN("clk")) u_accum1_clk (
    .clk    (clk),
    .run    (run),
    .pin    (u_accum.u_loop.g_macro[1].u_ram.u_macro.clk),
    .enable (u_accum.u_loop.g_macro[1].u_ram.u_macro.ce_in)
  );

  macro_edges_pin #(.INSTANCE("u_accum.u_loop.g_macro[2].u_ram.u_macro"), .PIN("clk")) u_accum2_clk (
    .clk    (clk),
    .run    (run),
    .pin    (u_accum.u_loop.g_macro[2].u_ram.u_macro.clk),
    .enable (u_accum.u_loop.g_macro[2].u_ram.u_macro.ce_in)
  );

  macro_edges_pin #(.INSTANCE("u_accum.u_loop.g_macro[3].u_ram.u_macro"), .PIN("clk")) u_accum3_clk (
    .clk    (clk),
    .run    (run),
    .pin    (u_accum.u_loop.g_macro[3].u_ram.u_macro.clk),
    .enable (u_accum.u_loop.g_macro[3].u_ram.u_macro.ce_in)
  );

  macro_edges_pin #(.INSTANCE("u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro"), .PIN("clk")) u_table0_clk (
    .clk    (clk),
    .run    (run),
    .pin    (u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.clk),
    .enable (u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro.ce_in)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  final begin
    int failures;
    failures = 0;
    failures += u_fft1_wclk.report();
    failures += u_fft1_rclk.report();
    failures += u_fft2_wclk.report();
    failures += u_fft2_rclk.report();
    failures += u_rebuf0_wclk.report();
    failures += u_rebuf0_rclk.report();
    failures += u_rebuf1_wclk.report();
    failures += u_rebuf1_rclk.report();
    failures += u_rebuf2_wclk.report();
    failures += u_rebuf2_rclk.report();
    failures += u_ifft1_wclk.report();
    failures += u_ifft1_rclk.report();
    failures += u_ifft2_wclk.report();
    failures += u_ifft2_rclk.report();
    failures += u_ifft3_wclk.report();
    failures += u_ifft3_rclk.report();
    failures += u_span_wclk.report();
    failures += u_span_rclk.report();
    failures += u_accum0_clk.report();
    failures += u_accum1_clk.report();
    failures += u_accum2_clk.report();
    failures += u_accum3_clk.report();
    failures += u_table0_clk.report();
    if (failures == 0) begin
      $display("EDGES PASS: every enabled cycle reached its pin");
    end else begin
      $display("EDGES FAIL: %0d pins with faults", failures);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bind
// ----------------------------------------------------------------------------

bind ssbm macro_edges u_macro_edges (
  .clk   (core_clk),
  .rst_n (core_rst_n)
);
