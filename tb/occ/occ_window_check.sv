// ============================================================================
// occ_window_check.sv : OCC pulse window shut through shift
// ============================================================================
module occ_window_check (
  input logic clk_func,
  input logic scan_en_sync,
  input logic window_q
);

  // Summary figures, read by the testbench
  int   failures      = 0;
  int   shift_cycles  = 0;
  int   rises         = 0;
  int   falls         = 0;
  logic scan_en_prior = 1'b0;

  // The shift SDC holds window_q at 0 by case analysis. The OCC has no
  // reset, so the check runs from time zero, and it holds from the first
  // clk_func edge at which the synchronizer output is known.
  window_shut_in_shift: assert property (@(posedge clk_func) scan_en_sync |=> !window_q)
    else begin
      failures++;
      $display("BENCH FAIL %m at %0.1f ps: window_shut_in_shift, window_q %b after synchronized scan_en high",
               $realtime, $sampled(window_q));
    end

  // Cycles and edges seen, so that a check that never fired can't pass
  always @(posedge clk_func) begin
    if (scan_en_sync === 1'b1) begin
      shift_cycles++;
      if (scan_en_prior === 1'b0) begin
        rises++;
      end
    end else if (scan_en_sync === 1'b0 && scan_en_prior === 1'b1) begin
      falls++;
    end
    scan_en_prior <= scan_en_sync;
  end

endmodule
