// ============================================================================
// tb_ifft.sv : transform alone against the model, two frames
// ============================================================================
module tb_ifft;

  localparam logic [8:0] HOLD_POS = 9'd477;
  localparam integer     LAST_TICK = 2048 + 64;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               frame_clk;
  logic [8:0]         frame_pos = '0;
  logic [8:0]         lead_pos = 9'd3;
  logic               advance_next;
  logic               advance_2 = 1'b1;
  logic               advance_1 = 1'b1;
  logic               advance = 1'b1;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic [8:0]         out_pos;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic [23:0]        stimulus [1024];
  integer             cycle = 0;
  integer             tick = 0;
  integer             lead_frame = 0;
  integer             wait_step = 0;
  integer             wait_left = 0;
  integer             fd;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (1'b0),
    .gclk    (frame_clk)
  );

  lane_ifft dut (
    .clk       (clk),
    .frame_clk (frame_clk),
    .rst       (rst),
    .frame_pos (frame_pos),
    .lead_pos  (lead_pos),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_pos   (out_pos),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  always #1 clk = ~clk;

  initial begin
    $readmemh("ifft_in.hex", stimulus);
    if (!$value$plusargs("wait=%d", wait_step)) begin
      wait_step = 0;
    end
    fd = $fopen("ifft_out.txt", "w");
  end

  // --------------------------------------------------------------------------
  // Frame, as the lane runs it
  // --------------------------------------------------------------------------

  // Frame k waits (k mod 4) x wait_step cycles at HOLD_POS. The decision is
  // taken three cycles ahead from lead_pos, and the gate enable follows it
  // through three registers.
  assign advance_next = !((lead_pos == HOLD_POS) && (wait_left > 0));

  always @(posedge clk) begin
    if (advance_next) begin
      lead_pos <= lead_pos + 9'd1;
      if (lead_pos == 9'd511) begin
        lead_frame <= lead_frame + 1;
        wait_left  <= ((lead_frame + 1) % 4) * wait_step;
      end
    end else begin
      wait_left <= wait_left - 1;
    end
    advance_2 <= advance_next;
    advance_1 <= advance_2;
    advance   <= advance_1;
    if (advance) begin
      frame_pos <= frame_pos + 9'd1;
      tick      <= tick + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and output
  // --------------------------------------------------------------------------

  // Frames 1 and 2 carry data, all others zero
  always_comb begin
    if ((tick >= 512) && (tick < 1536)) begin
      in_i = stimulus[tick - 512][11:0];
      in_q = stimulus[tick - 512][23:12];
    end else begin
      in_i = '0;
      in_q = '0;
    end
  end

  // Every cycle is written, waits included, with the count of frame
  // advances in place of the cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
    if ((tick >= 1024) && (tick < LAST_TICK)) begin
      $fwrite(fd, "%0d %0d %0d %0d %0d\n", tick, out_pos, out_i, out_q, int'(!advance));
    end
    if (tick == LAST_TICK) begin
      $fclose(fd);
      $finish;
    end
  end

endmodule
