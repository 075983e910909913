// ============================================================================
// tb_scan_shift.sv : shift mode flush of every chain of a netlist
// ============================================================================
`timescale 1ns/1ps
module tb_scan_shift;

  localparam int MAX_CYCLES = 8192;

  logic        clk_shift = 1'b0;
  logic [79:0] scan_in   = '0;
  logic [79:0] scan_out;
  logic [79:0] stimulus [MAX_CYCLES];

  string stimulus_file;
  string record_file;
  int    cycles;
  int    record;

  // Shift mode: functional clocks idle, resets released
  ssbm u_dut (
    .clk_core   (1'b0),
    .clk_rx     (1'b0),
    .clk_shift  (clk_shift),
    .rst_core_n (1'b1),
    .rst_rx_n   (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_valid   (1'b0),
    .rx_data    (64'd0),
    .rx_tag     (16'd0),
    .rpt_tdata  (),
    .rpt_tvalid (),
    .rpt_tlast  (),
    .rpt_tready (1'b1)
  );

  // Inputs change at the falling edge, outputs are strobed 1 ns before the
  // rising edge, so record k holds the chains after k shifts
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("tb_scan_shift: needs +stimulus=FILE +record=FILE +cycles=N (N <= %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    record = $fopen(record_file, "w");

    for (int k = 0; k < cycles; k++) begin
      #5;
      clk_shift = 1'b0;
      scan_in   = stimulus[k];
      #4;
      $fwrite(record, "%b\n", scan_out);
      #1;
      clk_shift = 1'b1;
    end

    $fclose(record);
    $display("tb_scan_shift: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
