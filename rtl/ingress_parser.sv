// ============================================================================
// ingress_parser.sv : symbol framing and configuration words
// ============================================================================
module ingress_parser
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        fifo_rd_en,
  input  logic [79:0] fifo_rd_data,
  input  logic        fifo_empty,

  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  output logic        cfg_abort,

  output logic        cp_boundary,
  output logic        cp_start,
  output cp_hdr_t     cp_hdr,
  output logic        cp_sequence,
  output logic        cp_abort,
  output logic        cp_drop,

  output logic        smp_valid,
  output logic        smp_sof,
  output logic [2:0]  smp_tag,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // FIFO read, one word in two cycles at most
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [79:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fifo_rd_en <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fifo_rd_en <= ~fifo_rd_en & ~fifo_empty;
      word_valid <= fifo_rd_en;
    end
  end

  // Loaded only with the read enable, so that every load takes a word that
  // the synchronized write pointer has already passed
  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      word <= fifo_rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [15:0] word_tag;
  logic [63:0] word_data;
  logic        word_config;
  logic        word_commit;
  logic        word_trunc;
  logic        word_sym_start;
  logic [1:0]  word_symbol;
  logic        word_cp_first;
  cp_hdr_t     word_hdr;

  assign word_tag       = word[79:64];
  assign word_data      = word[63:0];
  assign word_config    = word_tag[TAG_CFG];
  assign word_commit    = word_config & (word_data[63:60] == OP_COMMIT);
  assign word_trunc     = word_tag[TAG_TRUNC];
  assign word_sym_start = word_tag[TAG_SYM_START];
  assign word_symbol    = word_tag[TAG_SYMBOL +: 2];
  assign word_cp_first  = ~word_config & word_sym_start & (word_symbol == 2'd1);

  assign word_hdr.carrier   = word_tag[TAG_CARRIER +: 2];
  assign word_hdr.port      = word_tag[TAG_PORT +: 3];
  assign word_hdr.burst_pos = word_tag[TAG_BURST_POS +: 3];
  assign word_hdr.parity    = word_tag[TAG_PARITY];

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       frame_active;
  logic [1:0] frame_symbol;
  logic [6:0] beat_index;
  logic       cp_accepted;

  logic symbol_done;
  logic in_order;
  logic cut;
  logic continues;
  logic cp_end;
  logic starts;

  // A beat continues the carrier-port when it is the next beat of the
  // current symbol or the first beat of the next symbol
  assign symbol_done = (beat_index == 7'd127);
  assign in_order    = word_sym_start ? (symbol_done & (word_symbol == frame_symbol + 2'd1))
                                      : (~symbol_done & (word_symbol == frame_symbol));

  // A configuration word inside a carrier-port also breaks it
  assign cut       = word_valid & frame_active & (word_trunc | word_config | ~in_order);
  assign continues = word_valid & frame_active & ~cut;
  assign cp_end    = continues & ~word_sym_start & (frame_symbol == 2'd3) & (beat_index == 7'd126);
  assign starts    = word_valid & word_cp_first;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      frame_active <= 1'b0;
      frame_symbol <= 2'd0;
      beat_index   <= 7'd0;
    end else if (starts) begin
      frame_active <= 1'b1;
      frame_symbol <= 2'd1;
      beat_index   <= 7'd0;
    end else if (continues) begin
      frame_active <= ~cp_end;
      if (word_sym_start) begin
        frame_symbol <= word_symbol;
        beat_index   <= 7'd0;
      end else begin
        beat_index <= beat_index + 7'd1;
      end
    end else if (cut) begin
      frame_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration words
  // --------------------------------------------------------------------------

  logic packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      packet_open <= 1'b0;
    end else if (word_valid) begin
      packet_open <= word_config & ~word_commit;
    end
  end

  // Held through reset, because a reset of either domain cuts the packet
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_valid <= 1'b0;
      cfg_abort <= 1'b1;
    end else begin
      cfg_valid <= word_valid & word_config;
      cfg_abort <= word_valid & packet_open & (word_trunc | ~word_config);
    end
  end

  // --------------------------------------------------------------------------
  // Second stage
  // --------------------------------------------------------------------------

  logic        stage_start;
  logic        stage_emit;
  logic        stage_sof;
  logic [1:0]  stage_symbol;
  logic [63:0] stage_data;
  logic [63:0] stage_data_n;
  cp_hdr_t     stage_hdr;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_start <= 1'b0;
      stage_emit  <= 1'b0;
    end else begin
      stage_start <= starts;
      stage_emit  <= continues & cp_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_sof    <= word_sym_start;
      stage_symbol <= word_symbol;
      stage_data_n <= ~word_data;
      stage_hdr    <= word_hdr;
    end
  end

  // Stored inverted. The flops take the FIFO word's inverted outputs and give
  // the true data to the samples and the configuration.
  assign stage_data = ~stage_data_n;
  assign cfg_data   = stage_data;

  // --------------------------------------------------------------------------
  // Abort, boundary and start
  // --------------------------------------------------------------------------

  // Every first beat starts a carrier-port. The RE buffer assigns its half
  // later, at the first RE write, and the samples carry a sequence bit that
  // alternates from one started carrier-port to the next.
  logic emit_first;
  logic emit_second;
  logic tag_sequence;

  assign emit_first   = stage_start | stage_emit;
  assign tag_sequence = stage_start ? ~cp_sequence : cp_sequence;

  // cp_accepted marks that the carrier-port in framing has had its cp_start.
  // It is cleared at a first beat, so a reset before that beat's cp_start
  // aborts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cp_abort    <= frame_active & cp_accepted;
      cp_boundary <= 1'b0;
      cp_start    <= 1'b0;
      cp_drop     <= frame_active & cp_accepted;
      cp_accepted <= 1'b0;
      cp_sequence <= 1'b0;
    end else begin
      cp_abort    <= cut & cp_accepted;
      cp_boundary <= starts;
      cp_start    <= stage_start;
      cp_drop     <= cut & ~word_trunc & cp_accepted;
      if (starts) begin
        cp_accepted <= 1'b0;
      end else if (stage_start) begin
        cp_accepted <= 1'b1;
      end
      if (stage_start) begin
        cp_sequence <= ~cp_sequence;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start) begin
      cp_hdr <= stage_hdr;
    end
  end

  // --------------------------------------------------------------------------
  // Samples, two a word on consecutive cycles
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_valid   <= 1'b0;
      smp_sof     <= 1'b0;
      emit_second <= 1'b0;
    end else begin
      smp_valid   <= emit_first | emit_second;
      smp_sof     <= emit_first & stage_sof;
      emit_second <= emit_first;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_first) begin
      smp_tag <= {tag_sequence, stage_symbol - 2'd1};
      smp_i   <= stage_data[15:0];
      smp_q   <= stage_data[31:16];
    end else begin
      smp_i <= stage_data[47:32];
      smp_q <= stage_data[63:48];
    end
  end

endmodule
