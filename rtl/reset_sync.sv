// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Two flops, the first cleared and the second set by the raw reset, so
  // that the chain needs no inverter between stages
  logic first_qn;
  logic second_qn;

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_qn)
  );

  // The tester drives reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_qn;

endmodule
