// ============================================================================
// fft_bf_reg.sv : SDF butterfly stage, delay line in gated flops
// ============================================================================
module fft_bf_reg #(
  parameter int LOG_DELAY = 5,
  parameter int WIDTH     = 25,
  parameter bit MINUS_J   = 1'b0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    in_valid_next,
  input  logic                    in_sof_next,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid_next,
  output logic                    out_sof_next,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int DELAY = 1 << LOG_DELAY;
  localparam int AW    = (LOG_DELAY > 0) ? LOG_DELAY : 1;

  // --------------------------------------------------------------------------
  // Frame position, one cycle ahead of the input data
  // --------------------------------------------------------------------------

  logic [7:0]    position;
  logic          in_frame;
  logic          accept;
  logic [7:0]    pos;
  logic [AW-1:0] addr;
  logic          second;
  logic          rotate;
  logic          block_end;

  assign accept = in_valid_next & (in_sof_next | in_frame);
  assign pos    = in_sof_next ? 8'd0 : position;
  assign second = pos[LOG_DELAY];
  assign rotate = MINUS_J & pos[LOG_DELAY+1] & pos[LOG_DELAY];

  if (LOG_DELAY > 0) begin : g_addr
    assign addr = pos[AW-1:0];
  end else begin : g_addr_one
    assign addr = 1'b0;
  end

  assign block_end = accept & second & (addr == AW'(DELAY - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 8'd0;
      in_frame <= 1'b0;
    end else if (accept) begin
      position <= pos + 8'd1;
      in_frame <= (pos != 8'd255);
    end
  end

  // --------------------------------------------------------------------------
  // Stage B registers
  // --------------------------------------------------------------------------

  logic                    b_sum;
  logic                    b_sof;
  logic                    b_end;
  logic                    b_rotate;
  /* verilator lint_off UNUSEDSIGNAL */
  // A one-word line reads no address
  logic [AW-1:0]           b_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DELAY-1:0]        b_select;

  // One flop a word holds the write enable for that word's clock gate
  always_ff @(posedge clk) begin
    if (reset) begin
      b_sum    <= 1'b0;
      b_sof    <= 1'b0;
      b_end    <= 1'b0;
      b_select <= '0;
    end else begin
      b_sum <= accept & second;
      b_sof <= accept & (pos == 8'(DELAY));
      b_end <= block_end;
      for (int word = 0; word < DELAY; word++) begin
        b_select[word] <= accept & (addr == AW'(word));
      end
    end
  end

  always_ff @(posedge clk) begin
    b_rotate <= rotate;
    b_addr   <= addr;
  end

  // --------------------------------------------------------------------------
  // Drain of the differences after each block
  // --------------------------------------------------------------------------

  // The drain starts one cycle after the block's last sum leaves stage B
  logic          drain;
  logic [AW-1:0] drain_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= 1'b0;
    end else if (b_end) begin
      drain <= 1'b1;
    end else if (drain_addr == AW'(DELAY - 1)) begin
      drain <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_end) begin
      drain_addr <= '0;
    end else if (drain) begin
      drain_addr <= drain_addr + AW'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic signed [WIDTH:0] line_re [DELAY];
  logic signed [WIDTH:0] line_im [DELAY];
  logic [AW-1:0]         read_addr;
  logic signed [WIDTH:0] read_re;
  logic signed [WIDTH:0] read_im;
  logic signed [WIDTH:0] write_re;
  logic signed [WIDTH:0] write_im;

  // A one-word line is read at word 0 alone, because its one-bit address
  // would reach past the end of the line
  if (LOG_DELAY > 0) begin : g_read_addr
    assign read_addr = drain ? drain_addr : b_addr;
  end else begin : g_read_addr_one
    assign read_addr = 1'b0;
  end

  assign read_re   = line_re[read_addr];
  assign read_im   = line_im[read_addr];

  // Each word loads the write bus on its own gated clock, with no hold mux
  for (genvar word = 0; word < DELAY; word++) begin : g_word
    logic                  word_clk;
    logic signed [WIDTH:0] word_re;
    logic signed [WIDTH:0] word_im;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (b_select[word]),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_re <= write_re;
      word_im <= write_im;
    end

    assign line_re[word] = word_re;
    assign line_im[word] = word_im;
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // Multiplying the lower input by -j swaps its parts and turns the sign of
  // the imaginary operation
  logic signed [WIDTH:0] op_re;
  logic signed [WIDTH:0] op_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] diff_re;
  logic signed [WIDTH:0] diff_im;

  assign op_re   = b_rotate ? (WIDTH+1)'(in_im) : (WIDTH+1)'(in_re);
  assign op_im   = b_rotate ? (WIDTH+1)'(in_re) : (WIDTH+1)'(in_im);
  assign sum_re  = read_re + op_re;
  assign diff_re = read_re - op_re;
  assign sum_im  = b_rotate ? read_im - op_im : read_im + op_im;
  assign diff_im = b_rotate ? read_im + op_im : read_im - op_im;

  assign write_re = b_sum ? diff_re : (WIDTH+1)'(in_re);
  assign write_im = b_sum ? diff_im : (WIDTH+1)'(in_im);

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  assign out_valid_next = b_sum | drain;
  assign out_sof_next   = b_sum & b_sof;

  always_ff @(posedge clk) begin
    out_re <= b_sum ? sum_re : read_re;
    out_im <= b_sum ? sum_im : read_im;
  end

endmodule
