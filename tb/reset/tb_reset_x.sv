// ============================================================================
// tb_reset_x.sv : control outputs known after reset from an unknown start
// ============================================================================
`timescale 1ps/1fs
module tb_reset_x;

  localparam int CORE_HALF     = 339;
  localparam int RX_HALF       = 1017;
  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 256 + 100;
  localparam int CHECK_CYCLES  = 400;

  logic        clk_core   = 1'b0;
  logic        clk_rx     = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_rx_n   = 1'b0;
  logic [79:0] scan_out;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RX_HALF)   clk_rx   = ~clk_rx;

  // Functional mode, no traffic, report always ready
  ssbm u_dut (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx),
    .clk_shift  (1'b0),
    .rst_core_n (rst_core_n),
    .rst_rx_n   (rst_rx_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (80'd0),
    .scan_out   (scan_out),
    .rx_valid   (1'b0),
    .rx_data    (64'd0),
    .rx_tag     (16'd0),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (1'b1)
  );

  // Strobe counts
  int unsigned unknown_tvalid = 0;
  int unsigned unknown_tlast = 0;
  int unsigned unknown_scan_out = 0;
  int unsigned unknown_tdata = 0;
  int unsigned valid_beats = 0;
  time         last_unknown = 0;
  time         release_time = 0;
  bit          checking = 1'b0;

`ifdef OUTPUT_STAGE_PROBES
  // In RTL an unknown condition takes the else branch, which hides an
  // unreset register from the outputs. The registers that decide the
  // outputs are therefore watched as well.
  int unsigned unknown_state = 0;
  string       unknown_state_name = "";
`endif

  always @(negedge clk_core) begin
    if ($isunknown({rpt_tvalid, rpt_tlast, scan_out})) begin
      last_unknown <= $time;
    end
    if (checking) begin
      unknown_tvalid   <= unknown_tvalid + $isunknown(rpt_tvalid);
      unknown_tlast    <= unknown_tlast + $isunknown(rpt_tlast);
      unknown_scan_out <= unknown_scan_out + $isunknown(scan_out);
      if (rpt_tvalid === 1'b1) begin
        valid_beats   <= valid_beats + 1;
        unknown_tdata <= unknown_tdata + $isunknown(rpt_tdata);
      end
`ifdef OUTPUT_STAGE_PROBES
      if ($isunknown({u_dut.u_report.status_pending, u_dut.u_report.beam_pending,
                      u_dut.u_report.beat_b_next, u_dut.u_report.reset})) begin
        unknown_state <= unknown_state + 1;
        unknown_state_name <= $isunknown(u_dut.u_report.status_pending) ? "u_report.status_pending"
                            : $isunknown(u_dut.u_report.beam_pending)   ? "u_report.beam_pending"
                            : $isunknown(u_dut.u_report.beat_b_next)    ? "u_report.beat_b_next"
                            :                                             "u_report.reset";
      end
`endif
    end
  end

  task automatic result(input string name, input bit ok, input string detail);
    $display("CHECK %s %s %s", name, ok ? "ok" : "bad", detail);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_rx);
    #(100);
    rst_core_n = 1'b1;
    rst_rx_n   = 1'b1;
    release_time = $time;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    @(negedge clk_core);

    $display("CHECK window %0d core cycles from cycle %0d after the release at %0d ps, outputs last unknown at %0d ps",
             CHECK_CYCLES, SETTLE_CYCLES, release_time, last_unknown);
    result("rpt_tvalid", unknown_tvalid == 0, $sformatf("unknown in %0d of %0d cycles", unknown_tvalid, CHECK_CYCLES));
    result("rpt_tlast", unknown_tlast == 0, $sformatf("unknown in %0d of %0d cycles", unknown_tlast, CHECK_CYCLES));
    result("scan_out", unknown_scan_out == 0, $sformatf("unknown in %0d of %0d cycles", unknown_scan_out, CHECK_CYCLES));
    result("rpt_tdata", unknown_tdata == 0, $sformatf("unknown in %0d of %0d valid beats", unknown_tdata, valid_beats));
    result("no_traffic", valid_beats == 0, $sformatf("rpt_tvalid high in %0d cycles", valid_beats));
`ifdef OUTPUT_STAGE_PROBES
    result("output_stage", unknown_state == 0,
           unknown_state == 0 ? "report output registers known"
                              : $sformatf("%s unknown in %0d cycles", unknown_state_name, unknown_state));
`endif
    $display("CHECK end");
    $finish;
  end

endmodule
