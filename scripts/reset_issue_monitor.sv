// ============================================================================
// reset_issue_monitor.sv : core resets that meet a lane read issue
// ============================================================================

module reset_issue_monitor (
  input logic       clk,
  input logic       rst,
  input logic       feeding,
  input logic [8:0] bc,
  input logic       sss_issue,
  input logic       dmrs_issue
);

  timeunit 1ns;
  timeprecision 1ps;

  logic active = 1'b0;
  logic rst_before = 1'b1;
  int   resets = 0;
  int   feeding_resets = 0;
  int   sss_resets = 0;
  int   dmrs_resets = 0;

  initial begin
    active = $test$plusargs("reset_issue_check");
  end

  // Sampled between rising edges. On the first cycle with rst high the
  // issue flags still hold what the last edge before the reset set, the
  // read that the reset must cancel.
  always @(negedge clk) begin
    if (active && rst && !rst_before) begin
      resets++;
      feeding_resets += int'(feeding);
      sss_resets += int'(sss_issue === 1'b1);
      dmrs_resets += int'(dmrs_issue === 1'b1);
      $display("RESET core reset %0d at %0.3f ns: feeding %0d, bc %0d, sss_issue %b, dmrs_issue %b",
               resets, $realtime, feeding, bc, sss_issue, dmrs_issue);
    end
    rst_before = rst;
  end

  final begin
    if (active) begin
      $display("RESET issues: %0d core resets, %0d while feeding, %0d with an SSS read issued, %0d with a DMRS read issued",
               resets, feeding_resets, sss_resets, dmrs_resets);
    end
  end

endmodule

bind lane_phase_b reset_issue_monitor u_reset_issue_monitor (
  .clk        (clk),
  .rst        (rst),
  .feeding    (feeding),
  .bc         (bc),
  .sss_issue  (sss_issue),
  .dmrs_issue (dmrs_issue)
);
