// ============================================================================
// lane_sdf_stage.sv : radix-2 SDF butterfly with its feedback delay
// ============================================================================
module lane_sdf_stage #(
  parameter int SHIFT = 8,
  parameter int WIN   = 12,
  parameter int WOUT  = 13,
  parameter bit SCALE = 1'b0,
  parameter bit TRIV  = 1'b0
) (
  input  logic                   clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the macro delay lines use these
  input  logic                   mem_clk,
  input  logic                   rst,
  input  logic [8:0]             read_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]             pos,
  input  logic signed [WIN-1:0]  in_i,
  input  logic signed [WIN-1:0]  in_q,
  output logic signed [WOUT-1:0] out_i,
  output logic signed [WOUT-1:0] out_q
);

  localparam int SPAN = 1 << SHIFT;

  logic [9:0]            pos_ext;
  logic                  second;
  logic                  trivial;
  logic signed [WOUT-1:0] d_i;
  logic signed [WOUT-1:0] d_q;
  logic signed [WOUT-1:0] b_i;
  logic signed [WOUT-1:0] b_q;
  logic signed [WOUT:0]   sum_i;
  logic signed [WOUT:0]   sum_q;
  logic signed [WOUT:0]   dif_i;
  logic signed [WOUT:0]   dif_q;
  logic signed [WOUT-1:0] fb_i;
  logic signed [WOUT-1:0] fb_q;

  assign pos_ext = {1'b0, pos};
  assign second  = pos_ext[SHIFT];
  assign trivial = TRIV && pos_ext[SHIFT + 1] && pos_ext[SHIFT];

  // Butterfly; -j b is taken as (b_q, -b_i) by swapping add and subtract
  assign b_i = WOUT'(in_i);
  assign b_q = WOUT'(in_q);

  always_comb begin
    if (trivial) begin
      sum_i = (WOUT + 1)'(d_i) + (WOUT + 1)'(b_q);
      dif_i = (WOUT + 1)'(d_i) - (WOUT + 1)'(b_q);
      sum_q = (WOUT + 1)'(d_q) - (WOUT + 1)'(b_i);
      dif_q = (WOUT + 1)'(d_q) + (WOUT + 1)'(b_i);
    end else begin
      sum_i = (WOUT + 1)'(d_i) + (WOUT + 1)'(b_i);
      dif_i = (WOUT + 1)'(d_i) - (WOUT + 1)'(b_i);
      sum_q = (WOUT + 1)'(d_q) + (WOUT + 1)'(b_q);
      dif_q = (WOUT + 1)'(d_q) - (WOUT + 1)'(b_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!second) begin
      out_i <= d_i;
      out_q <= d_q;
      fb_i  <= b_i;
      fb_q  <= b_q;
    end else if (SCALE) begin
      out_i <= WOUT'((sum_i + (WOUT + 1)'(1)) >>> 1);
      out_q <= WOUT'((sum_q + (WOUT + 1)'(1)) >>> 1);
      fb_i  <= WOUT'((dif_i + (WOUT + 1)'(1)) >>> 1);
      fb_q  <= WOUT'((dif_q + (WOUT + 1)'(1)) >>> 1);
    end else begin
      out_i <= WOUT'(sum_i);
      out_q <= WOUT'(sum_q);
      fb_i  <= WOUT'(dif_i);
      fb_q  <= WOUT'(dif_q);
    end
  end

  // --------------------------------------------------------------------------
  // Feedback delay of SPAN samples
  // --------------------------------------------------------------------------

  if (SHIFT == 8) begin : g_packed

    // Two samples a word: the pair is written once both are in flops, and the
    // second sample of a read word is held for the following cycle.
    logic                   wr_en;
    logic [6:0]             wr_addr;
    logic                   rd_en;
    logic [6:0]             rd_addr;
    logic signed [WOUT-1:0] hold_i;
    logic signed [WOUT-1:0] hold_q;
    logic signed [WOUT-1:0] late_i;
    logic signed [WOUT-1:0] late_q;
    logic [63:0]            wr_data;
    logic [63:0]            rd_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_en <= 1'b0;
        rd_en <= 1'b0;
      end else begin
        wr_en <= pos[0];
        rd_en <= pos[0];
      end
    end

    always_ff @(posedge clk) begin
      wr_addr <= pos[7:1];
      rd_addr <= 7'((pos + 9'd3) >> 1);
      if (pos[0]) begin
        hold_i <= fb_i;
        hold_q <= fb_q;
      end
      if (!pos[0]) begin
        late_i <= WOUT'(rd_data[47:32]);
        late_q <= WOUT'(rd_data[63:48]);
      end
    end

    assign wr_data = {16'(fb_q), 16'(fb_i), 16'(hold_q), 16'(hold_i)};

    ram_2p_128x64 u_delay (
      .clk     (mem_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}}),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );

    assign d_i = pos[0] ? late_i : WOUT'(rd_data[15:0]);
    assign d_q = pos[0] ? late_q : WOUT'(rd_data[31:16]);

  end else if (SHIFT == 7) begin : g_macro128

    logic        run;
    logic [6:0]  wr_addr;
    logic [6:0]  rd_addr;
    logic [63:0] wr_data;
    /* verilator lint_off UNUSEDSIGNAL */
    // The upper half of each word is written as zero and not read
    logic [63:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge mem_clk) begin
      run <= ~rst;
    end

    // The register file and its output register run on the free clock and
    // read in every cycle, so the address is taken from the position that
    // the stage will have two cycles on. A read before a held frame thus
    // returns the word that the stage needs when the frame moves again.
    always_ff @(posedge clk) begin
      wr_addr <= pos[6:0];
    end

    always_ff @(posedge mem_clk) begin
      rd_addr <= read_pos[6:0];
    end

    assign wr_data = {32'd0, 16'(fb_q), 16'(fb_i)};

    // Stages 2 and 3 have their enables high in every cycle after reset,
    // so their register file runs on the free clock
    ram_2p_128x64 #(.GATED(1'b0)) u_delay (
      .clk     (mem_clk),
      .wr_en   (run),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}}),
      .rd_en   (run),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );

    assign d_i = WOUT'(rd_data[15:0]);
    assign d_q = WOUT'(rd_data[31:16]);

  end else if (SHIFT == 6) begin : g_macro64

    logic        run;
    logic [5:0]  wr_addr;
    logic [5:0]  rd_addr;
    logic [63:0] wr_data;
    /* verilator lint_off UNUSEDSIGNAL */
    // The upper half of each word is written as zero and not read
    logic [63:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge mem_clk) begin
      run <= ~rst;
    end

    always_ff @(posedge clk) begin
      wr_addr <= pos[5:0];
    end

    // As above: the address is that of two cycles on
    always_ff @(posedge mem_clk) begin
      rd_addr <= read_pos[5:0];
    end

    assign wr_data = {32'd0, 16'(fb_q), 16'(fb_i)};

    // As above: the enables are high in every cycle after reset
    ram_2p_64x64 #(.GATED(1'b0)) u_delay (
      .clk     (mem_clk),
      .wr_en   (run),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}}),
      .rd_en   (run),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );

    assign d_i = WOUT'(rd_data[15:0]);
    assign d_q = WOUT'(rd_data[31:16]);

  end else if (SPAN == 1) begin : g_single

    assign d_i = fb_i;
    assign d_q = fb_q;

  end else begin : g_flops

    // Even taps hold the sample inverted and odd taps hold it true. Every
    // flop then takes the inverted output of the one before it, and the last
    // tap, which is even, gives the true sample.
    logic signed [WOUT-1:0] line_i [SPAN - 1];
    logic signed [WOUT-1:0] line_q [SPAN - 1];

    always_ff @(posedge clk) begin
      line_i[0] <= ~fb_i;
      line_q[0] <= ~fb_q;
      for (int i = 1; i < SPAN - 1; i++) begin
        line_i[i] <= ~line_i[i - 1];
        line_q[i] <= ~line_q[i - 1];
      end
    end

    assign d_i = ~line_i[SPAN - 2];
    assign d_q = ~line_q[SPAN - 2];

  end

endmodule
