// ============================================================================
// tb_fft256.sv : replays a sample file into fft256, logs RE writes
// ============================================================================
module tb_fft256;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid;
  logic        smp_sof;
  logic [2:0]  smp_tag;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        re_wr_en;
  logic [2:0]  re_wr_tag;
  logic [5:0]  re_wr_word;
  logic [1:0]  re_wr_lane;
  logic [15:0] re_wr_data;
  logic        sym_done;
  logic [2:0]  sym_done_tag;
  logic [4:0]  sym_shift;
  logic [1:0]  sat_inc;

  logic [39:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          log_file;
  int          cycle;
  string       stim_name;
  string       log_name;

  fft256 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_sof      (smp_sof),
    .smp_tag      (smp_tag),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .re_wr_en     (re_wr_en),
    .re_wr_tag    (re_wr_tag),
    .re_wr_word   (re_wr_word),
    .re_wr_lane   (re_wr_lane),
    .re_wr_data   (re_wr_data),
    .sym_done     (sym_done),
    .sym_done_tag (sym_done_tag),
    .sym_shift    (sym_shift),
    .sat_inc      (sat_inc)
  );

  always #1 clk = ~clk;

  // Stimulus words: [38] valid, [37] sof, [34:32] tag, [31:16] I, [15:0] Q
  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) begin
      stim_name = "stim.hex";
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "out.txt";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 0;
    end
    $readmemh(stim_name, stimulus, 0, cycles - 1);
    log_file = $fopen(log_name, "w");
    smp_valid = 1'b0;
    smp_sof   = 1'b0;
    smp_tag   = 3'd0;
    smp_i     = 16'd0;
    smp_q     = 16'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (cycle = 0; cycle < cycles + 2000; cycle++) begin
      if (cycle < cycles) begin
        smp_valid <= stimulus[cycle][38];
        smp_sof   <= stimulus[cycle][37];
        smp_tag   <= stimulus[cycle][34:32];
        smp_i     <= stimulus[cycle][31:16];
        smp_q     <= stimulus[cycle][15:0];
      end else begin
        smp_valid <= 1'b0;
        smp_sof   <= 1'b0;
      end
      @(posedge clk);
    end
    $fclose(log_file);
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (re_wr_en) begin
        $fwrite(log_file, "W %0d %0d %0d %0d %0d %0d %0d\n", cycle, re_wr_tag, re_wr_word,
                re_wr_lane, $signed(re_wr_data[7:0]), $signed(re_wr_data[15:8]), sat_inc);
      end else if (sat_inc != 2'd0) begin
        $fwrite(log_file, "S %0d %0d\n", cycle, sat_inc);
      end
      if (sym_done) begin
        $fwrite(log_file, "D %0d %0d %0d\n", cycle, sym_done_tag, sym_shift);
      end
    end
  end

endmodule
