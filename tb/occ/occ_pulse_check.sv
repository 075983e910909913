// ============================================================================
// occ_pulse_check.sv : pulse width, count and period at an OCC output
// ============================================================================
module occ_pulse_check #(
  parameter string NAME        = "core",
  parameter real   PERIOD      = 678.0,
  parameter real   SHIFT_HIGH  = 5000.0,
  parameter real   TOLERANCE   = 1.0
) (
  input logic clk_out,
  input logic enable,
  input logic capture,
  input logic functional
);

  real  high_time;
  real  rise_time      = 0.0;
  real  capture_rise   = 0.0;
  real  function_rise  = 0.0;
  real  capture_start  = 0.0;
  logic rise_capture   = 1'b0;
  logic rise_function  = 1'b0;
  logic function_seen  = 1'b0;
  int   capture_count  = 0;

  // Summary figures, read by the testbench
  int   pulses         = 0;
  int   captures       = 0;
  int   capture_good   = 0;
  int   failures       = 0;
  real  width_min      = 1.0e9;
  real  period_min     = 1.0e9;
  real  period_max     = 0.0;
  real  launch_min     = 1.0e9;
  real  launch_max     = 0.0;

  initial begin
    high_time = PERIOD / 2.0;
  end

  function automatic bit near(input real value, input real target);
    return (value >= target - TOLERANCE) && (value <= target + TOLERANCE);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.1f ps: %s", NAME, $realtime, message);
    failures++;
  endtask

  // Rising edges
  always @(posedge clk_out iff enable) begin
    rise_time     = $realtime;
    rise_capture  = capture;
    rise_function = functional;
    if (capture) begin
      if (capture_count == 0) begin
        if (rise_time - capture_start < launch_min) begin
          launch_min = rise_time - capture_start;
        end
        if (rise_time - capture_start > launch_max) begin
          launch_max = rise_time - capture_start;
        end
      end
      if (capture_count > 0) begin
        if (!near(rise_time - capture_rise, PERIOD)) begin
          fail($sformatf("capture period %0.1f ps", rise_time - capture_rise));
        end
        if (rise_time - capture_rise < period_min) begin
          period_min = rise_time - capture_rise;
        end
        if (rise_time - capture_rise > period_max) begin
          period_max = rise_time - capture_rise;
        end
      end
      capture_rise = rise_time;
      capture_count++;
    end
    if (functional) begin
      if (function_seen && !near(rise_time - function_rise, PERIOD)) begin
        fail($sformatf("functional period %0.1f ps", rise_time - function_rise));
      end
      function_rise = rise_time;
      function_seen = 1'b1;
    end else begin
      function_seen = 1'b0;
    end
  end

  // Falling edges: every pulse at least the functional high time, capture
  // and functional pulses exactly that, shift pulses exactly clk_shift's
  always @(negedge clk_out iff enable) begin
    real width;
    width = $realtime - rise_time;
    pulses++;
    if (width < width_min) begin
      width_min = width;
    end
    if (width < high_time - TOLERANCE) begin
      fail($sformatf("runt pulse of %0.1f ps", width));
    end else if (rise_capture || rise_function) begin
      if (!near(width, high_time)) begin
        fail($sformatf("pulse of %0.1f ps in capture or functional mode", width));
      end
    end else if (!near(width, SHIFT_HIGH)) begin
      fail($sformatf("shift pulse of %0.1f ps", width));
    end
  end

  // Launch delay, from the scan_en fall that starts each capture
  always @(posedge capture) begin
    capture_start = $realtime;
  end

  // End of each capture
  always @(negedge capture) begin
    captures++;
    if (capture_count == 2) begin
      capture_good++;
    end else begin
      fail($sformatf("%0d pulses in a capture", capture_count));
    end
    capture_count = 0;
  end

endmodule
