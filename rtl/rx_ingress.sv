// ============================================================================
// rx_ingress.sv : sample input registers and FIFO write side
// ============================================================================
module rx_ingress
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [15:0] rx_tag,

  output logic        fifo_wr_en,
  output logic [79:0] fifo_wr_data,
  input  logic        fifo_full,

  input  logic        snap_req_tgl,
  output logic        snap_ack_tgl,
  output logic [15:0] snap_received,
  output logic [15:0] snap_dropped
);

  // --------------------------------------------------------------------------
  // Local resets
  // --------------------------------------------------------------------------

  logic rx_rst_n_q;
  logic fifo_rst_n_q;

  always_ff @(posedge clk) begin
    rx_rst_n_q   <= rst_n;
    fifo_rst_n_q <= fifo_rst_n;
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic [15:0] in_tag;

  always_ff @(posedge clk) begin
    in_valid <= rx_valid;
    in_data  <= rx_data;
    in_tag   <= rx_tag;
  end

  // Beat decode
  logic is_config;
  logic is_commit;
  logic is_cp_first;

  assign is_config   = in_tag[TAG_CFG];
  assign is_commit   = is_config & (in_data[63:60] == OP_COMMIT);
  assign is_cp_first = ~is_config & in_tag[TAG_SYM_START] & (in_tag[TAG_SYMBOL +: 2] == 2'd1);

  // --------------------------------------------------------------------------
  // Packet tracking on the stream
  // --------------------------------------------------------------------------

  // Follows every valid beat, accepted or not, and is kept through a reset of
  // the core alone. The tail of a packet that such a reset cut is then skipped
  // instead of being taken for a new packet.
  logic packet_open;
  logic packet_open_next;
  logic packet_first;
  logic opened_last;
  logic packet_fresh;
  logic packet_start;

  assign packet_open_next = in_valid ? (is_config & ~is_commit) : packet_open;
  assign packet_first     = in_valid & is_config & ~packet_open;

  always_ff @(posedge clk) begin
    if (!rx_rst_n_q) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
  end

  always_ff @(posedge clk) begin
    opened_last <= packet_first;
  end

  assign packet_start = is_config & (~packet_open | packet_fresh);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic accepting;
  logic trunc_pending;
  logic lost;
  logic lost_sample;
  logic accept;

  // The FIFO ignores a write that meets wr_full, so the beat in the output
  // register is lost in that cycle and the beat behind it is judged at once.
  assign lost        = fifo_wr_en & fifo_full;
  assign lost_sample = lost & ~fifo_wr_data[64 + TAG_CFG];
  assign accept      = in_valid & fifo_rst_n_q & ((accepting & ~lost) | is_cp_first | packet_start);

  always_ff @(posedge clk) begin
    if (!fifo_rst_n_q) begin
      accepting     <= 1'b0;
      trunc_pending <= 1'b1;
      fifo_wr_en    <= 1'b0;
    end else begin
      fifo_wr_en <= accept;
      if (accept) begin
        accepting     <= 1'b1;
        trunc_pending <= 1'b0;
      end else if (lost) begin
        accepting     <= 1'b0;
        trunc_pending <= 1'b1;
      end
    end
  end

  // The FIFO reset leaves this unit two clk_rx edges after the reset ports are
  // high. A packet that opened on one of the last two beats judged in reset
  // started after the reset, so it is fresh and its next word starts it again.
  always_ff @(posedge clk) begin
    if (!rx_rst_n_q) begin
      packet_fresh <= 1'b0;
    end else if (!fifo_rst_n_q) begin
      packet_fresh <= packet_open_next & (packet_first | opened_last);
    end else if (accept | ~packet_open_next) begin
      packet_fresh <= 1'b0;
    end
  end

  // FIFO word, stored inverted. The flops take the input registers' inverted
  // outputs and give the true word to the FIFO.
  logic [79:0] fifo_wr_data_n;

  always_ff @(posedge clk) begin
    fifo_wr_data_n <= ~{trunc_pending | lost, 2'b00, in_tag[12:0], in_data};
  end

  assign fifo_wr_data = ~fifo_wr_data_n;

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic [15:0] received_count;
  logic [15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rx_rst_n_q) begin
      received_count <= '0;
      dropped_count  <= '0;
    end else begin
      if (accept & is_cp_first) begin
        received_count <= received_count + 16'd1;
      end
      if (lost_sample) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot handshake
  // --------------------------------------------------------------------------

  logic snap_req_sync;

  sync_cell #(.STAGES(2)) u_sync_snap_req (
    .clk (clk),
    .d   (snap_req_tgl),
    .q   (snap_req_sync)
  );

  // The held counts change on the same edge as the acknowledge, and the core
  // reads them only after it has synchronized that edge
  always_ff @(posedge clk) begin
    if (snap_req_sync != snap_ack_tgl) begin
      snap_received <= received_count;
      snap_dropped  <= dropped_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rx_rst_n_q) begin
      snap_ack_tgl <= 1'b0;
    end else begin
      snap_ack_tgl <= snap_req_sync;
    end
  end

endmodule
