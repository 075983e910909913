// ============================================================================
// tb_bin_format.sv : bin scaler against the bin format encode
// ============================================================================
module tb_bin_format;

  `include "format.svh"

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [2:0]  in_index = '0;
  logic [15:0] mantissa = '0;
  logic [5:0]  exponent = '0;
  logic        busy;
  logic        out_valid;
  logic [7:0]  out_select;
  logic [31:0] out_value;

  always #1 clk = !clk;

  bin_scaler dut (.*);

  logic [31:0] expected [$];
  logic [2:0]  expected_index [$];
  int          errors = 0;
  int          checks = 0;

  always @(negedge clk) begin
    if (out_valid) begin
      logic [31:0] value;
      value = expected.pop_front();
      checks++;
      if (out_select !== 8'(1) << expected_index.pop_front()) begin
        $display("FAIL select %b", out_select);
        errors++;
      end
      if (out_value !== value) begin
        $display("FAIL encoded %h expected %h", out_value, value);
        errors++;
      end
    end
  end

  // Every leading-one position at its smallest and largest mantissa, and
  // every mantissa below 16, then random ones, at every exponent
  initial begin
    logic [15:0] edges [$];
    for (int m = 0; m < 16; m++) edges.push_back(16'(m));
    for (int lead = 4; lead < 16; lead++) begin
      edges.push_back(16'(1) << lead);
      edges.push_back(16'((32'(1) << (lead + 1)) - 1));
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int e = 0; e < 64; e++) begin
      for (int trial = 0; trial < 200 + edges.size(); trial++) begin
        logic [15:0] m;
        m = (trial < edges.size()) ? edges[trial] : 16'($urandom) >> $urandom_range(0, 15);
        in_valid = 1'b1;
        in_index = 3'(trial);
        mantissa = m;
        exponent = 6'(e);
        expected.push_back(bin_encode(m, 6'(e)));
        expected_index.push_back(3'(trial));
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    repeat (6) @(negedge clk);
    if (errors == 0 && expected.size() == 0 && checks > 0) begin
      $display("PASS bin format: %0d bins checked", checks);
    end else begin
      $display("FAIL bin format: %0d errors", errors);
    end
    $finish;
  end

endmodule
