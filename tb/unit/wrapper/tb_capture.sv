// ============================================================================
// tb_capture.sv : macro clock pins of the netlist in capture mode
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// One clock pin
// ----------------------------------------------------------------------------

// Edges at the pin are counted from one falling edge of the core clock root
// to the next, and set against the pin's enable before the rising edge
// between them. Pulses with scan_en low are the OCC's capture pulses.
module capture_pin #(
  parameter string INSTANCE = "",
  parameter string PIN      = "",
  parameter bit    GATED    = 1'b1
) (
  input logic root,
  input logic capture,
  input logic pin,
  input logic enable
);

  int pulses       = 0;
  int edges        = 0;
  int enabled      = 0;
  int missed       = 0;
  int unenabled    = 0;
  int doubled      = 0;
  int shift_pulses = 0;
  int shift_edges  = 0;
  int this_pulse   = 0;
  bit in_capture   = 1'b0;
  bit enable_seen  = 1'b0;

  always @(posedge pin) begin
    this_pulse++;
  end

  always @(posedge root) begin
    in_capture  = capture;
    enable_seen = enable;
  end

  always @(negedge root) begin
    if (in_capture) begin
      pulses++;
      edges     += this_pulse;
      enabled   += int'(enable_seen);
      missed    += int'(enable_seen && this_pulse == 0);
      unenabled += enable_seen ? 0 : this_pulse;
      doubled   += int'(this_pulse > 1);
    end else begin
      shift_pulses++;
      shift_edges += this_pulse;
    end
    this_pulse = 0;
  end

  function automatic void report();
    $display("CAPTURE %s %s gated=%0d pulses=%0d edges=%0d enabled=%0d missed=%0d unenabled=%0d doubled=%0d shift_pulses=%0d shift_edges=%0d",
             INSTANCE, PIN, GATED, pulses, edges, enabled, missed, unenabled, doubled, shift_pulses, shift_edges);
  endfunction

endmodule

// ----------------------------------------------------------------------------
// Netlist in test mode
// ----------------------------------------------------------------------------

module tb_capture;

  logic        clk_core  = 1'b0;
  logic        clk_rx    = 1'b0;
  logic        clk_shift = 1'b0;
  logic        scan_en   = 1'b1;
  logic [79:0] scan_out;
  int          rounds;
  int          root_capture = 0;
  int          short_windows = 0;

  ssbm u_dut (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx),
    .clk_shift  (clk_shift),
    .rst_core_n (1'b1),
    .rst_rx_n   (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (80'd0),
    .scan_out   (scan_out),
    .rx_valid   (1'b0),
    .rx_data    (64'd0),
    .rx_tag     (16'd0),
    .rpt_tdata  (),
    .rpt_tvalid (),
    .rpt_tlast  (),
    .rpt_tready (1'b1)
  );

  always #0.5 clk_core = ~clk_core;
  always #1.5 clk_rx = ~clk_rx;

  // Root of the core clock tree: the OCC's merge of the shift and
  // functional gates
  logic root;

  assign root = u_dut.\u_occ_core.u_merge .Y;

  int window_pulses = 0;

  always @(posedge root) begin
    if (!scan_en) begin
      window_pulses++;
    end
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  capture_pin #(.INSTANCE("u_fft.u_stage1.g_ram128.u_ram.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin0_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_fft.u_stage1.g_ram128.u_ram.u_macro .wclk),
    .enable  (u_dut.\u_fft.u_stage1.g_ram128.u_ram.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("u_fft.u_stage1.g_ram128.u_ram.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin0_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_fft.u_stage1.g_ram128.u_ram.u_macro .rclk),
    .enable  (u_dut.\u_fft.u_stage1.g_ram128.u_ram.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("u_fft.u_stage2.g_ram64.u_ram.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin1_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_fft.u_stage2.g_ram64.u_ram.u_macro .wclk),
    .enable  (u_dut.\u_fft.u_stage2.g_ram64.u_ram.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("u_fft.u_stage2.g_ram64.u_ram.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin1_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_fft.u_stage2.g_ram64.u_ram.u_macro .rclk),
    .enable  (u_dut.\u_fft.u_stage2.g_ram64.u_ram.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("u_rebuf.g_macro[0].u_ram.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin2_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_rebuf.g_macro[0].u_ram.u_macro .wclk),
    .enable  (u_dut.\u_rebuf.g_macro[0].u_ram.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("u_rebuf.g_macro[0].u_ram.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin2_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_rebuf.g_macro[0].u_ram.u_macro .rclk),
    .enable  (u_dut.\u_rebuf.g_macro[0].u_ram.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("u_rebuf.g_macro[1].u_ram.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin3_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_rebuf.g_macro[1].u_ram.u_macro .wclk),
    .enable  (u_dut.\u_rebuf.g_macro[1].u_ram.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("u_rebuf.g_macro[1].u_ram.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin3_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_rebuf.g_macro[1].u_ram.u_macro .rclk),
    .enable  (u_dut.\u_rebuf.g_macro[1].u_ram.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("u_rebuf.g_macro[2].u_ram.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin4_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_rebuf.g_macro[2].u_ram.u_macro .wclk),
    .enable  (u_dut.\u_rebuf.g_macro[2].u_ram.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("u_rebuf.g_macro[2].u_ram.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin4_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_rebuf.g_macro[2].u_ram.u_macro .rclk),
    .enable  (u_dut.\u_rebuf.g_macro[2].u_ram.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin5_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro .wclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin5_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro .rclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro"), .PIN("wclk"), .GATED(1'b0)) u_pin6_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro .wclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro"), .PIN("rclk"), .GATED(1'b0)) u_pin6_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro .rclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro"), .PIN("wclk"), .GATED(1'b0)) u_pin7_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro .wclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro"), .PIN("rclk"), .GATED(1'b0)) u_pin7_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro .rclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_phase_c.u_span_store.u_macro"), .PIN("wclk"), .GATED(1'b1)) u_pin8_wclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_phase_c.u_span_store.u_macro .wclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_phase_c.u_span_store.u_macro .wen_in)
  );

  capture_pin #(.INSTANCE("g_lane[0].u_lane.u_phase_c.u_span_store.u_macro"), .PIN("rclk"), .GATED(1'b1)) u_pin8_rclk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\g_lane[0].u_lane.u_phase_c.u_span_store.u_macro .rclk),
    .enable  (u_dut.\g_lane[0].u_lane.u_phase_c.u_span_store.u_macro .ren_in)
  );

  capture_pin #(.INSTANCE("u_accum.u_loop.g_macro[0].u_ram.u_macro"), .PIN("clk"), .GATED(1'b1)) u_pin9_clk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_accum.u_loop.g_macro[0].u_ram.u_macro .clk),
    .enable  (u_dut.\u_accum.u_loop.g_macro[0].u_ram.u_macro .ce_in)
  );

  capture_pin #(.INSTANCE("u_accum.u_loop.g_macro[1].u_ram.u_macro"), .PIN("clk"), .GATED(1'b1)) u_pin10_clk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_accum.u_loop.g_macro[1].u_ram.u_macro .clk),
    .enable  (u_dut.\u_accum.u_loop.g_macro[1].u_ram.u_macro .ce_in)
  );

  capture_pin #(.INSTANCE("u_accum.u_loop.g_macro[2].u_ram.u_macro"), .PIN("clk"), .GATED(1'b1)) u_pin11_clk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_accum.u_loop.g_macro[2].u_ram.u_macro .clk),
    .enable  (u_dut.\u_accum.u_loop.g_macro[2].u_ram.u_macro .ce_in)
  );

  capture_pin #(.INSTANCE("u_accum.u_loop.g_macro[3].u_ram.u_macro"), .PIN("clk"), .GATED(1'b1)) u_pin12_clk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_accum.u_loop.g_macro[3].u_ram.u_macro .clk),
    .enable  (u_dut.\u_accum.u_loop.g_macro[3].u_ram.u_macro .ce_in)
  );

  capture_pin #(.INSTANCE("u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro"), .PIN("clk"), .GATED(1'b1)) u_pin13_clk (
    .root    (root),
    .capture (!scan_en),
    .pin     (u_dut.\u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro .clk),
    .enable  (u_dut.\u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro .ce_in)
  );

  // --------------------------------------------------------------------------
  // Shift and capture rounds
  // --------------------------------------------------------------------------

  // The state comes from the simulator's random start; two shift pulses
  // move it on before each capture. With no chains in the synthesized
  // netlist, the shift pulses clock every register through its functional
  // input.
  initial begin
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 4;
    end
    for (int round = 0; round < rounds; round++) begin
      scan_en = 1'b1;
      repeat (6) @(negedge clk_core);
      repeat (2) begin
        #4 clk_shift = 1'b1;
        #5 clk_shift = 1'b0;
        #1;
      end
      repeat (4) @(negedge clk_core);

      window_pulses = 0;
      scan_en = 1'b0;
      repeat (40) @(negedge clk_core);
      root_capture += window_pulses;
      short_windows += int'(window_pulses != 2);
    end
    scan_en = 1'b1;
    repeat (4) @(negedge clk_core);

    u_pin0_wclk.report();
    u_pin0_rclk.report();
    u_pin1_wclk.report();
    u_pin1_rclk.report();
    u_pin2_wclk.report();
    u_pin2_rclk.report();
    u_pin3_wclk.report();
    u_pin3_rclk.report();
    u_pin4_wclk.report();
    u_pin4_rclk.report();
    u_pin5_wclk.report();
    u_pin5_rclk.report();
    u_pin6_wclk.report();
    u_pin6_rclk.report();
    u_pin7_wclk.report();
    u_pin7_rclk.report();
    u_pin8_wclk.report();
    u_pin8_rclk.report();
    u_pin9_clk.report();
    u_pin10_clk.report();
    u_pin11_clk.report();
    u_pin12_clk.report();
    u_pin13_clk.report();
    $display("CAPTURE root rounds=%0d capture_pulses=%0d windows_without_two_pulses=%0d",
             rounds, root_capture, short_windows);
    $finish;
  end

endmodule
