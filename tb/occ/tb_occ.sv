// ============================================================================
// tb_occ.sv : both OCCs through shift, capture and functional mode
// ============================================================================
module tb_occ
  import ssbm_pkg::*;
#(
  parameter real CORE_PERIOD = 678.0,
  parameter int  CORE_WAIT   = CORE_OCC_WAIT,
  parameter int  RX_WAIT     = RX_OCC_WAIT,
  // 1: a failing check is expected, and the run says so
  parameter int  EXPECT_FAIL = 0
);

  localparam real RX_PERIOD    = 2034.5;
  localparam real SHIFT_PERIOD = 10000.0;
  localparam int  CHAIN_LENGTH = 375;

  // --------------------------------------------------------------------------
  // Clocks, free-running and unrelated in phase
  // --------------------------------------------------------------------------

  logic clk_core  = 1'b0;
  logic clk_rx    = 1'b0;
  logic clk_shift = 1'b0;

  initial begin
    #(123.0);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(777.0);
    forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
  end

  initial begin
    #(2500.0);
    forever #(SHIFT_PERIOD / 2.0) clk_shift = ~clk_shift;
  end

  // --------------------------------------------------------------------------
  // Devices and checkers
  // --------------------------------------------------------------------------

  logic checking   = 1'b0;
  logic test_mode  = 1'b1;
  logic scan_en    = 1'b1;
  logic capture    = 1'b0;
  logic functional = 1'b0;
  logic core_out;
  logic rx_out;

  occ #(.WAIT_CYCLES(CORE_WAIT)) u_occ_core (
    .clk_func  (clk_core),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  occ #(.WAIT_CYCLES(RX_WAIT)) u_occ_rx (
    .clk_func  (clk_rx),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (rx_out)
  );

  // Pulse window against the OCC's own synchronized scan_en
  bind occ occ_window_check u_window_check (
    .clk_func     (clk_func),
    .scan_en_sync (scan_en_sync),
    .window_q     (window_q)
  );

  occ_wait_check #(.NAME("clk_core"), .SHIFT_PERIOD(SHIFT_PERIOD)) u_wait_core (
    .scan_en_sync (u_occ_core.scan_en_sync),
    .window_q     (u_occ_core.window_q)
  );

  occ_wait_check #(.NAME("clk_rx"), .SHIFT_PERIOD(SHIFT_PERIOD)) u_wait_rx (
    .scan_en_sync (u_occ_rx.scan_en_sync),
    .window_q     (u_occ_rx.window_q)
  );

  occ_pulse_check #(.NAME("clk_core"), .PERIOD(CORE_PERIOD)) u_check_core (
    .clk_out    (core_out),
    .enable     (checking),
    .capture    (capture),
    .functional (functional)
  );

  occ_pulse_check #(.NAME("clk_rx"), .PERIOD(RX_PERIOD)) u_check_rx (
    .clk_out    (rx_out),
    .enable     (checking),
    .capture    (capture),
    .functional (functional)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Instants of the scan_en fall after a clk_shift rise, in ps. The fine
  // steps sit next to both clk_shift edges.
  real offsets [$];
  int  failed_offsets = 0;
  int  window_failures;
  int  wait_failures;

  initial begin
    offsets = '{1.0, 2.0, 5.0, 10.0, 20.0, 50.0, 4990.0, 4995.0, 4999.0, 5001.0, 5005.0, 5010.0, 9990.0, 9999.0};
    for (int step = 1; step < 100; step++) begin
      offsets.push_back(100.0 * step);
    end

    // The OCC flops have no reset. Checks start once scan_en has been high
    // for three clk_func cycles, which clears the pulse window.
    repeat (4) @(posedge clk_shift);
    @(negedge clk_shift);
    checking = 1'b1;

    // Load of a full chain
    repeat (CHAIN_LENGTH) @(posedge clk_shift);

    foreach (offsets[index]) begin
      int failures_before;
      failures_before = u_check_core.failures + u_check_rx.failures + u_wait_core.failures + u_wait_rx.failures;

      // Shift
      repeat (3) @(posedge clk_shift);

      // Capture
      #(offsets[index]);
      scan_en = 1'b0;
      capture = 1'b1;
      #(100000.0);

      // Shift again
      capture = 1'b0;
      scan_en = 1'b1;
      repeat (2) @(posedge clk_shift);

      if (u_check_core.failures + u_check_rx.failures + u_wait_core.failures + u_wait_rx.failures != failures_before) begin
        failed_offsets++;
        $display("  scan_en fall %7.1f ps after clk_shift rise: failed", offsets[index]);
      end
    end

    // Functional mode, entered after a last capture with the window closed
    #(3000.0);
    scan_en = 1'b0;
    capture = 1'b1;
    #(100000.0);
    capture    = 1'b0;
    test_mode  = 1'b0;
    functional = 1'b1;
    #(500000.0);
    functional = 1'b0;

    $display("");
    $display("OCC check, clk_core at %0.1f ps, WAIT_CYCLES %0d (clk_core) and %0d (clk_rx), %0d scan_en instants",
             CORE_PERIOD, CORE_WAIT, RX_WAIT, offsets.size());
    $display("  clock      pulses  captures  two good     min width    min period    max period  failures");
    $display("  clk_core  %7d %9d %9d %9.1f ps %9.1f ps %9.1f ps %9d", u_check_core.pulses, u_check_core.captures,
             u_check_core.capture_good, u_check_core.width_min, u_check_core.period_min, u_check_core.period_max, u_check_core.failures);
    $display("  clk_rx    %7d %9d %9d %9.1f ps %9.1f ps %9.1f ps %9d", u_check_rx.pulses, u_check_rx.captures,
             u_check_rx.capture_good, u_check_rx.width_min, u_check_rx.period_min, u_check_rx.period_max, u_check_rx.failures);
    $display("  scan_en instants with a failure: %0d", failed_offsets);
    $display("");
    $display("Launch pulse after the scan_en fall");
    $display("  clock      earliest      latest");
    $display("  clk_core  %9.1f ps %9.1f ps", u_check_core.launch_min, u_check_core.launch_max);
    $display("  clk_rx    %9.1f ps %9.1f ps", u_check_rx.launch_min, u_check_rx.launch_max);
    $display("");
    $display("Wait from synchronized scan_en low to the window, against %0.1f ps of clk_shift (wait_longer_than_shift)",
             SHIFT_PERIOD);
    $display("  clock     windows      shortest     longest  failures");
    $display("  clk_core  %7d %9.1f ps %9.1f ps %9d", u_wait_core.windows, u_wait_core.wait_min, u_wait_core.wait_max,
             u_wait_core.failures);
    $display("  clk_rx    %7d %9.1f ps %9.1f ps %9d", u_wait_rx.windows, u_wait_rx.wait_min, u_wait_rx.wait_max,
             u_wait_rx.failures);
    $display("");
    $display("Pulse window with synchronized scan_en high (window_shut_in_shift)");
    $display("  clock      cycles   rises   falls  failures");
    $display("  clk_core  %7d %7d %7d %9d", u_occ_core.u_window_check.shift_cycles, u_occ_core.u_window_check.rises,
             u_occ_core.u_window_check.falls, u_occ_core.u_window_check.failures);
    $display("  clk_rx    %7d %7d %7d %9d", u_occ_rx.u_window_check.shift_cycles, u_occ_rx.u_window_check.rises,
             u_occ_rx.u_window_check.falls, u_occ_rx.u_window_check.failures);

    // Every scan_en instant must reach both windows as a fall and a rise
    window_failures = u_occ_core.u_window_check.failures + u_occ_rx.u_window_check.failures;
    if (u_occ_core.u_window_check.rises < offsets.size() || u_occ_rx.u_window_check.rises < offsets.size()) begin
      $display("BENCH FAIL window check saw fewer scan_en rises than instants");
      window_failures++;
    end

    // Every scan_en instant must open both windows after a measured wait
    wait_failures = u_wait_core.failures + u_wait_rx.failures;
    if (u_wait_core.windows < offsets.size() || u_wait_rx.windows < offsets.size()) begin
      $display("BENCH FAIL wait check measured fewer windows than instants");
      wait_failures++;
    end

    if (u_check_core.failures + u_check_rx.failures + window_failures + wait_failures != 0) begin
      if (EXPECT_FAIL != 0) begin
        $display("BENCH FAIL as expected for this bad input");
      end
      $error("BENCH FAIL tb_occ: %0d failed checks",
             u_check_core.failures + u_check_rx.failures + window_failures + wait_failures);
      $fatal(1);
    end
    $display("BENCH PASS tb_occ");
    $finish;
  end

endmodule
