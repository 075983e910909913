// ============================================================================
// occ.sv : on-chip clock controller at the root of one tree
// ============================================================================
module occ #(
  parameter int WAIT_CYCLES = 16
) (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // scan_en seen on the free-running functional clock
  logic scan_en_sync;

  sync_cell #(.STAGES(3)) u_sync_scan_en (
    .clk (clk_func),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Pulse window
  // The window opens only after synchronized scan_en has been low for
  // WAIT_CYCLES, which is longer than one clk_shift period. By then the shift
  // gate has closed and scan_en has settled at every scan flop.
  localparam int COUNT_BITS = $clog2(WAIT_CYCLES + 1);

  logic [COUNT_BITS-1:0] wait_count;
  logic                  armed;
  logic                  window_q;
  logic                  second_pulse;

  always_ff @(posedge clk_func) begin
    if (scan_en_sync) begin
      armed        <= 1'b1;
      wait_count   <= '0;
      window_q     <= 1'b0;
      second_pulse <= 1'b0;
    end else if (window_q) begin
      second_pulse <= 1'b1;
      if (second_pulse) begin
        window_q <= 1'b0;
      end
    end else if (armed) begin
      if (wait_count == COUNT_BITS'(WAIT_CYCLES - 1)) begin
        armed    <= 1'b0;
        window_q <= 1'b1;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // Gates and merge
  logic func_enable;
  logic shift_enable;
  logic func_gclk;
  logic shift_gclk;

  assign func_enable  = ~test_mode | window_q;
  assign shift_enable = test_mode & scan_en;

  ICGx2_ASAP7_75t_L u_func_gate (
    .CLK  (clk_func),
    .ENA  (func_enable),
    .SE   (1'b0),
    .GCLK (func_gclk)
  );

  ICGx2_ASAP7_75t_L u_shift_gate (
    .CLK  (clk_shift),
    .ENA  (shift_enable),
    .SE   (1'b0),
    .GCLK (shift_gclk)
  );

  OR2x2_ASAP7_75t_L u_merge (
    .A (func_gclk),
    .B (shift_gclk),
    .Y (clk_out)
  );

endmodule
