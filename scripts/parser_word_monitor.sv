// ============================================================================
// parser_word_monitor.sv : parser word loads without a FIFO read
// ============================================================================

module parser_word_monitor (
  input logic        clk,
  input logic        read_enable,
  input logic [79:0] word
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 5;

  logic        active = 1'b0;
  logic        primed = 1'b0;
  logic        enable_before;
  logic [79:0] word_before;
  longint      cycle = 0;
  int          loads = 0;

  initial begin
    active = $test$plusargs("parser_word_check");
  end

  // Sampled between rising edges, so that word and read_enable are settled.
  // word may change at an edge only when read_enable was high before it.
  always @(negedge clk) begin
    cycle++;
    if (active && primed && !enable_before && word !== word_before) begin
      loads++;
      if (loads <= SHOWN) begin
        $display("ERROR: parser word loaded with fifo_rd_en low at %0.3f ns (core cycle %0d): %h to %h",
                 $realtime, cycle, word_before, word);
      end
    end
    primed = 1'b1;
    enable_before = read_enable;
    word_before = word;
  end

  final begin
    if (active) begin
      $display("PARSER word loads with fifo_rd_en low: %0d in %0d core cycles", loads, cycle);
    end
  end

endmodule

bind ingress_parser parser_word_monitor u_parser_word_monitor (
  .clk         (clk),
  .read_enable (fifo_rd_en),
  .word        (word)
);
