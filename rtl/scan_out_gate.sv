// ============================================================================
// scan_out_gate.sv : scan output held low outside shift
// ============================================================================
module scan_out_gate (
  input  logic chain_tail,
  input  logic scan_en,
  output logic scan_out
);

  // Scan stitching moves chain_tail from the scan input to the chain's last flop
  AND2x2_ASAP7_75t_L u_gate (
    .A (chain_tail),
    .B (scan_en),
    .Y (scan_out)
  );

endmodule
