// ============================================================================
// half_margin.sv : RE buffer half timing, printed per carrier-port
// ============================================================================

module half_margin_monitor (
  input logic       clk,
  input logic       reset,
  input logic       cp_start,
  input logic       first_write,
  input logic       take,
  input logic       take_half,
  input logic       any_free,
  input logic       cp_ready,
  input logic       cp_ready_half,
  input logic       half_release,
  input logic       release_half,
  input logic       b_done,
  input logic       b_done_half
);

  longint cycle = 0;
  int     started = 0;
  int     opened = 0;
  longint free_since = 0;
  logic   was_free = 1'b1;
  logic   short = 1'b0;
  longint short_since = 0;
  int     short_port = 0;
  int     half_port [2];
  longint half_ready [2];
  logic   first_done [2];

  // A half freed while both were held ends a full stretch
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      was_free = 1'b1;
      free_since = cycle;
      short = 1'b0;
    end else begin
      if (half_release) begin
        $display("HALF release half %0d of carrier-port %0d at %0d, %0d after READY",
                 release_half, half_port[release_half], cycle,
                 cycle - half_ready[release_half]);
        if (short) begin
          $display("HALF margin carrier-port %0d: %0d cycles (dropped, half freed %0d cycles late)",
                   short_port, short_since - cycle, cycle - short_since);
          short = 1'b0;
        end
      end

      if (cp_start) begin
        started++;
      end

      if (first_write) begin
        opened++;
        if (take) begin
          half_port[take_half] = opened;
          $display("HALF margin carrier-port %0d: %0d cycles (half %0d taken at %0d)",
                   opened, cycle - free_since, take_half, cycle);
        end else begin
          short = 1'b1;
          short_since = cycle;
          short_port = opened;
        end
      end

      if (cp_ready) begin
        half_ready[cp_ready_half] = cycle;
        first_done[cp_ready_half] = 1'b0;
      end

      if (b_done && !first_done[b_done_half]) begin
        first_done[b_done_half] = 1'b1;
        $display("HALF first b_done of carrier-port %0d at %0d, %0d after READY",
                 half_port[b_done_half], cycle, cycle - half_ready[b_done_half]);
      end

      if (any_free && !was_free) begin
        free_since = cycle;
      end
      was_free = any_free;
    end
  end

endmodule

bind re_buffer half_margin_monitor u_half_margin (
  .clk           (clk),
  .reset         (reset),
  .cp_start      (cp_start),
  .first_write   (first_write),
  .take          (take),
  .take_half     (take_half),
  .any_free      (any_free),
  .cp_ready      (cp_ready),
  .cp_ready_half (cp_ready_half),
  .half_release  (half_release),
  .release_half  (release_half),
  .b_done        (ssbm.b_done[0]),
  .b_done_half   (ssbm.b_done_half[0])
);
