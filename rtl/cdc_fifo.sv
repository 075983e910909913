// ============================================================================
// cdc_fifo.sv : sample FIFO from clk_rx to clk_core, Gray pointers
// ============================================================================
module cdc_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 80
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // Pointers carry one wrap bit above the address
  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] words [DEPTH];

  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_wr_side;
  logic [ADDR:0] wr_gray_rd_side;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic          wr_push;
  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] wr_gray_next;
  logic [ADDR:0] full_gray;

  // Read pointer into clk_rx
  for (genvar index = 0; index <= ADDR; index++) begin : g_rd_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk (wr_clk),
      .d   (rd_gray[index]),
      .q   (rd_gray_wr_side[index])
    );
  end

  assign wr_push      = wr_en & ~wr_full;
  assign wr_bin_next  = wr_bin + {{ADDR{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  // Full when the next write pointer is one lap ahead of the read pointer,
  // which in Gray code inverts the two top bits
  assign full_gray = {~rd_gray_wr_side[ADDR:ADDR-1], rd_gray_wr_side[ADDR-2:0]};

  // The write pointer takes wr_rst_n straight, without a local reset
  // register, so that no write lands after the read side has seen the reset
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == full_gray);
    end
  end

  // Storage
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      words[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic          rd_rst_n_q;
  logic          rd_wait;
  logic          rd_pop;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] rd_gray_next;

  always_ff @(posedge rd_clk) begin
    rd_rst_n_q <= rd_rst_n;
  end

  // Write pointer into clk_core
  for (genvar index = 0; index <= ADDR; index++) begin : g_wr_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk (rd_clk),
      .d   (wr_gray[index]),
      .q   (wr_gray_rd_side[index])
    );
  end

  assign rd_pop       = rd_en & ~rd_empty;
  assign rd_bin_next  = rd_bin + {{ADDR{1'b0}}, rd_pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  // After its own reset the read side stays empty until it sees the write
  // pointer at zero. The read side leaves reset first, and with a short reset
  // pulse it can do so before the write side has cleared its pointer, which
  // would otherwise replay the words left from before the reset.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n_q) begin
      rd_wait <= 1'b1;
    end else if (wr_gray_rd_side == '0) begin
      rd_wait <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n_q || rd_wait) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_rd_side);
    end
  end

  // Show-ahead read. A word is read only after the synchronized write
  // pointer has passed it, two clk_core edges after it was written.
  assign rd_data = words[rd_bin[ADDR-1:0]];

endmodule
