// ============================================================================
// tb_bin_scaler.sv : bin scaling into the bin word {E, M}
// ============================================================================
module tb_bin_scaler;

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

  // Bin word of the backend datasheet, section 5.2: v = floor(m 2^e / 2^12),
  // {0, v} below 2^25, else E = floor(log2 v) - 24 and the 26 leading bits
  function automatic logic [31:0] reference(logic [15:0] m, logic [5:0] e);
    logic [79:0] wide;
    int          lead;
    int          exponent;
    wide = {64'd0, m} << e;
    wide = wide >> 12;
    if (wide < 80'h200_0000) begin
      return {6'd0, wide[25:0]};
    end
    lead = 0;
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      if (wide[bit_index]) begin
        lead = bit_index;
      end
    end
    exponent = lead - 24;
    if (exponent > 63) begin
      return {6'd63, 26'h3FF_FFFF};
    end
    wide = wide >> (exponent - 1);
    return {6'(exponent), wide[25:0]};
  endfunction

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
        $display("FAIL scaled %h expected %h", out_value, value);
        errors++;
      end
    end
  end

  // Format edges: every leading-one position at its smallest and largest
  // mantissa, and every mantissa below 16
  logic [15:0] edges [$];

  initial begin
    for (int m = 0; m < 16; m++) begin
      edges.push_back(16'(m));
    end
    for (int lead = 4; lead < 16; lead++) begin
      edges.push_back(16'(1) << lead);
      edges.push_back(16'((32'(1) << (lead + 1)) - 1));
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int e = 0; e < 64; e++) begin
      for (int trial = 0; trial < 200 + edges.size(); trial++) begin
        logic [15:0] m;
        if (trial < edges.size()) begin
          m = edges[trial];
        end else begin
          m = 16'($urandom) >> $urandom_range(0, 15);
        end
        in_valid = 1'b1;
        in_index = 3'(trial);
        mantissa = m;
        exponent = 6'(e);
        expected.push_back(reference(m, 6'(e)));
        expected_index.push_back(3'(trial));
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    repeat (6) @(negedge clk);
    if (errors == 0 && expected.size() == 0) begin
      $display("PASS bin scaler: %0d bins checked", checks);
    end else begin
      $display("FAIL bin scaler: %0d errors", errors);
    end
    $finish;
  end

endmodule
