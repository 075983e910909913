// ============================================================================
// tb_ifft.sv : transform alone against the model, two frames
// ============================================================================
module tb_ifft;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [8:0]         frame_pos = '0;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic [8:0]         out_pos;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic [23:0]        stimulus [1024];
  integer             cycle = 0;
  integer             fd;

  lane_ifft dut (
    .clk       (clk),
    .rst       (rst),
    .frame_pos (frame_pos),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_pos   (out_pos),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  always #1 clk = ~clk;

  initial begin
    $readmemh("ifft_in.hex", stimulus);
    fd = $fopen("ifft_out.txt", "w");
  end

  // Frames 1 and 2 carry data, all others zero
  always_comb begin
    if ((cycle >= 512) && (cycle < 1536)) begin
      in_i = stimulus[cycle - 512][11:0];
      in_q = stimulus[cycle - 512][23:12];
    end else begin
      in_i = '0;
      in_q = '0;
    end
  end

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    frame_pos <= frame_pos + 9'd1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
    if ((cycle >= 1024) && (cycle < 2048 + 64)) begin
      $fwrite(fd, "%0d %0d %0d %0d\n", cycle, out_pos, out_i, out_q);
    end
    if (cycle == 2048 + 64) begin
      $fclose(fd);
      $finish;
    end
  end

endmodule
