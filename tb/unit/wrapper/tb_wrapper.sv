// ============================================================================
// tb_wrapper.sv : gated register file wrappers against ungated twins
// ============================================================================

// ----------------------------------------------------------------------------
// One wrapper size, gated and ungated
// ----------------------------------------------------------------------------

module wrapper_pair #(
  parameter int          ADDR_BITS = 7,
  parameter logic [63:0] SEED      = 64'd1,
  parameter int          CYCLES    = 20000
) (
  input  logic clk,
  output logic done,
  output int   data_errors,
  output int   edge_errors,
  output int   coverage_gaps
);

  localparam int    WORDS = 1 << ADDR_BITS;
  localparam string NAME  = (ADDR_BITS == 7) ? "ram_2p_128x64" : "ram_2p_64x64";

  // Rising edges this long apart or more count as a gated run of the port
  localparam int GAP = 8;

  logic                 wr_en = 1'b0;
  logic [ADDR_BITS-1:0] wr_addr = '0;
  logic [63:0]          wr_data = '0;
  logic [63:0]          wr_mask = '0;
  logic                 rd_en = 1'b0;
  logic [ADDR_BITS-1:0] rd_addr = '0;
  logic [63:0]          gated_data;
  logic [63:0]          free_data;
  logic                 gated_wclk;
  logic                 gated_rclk;
  logic                 free_wclk;
  logic                 free_rclk;

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------

  if (ADDR_BITS == 7) begin : g_128
    ram_2p_128x64 #(.GATED(1'b1)) u_gated (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (gated_data)
    );
    ram_2p_128x64 #(.GATED(1'b0)) u_free (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (free_data)
    );
    assign gated_wclk = u_gated.u_macro.wclk;
    assign gated_rclk = u_gated.u_macro.rclk;
    assign free_wclk  = u_free.u_macro.wclk;
    assign free_rclk  = u_free.u_macro.rclk;
  end else begin : g_64
    ram_2p_64x64 #(.GATED(1'b1)) u_gated (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (gated_data)
    );
    ram_2p_64x64 #(.GATED(1'b0)) u_free (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (free_data)
    );
    assign gated_wclk = u_gated.u_macro.wclk;
    assign gated_rclk = u_gated.u_macro.rclk;
    assign free_wclk  = u_free.u_macro.wclk;
    assign free_rclk  = u_free.u_macro.rclk;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // A generator of its own gives both simulators the same sequence
  logic [63:0] state = SEED ^ 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  typedef enum int {DENSE, SPARSE, IDLE, SAME_WORD, WRITES, READS} mode_t;

  int    cycle = 0;
  int    left = 0;
  mode_t mode = DENSE;

  // The stimulus is driven with nonblocking assignments at the clock edge,
  // as by the registers in front of the wrapper in the design
  always @(posedge clk) begin
    logic [63:0] draw;
    logic [63:0] mask;
    logic        write;
    logic        read;
    logic [ADDR_BITS-1:0] address;

    cycle <= cycle + 1;
    if (cycle < WORDS) begin
      wr_en   <= 1'b1;
      wr_addr <= ADDR_BITS'(cycle);
      wr_data <= next_random();
      wr_mask <= '1;
      rd_en   <= 1'b0;
    end else if (cycle < CYCLES) begin
      if (left == 0) begin
        draw = next_random();
        mode = mode_t'(int'(draw[2:0]) % 6);
        left = 4 + int'(draw[13:8]);
      end
      left = left - 1;

      draw = next_random();
      case (mode)
        DENSE:     begin write = draw[2:0] != 3'd0;  read = draw[5:3] != 3'd0;  end
        SPARSE:    begin write = draw[3:0] == 4'd0;  read = draw[7:4] == 4'd0;  end
        IDLE:      begin write = 1'b0;               read = 1'b0;               end
        SAME_WORD: begin write = draw[1:0] != 2'd0;  read = 1'b1;               end
        WRITES:    begin write = 1'b1;               read = draw[3:0] == 4'd0;  end
        default:   begin write = draw[3:0] == 4'd0;  read = 1'b1;               end
      endcase

      case (draw[17:16])
        2'd0:    mask = '1;
        2'd1:    mask = '0;
        default: mask = next_random();
      endcase

      address = ADDR_BITS'(draw[40:32]);
      wr_en   <= write;
      wr_addr <= address;
      wr_data <= next_random();
      wr_mask <= mask;
      rd_en   <= read;
      rd_addr <= (mode == SAME_WORD) ? address : ADDR_BITS'(draw[56:48]);
    end else begin
      wr_en <= 1'b0;
      rd_en <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Model, at each rising edge of the free clock
  // --------------------------------------------------------------------------

  logic [63:0] model [WORDS];
  logic [63:0] macro_word;
  logic [63:0] wrapper_word;
  bit          macro_known       = 1'b0;
  bit          wrapper_known     = 1'b0;
  bit          wrapper_fresh     = 1'b0;
  bit          wrapper_after_gap = 1'b0;
  bit          macro_fresh       = 1'b0;
  bit          macro_after_gap   = 1'b0;
  bit          wr_seen;
  bit          rd_seen;
  int          rd_idle           = 0;
  int          wr_idle           = 0;

  int writes            = 0;
  int reads             = 0;
  int reads_checked     = 0;
  int reads_after_gap   = 0;
  int gap_reads_checked = 0;
  int writes_after_gap  = 0;
  int same_word         = 0;
  int same_word_new     = 0;
  int held_checked      = 0;
  int idle_cycles       = 0;

  // The values before the edge are read here, since the stimulus changes
  // only in the nonblocking region
  always @(posedge clk) begin
    wr_seen = wr_en;
    rd_seen = rd_en;

    wrapper_word      = macro_word;
    wrapper_known     = macro_known;
    wrapper_fresh     = macro_fresh;
    wrapper_after_gap = macro_after_gap;
    macro_fresh       = 1'b0;

    if (rd_en) begin
      macro_word      = model[rd_addr];
      macro_known     = 1'b1;
      macro_fresh     = 1'b1;
      macro_after_gap = rd_idle >= GAP;
      reads++;
      reads_after_gap += int'(rd_idle >= GAP);
      rd_idle = 0;
    end else begin
      rd_idle++;
    end

    if (wr_en) begin
      if (rd_en && rd_addr == wr_addr) begin
        same_word++;
        same_word_new += int'(((model[wr_addr] & ~wr_mask) | (wr_data & wr_mask)) != model[wr_addr]);
      end
      model[wr_addr] = (model[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
      writes++;
      writes_after_gap += int'(wr_idle >= GAP);
      wr_idle = 0;
    end else begin
      wr_idle++;
    end

    idle_cycles += int'(!wr_en && !rd_en);
  end

  // --------------------------------------------------------------------------
  // Edges at the macro pins, counted from one falling edge to the next
  // --------------------------------------------------------------------------

  int gated_wclk_cycle = 0;
  int gated_rclk_cycle = 0;
  int free_wclk_cycle  = 0;
  int free_rclk_cycle  = 0;
  int gated_wclk_total = 0;
  int gated_rclk_total = 0;
  int free_wclk_total  = 0;
  int free_rclk_total  = 0;
  int enabled_writes   = 0;
  int enabled_reads    = 0;
  int clocked_cycles   = 0;

  always @(posedge gated_wclk) gated_wclk_cycle++;
  always @(posedge gated_rclk) gated_rclk_cycle++;
  always @(posedge free_wclk)  free_wclk_cycle++;
  always @(posedge free_rclk)  free_rclk_cycle++;

  // --------------------------------------------------------------------------
  // Checks, in the low half of each cycle
  // --------------------------------------------------------------------------

  task automatic fault(input string kind, input string text);
    int count;
    if (kind == "data") begin
      data_errors++;
      count = data_errors;
    end else begin
      edge_errors++;
      count = edge_errors;
    end
    if (count <= 5) begin
      $display("BENCH FAIL %s %s cycle %0d: %s", NAME, kind, cycle, text);
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 0) begin
      clocked_cycles++;
      enabled_writes += int'(wr_seen);
      enabled_reads  += int'(rd_seen);

      if (gated_wclk_cycle != int'(wr_seen)) begin
        fault("edges", $sformatf("%0d rising edges at wclk with the write enable at %0d", gated_wclk_cycle, wr_seen));
      end
      if (gated_rclk_cycle != int'(rd_seen)) begin
        fault("edges", $sformatf("%0d rising edges at rclk with the read enable at %0d", gated_rclk_cycle, rd_seen));
      end
      if (free_wclk_cycle != 1 || free_rclk_cycle != 1) begin
        fault("edges", $sformatf("ungated twin saw %0d and %0d edges", free_wclk_cycle, free_rclk_cycle));
      end
    end
    gated_wclk_total += gated_wclk_cycle;
    gated_rclk_total += gated_rclk_cycle;
    free_wclk_total  += free_wclk_cycle;
    free_rclk_total  += free_rclk_cycle;
    gated_wclk_cycle = 0;
    gated_rclk_cycle = 0;
    free_wclk_cycle  = 0;
    free_rclk_cycle  = 0;

    if (wrapper_known) begin
      if (gated_data !== wrapper_word) begin
        fault("data", $sformatf("gated rd_data %h, model %h", gated_data, wrapper_word));
      end
      if (free_data !== wrapper_word) begin
        fault("data", $sformatf("ungated rd_data %h, model %h", free_data, wrapper_word));
      end
      if (gated_data !== free_data) begin
        fault("data", $sformatf("gated rd_data %h, ungated %h", gated_data, free_data));
      end
      reads_checked     += int'(wrapper_fresh);
      gap_reads_checked += int'(wrapper_fresh && wrapper_after_gap);
      held_checked      += int'(!wrapper_fresh);
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic need(input string what, input int count);
    if (count == 0) begin
      $display("BENCH FAIL %s coverage: no %s", NAME, what);
      coverage_gaps++;
    end
  endtask

  initial begin
    done          = 1'b0;
    data_errors   = 0;
    edge_errors   = 0;
    coverage_gaps = 0;
    wait (cycle == CYCLES + 4);
    @(negedge clk);

    $display("WRAPPER %s cycles=%0d writes=%0d reads=%0d reads_checked=%0d held_checked=%0d",
             NAME, clocked_cycles, writes, reads, reads_checked, held_checked);
    $display("WRAPPER %s same_word=%0d same_word_changed=%0d reads_after_gap=%0d checked=%0d writes_after_gap=%0d idle=%0d",
             NAME, same_word, same_word_new, reads_after_gap, gap_reads_checked, writes_after_gap, idle_cycles);
    $display("EDGES   %s gated wclk=%0d enabled=%0d rclk=%0d enabled=%0d ungated wclk=%0d rclk=%0d cycles=%0d",
             NAME, gated_wclk_total, enabled_writes, gated_rclk_total, enabled_reads,
             free_wclk_total, free_rclk_total, clocked_cycles);

    if (gated_wclk_total != enabled_writes || gated_rclk_total != enabled_reads) begin
      fault("edges", "edge totals differ from the enabled cycles");
    end
    need("read checked in the cycle after it", reads_checked);
    need("held word checked", held_checked);
    need("read after a gated run checked", gap_reads_checked);
    need("write after a gated run", writes_after_gap);
    need("read of the word written in the same cycle", same_word_new);
    need("idle cycle", idle_cycles);
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Both sizes and the verdict
// ----------------------------------------------------------------------------

module tb_wrapper #(
  parameter logic [63:0] SEED   = 64'd1,
  parameter int          CYCLES = 20000
);

  logic clk = 1'b0;
  logic done_128;
  logic done_64;
  int   data_128;
  int   data_64;
  int   edge_128;
  int   edge_64;
  int   gaps_128;
  int   gaps_64;

  always #500 clk = ~clk;

  wrapper_pair #(.ADDR_BITS(7), .SEED(SEED), .CYCLES(CYCLES)) u_128 (
    .clk           (clk),
    .done          (done_128),
    .data_errors   (data_128),
    .edge_errors   (edge_128),
    .coverage_gaps (gaps_128)
  );

  wrapper_pair #(.ADDR_BITS(6), .SEED(SEED + 64'd1000), .CYCLES(CYCLES)) u_64 (
    .clk           (clk),
    .done          (done_64),
    .data_errors   (data_64),
    .edge_errors   (edge_64),
    .coverage_gaps (gaps_64)
  );

  initial begin
    int total;
    wait (done_128 && done_64);
    total = data_128 + data_64 + edge_128 + edge_64 + gaps_128 + gaps_64;
    if (total != 0) begin
      $display("BENCH FAIL tb_wrapper: %0d data, %0d edge and %0d coverage faults",
               data_128 + data_64, edge_128 + edge_64, gaps_128 + gaps_64);
      $fatal(1);
    end
    $display("BENCH PASS tb_wrapper");
    $finish;
  end

endmodule
