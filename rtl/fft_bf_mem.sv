// ============================================================================
// fft_bf_mem.sv : SDF butterfly stage, delay line in a register file
// ============================================================================
module fft_bf_mem #(
  parameter int LOG_DELAY = 7,
  parameter int WIDTH     = 16,
  parameter bit MINUS_J   = 1'b0
) (
  input  logic                    clk,
  input  logic                    reset,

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
  localparam int AW    = LOG_DELAY;
  localparam int PAD   = 64 - 2 * (WIDTH + 1);

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  // Input flags, registered to meet the input data
  logic in_valid;
  logic in_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_sof   <= in_sof_next;
    end
  end

  logic [7:0]    position;
  logic          in_frame;
  logic          accept;
  logic [7:0]    pos;
  logic [AW-1:0] addr;
  logic          second;
  logic          rotate;
  logic          block_end;

  assign accept    = in_valid & (in_sof | in_frame);
  assign pos       = in_sof ? 8'd0 : position;
  assign addr      = pos[AW-1:0];
  assign second    = pos[LOG_DELAY];
  assign block_end = accept & second & (&addr);

  if (MINUS_J) begin : g_rotate
    assign rotate = pos[LOG_DELAY+1] & pos[LOG_DELAY];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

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
  // Drain of the differences after each block
  // --------------------------------------------------------------------------

  logic          drain;
  logic [AW-1:0] drain_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= 1'b0;
    end else if (block_end) begin
      drain <= 1'b1;
    end else if (&drain_addr) begin
      drain <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      drain_addr <= '0;
    end else if (drain) begin
      drain_addr <= drain_addr + AW'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Read request, straight from flops
  // --------------------------------------------------------------------------

  logic          rd_en;
  logic [AW-1:0] rd_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= (accept & second) | drain;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= drain ? drain_addr : addr;
  end

  // --------------------------------------------------------------------------
  // Pipeline to meet the read data, three cycles after the request
  // --------------------------------------------------------------------------

  logic [2:0]              p_write;
  logic [2:0]              p_sum;
  logic [2:0]              p_drain;
  logic [2:0]              p_sof;
  logic [2:0]              p_rotate;
  logic [2:0][AW-1:0]      p_addr;
  logic [2:0][WIDTH-1:0]   p_x_re;
  logic [2:0][WIDTH-1:0]   p_x_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_write <= '0;
      p_sum   <= '0;
      p_drain <= '0;
      p_sof   <= '0;
    end else begin
      p_write <= {p_write[1:0], accept};
      p_sum   <= {p_sum[1:0], accept & second};
      p_drain <= {p_drain[1:0], drain};
      p_sof   <= {p_sof[1:0], accept & (pos == 8'(DELAY))};
    end
  end

  // Stages alternate in polarity, so that each flop takes the inverted output
  // of the one before it. The middle address and the first and last samples
  // are stored inverted.
  always_ff @(posedge clk) begin
    p_rotate <= {p_rotate[1:0], rotate};
    p_addr   <= {~p_addr[1:0], addr};
    p_x_re   <= ~{p_x_re[1:0], in_re};
    p_x_im   <= ~{p_x_im[1:0], in_im};
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic                  wr_en;
  logic [AW-1:0]         wr_addr;
  logic [AW-1:0]         wr_addr_n;
  logic [63:0]           wr_data;
  logic [63:0]           wr_data_n;
  logic [63:0]           rd_data;
  logic signed [WIDTH:0] y_re;
  logic signed [WIDTH:0] y_im;
  logic                  unused_pad;

  assign y_re       = rd_data[WIDTH:0];
  assign y_im       = rd_data[2*WIDTH+1:WIDTH+1];
  assign unused_pad = ^rd_data[63:2*WIDTH+2];

  if (LOG_DELAY == 7) begin : g_ram128
    ram_2p_128x64 u_ram (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}}),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );
  end else begin : g_ram64
    ram_2p_64x64 u_ram (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}}),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] x_re;
  logic signed [WIDTH-1:0] x_im;
  logic                    rot;
  logic signed [WIDTH:0]   op_re;
  logic signed [WIDTH:0]   op_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   diff_re;
  logic signed [WIDTH:0]   diff_im;
  logic signed [WIDTH:0]   next_re;
  logic signed [WIDTH:0]   next_im;

  assign x_re    = ~p_x_re[2];
  assign x_im    = ~p_x_im[2];
  assign rot     = p_rotate[2];
  assign op_re   = rot ? (WIDTH+1)'(x_im) : (WIDTH+1)'(x_re);
  assign op_im   = rot ? (WIDTH+1)'(x_re) : (WIDTH+1)'(x_im);
  assign sum_re  = y_re + op_re;
  assign diff_re = y_re - op_re;
  assign sum_im  = rot ? y_im - op_im : y_im + op_im;
  assign diff_im = rot ? y_im + op_im : y_im - op_im;
  assign next_re = p_sum[2] ? diff_re : (WIDTH+1)'(x_re);
  assign next_im = p_sum[2] ? diff_im : (WIDTH+1)'(x_im);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= p_write[2];
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_n <= ~p_addr[2];
    wr_data_n <= ~{{PAD{1'b0}}, next_im, next_re};
  end

  // Stored inverted, so that the macro takes the flops' inverted outputs
  assign wr_addr = ~wr_addr_n;
  assign wr_data = ~wr_data_n;

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  assign out_valid_next = p_sum[2] | p_drain[2];
  assign out_sof_next   = p_sum[2] & p_sof[2];

  always_ff @(posedge clk) begin
    out_re <= p_sum[2] ? sum_re : y_re;
    out_im <= p_sum[2] ? sum_im : y_im;
  end

endmodule
