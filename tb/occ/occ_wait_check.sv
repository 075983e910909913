// ============================================================================
// occ_wait_check.sv : OCC wait longer than one clk_shift period
// ============================================================================
module occ_wait_check #(
  parameter string NAME         = "clk_core",
  parameter real   SHIFT_PERIOD = 10000.0
) (
  input logic scan_en_sync,
  input logic window_q
);

  real  fall_time = 0.0;
  logic fall_seen = 1'b0;

  // Summary figures, read by the testbench
  int   windows   = 0;
  int   failures  = 0;
  real  wait_min  = 1.0e9;
  real  wait_max  = 0.0;

  // The wait runs from the clk_func edge that drops synchronized scan_en to
  // the edge that opens the window. A window that opens with no fall before
  // it is left to window_shut_in_shift.
  always @(negedge scan_en_sync) begin
    if (scan_en_sync === 1'b0) begin
      fall_time = $realtime;
      fall_seen = 1'b1;
    end
  end

  always @(posedge window_q) begin
    real wait_time;
    if (window_q === 1'b1 && fall_seen) begin
      wait_time = $realtime - fall_time;
      fall_seen = 1'b0;
      windows++;
      if (wait_time < wait_min) begin
        wait_min = wait_time;
      end
      if (wait_time > wait_max) begin
        wait_max = wait_time;
      end
      if (wait_time <= SHIFT_PERIOD) begin
        failures++;
        $display("BENCH FAIL %s at %0.1f ps: wait_longer_than_shift, window opened %0.1f ps after synchronized scan_en fell",
                 NAME, $realtime, wait_time);
      end
    end
  end

endmodule
