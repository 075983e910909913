// ============================================================================
// tb_fifo.sv : sample FIFO across two asynchronous clocks
// ============================================================================
module tb_fifo #(
  parameter int SEED  = 1,
  // 1: the scoreboard takes a write that met wr_full, which must fail
  parameter int FAULT = 0,
  // Shortest reset pulse in ns. The FIFO needs three clk_rx periods.
  parameter int RESET_NS = 7
);

  localparam int WIDTH = 80;

  // --------------------------------------------------------------------------
  // Clocks with period jitter, resets as in the top
  // --------------------------------------------------------------------------

  logic clk_rx   = 1'b0;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n   = 1'b0;
  int   seed_state = SEED;

  real  rx_half   = 1017.25;
  real  core_half = 339.0;

  always begin
    #(rx_half + real'($urandom_range(0, 100)) - 50.0);
    clk_rx = ~clk_rx;
  end

  always begin
    #(core_half + real'($urandom_range(0, 20)) - 10.0);
    clk_core = ~clk_core;
  end

  logic either_rst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  assign either_rst_n = rst_core_n & rst_rx_n;

  reset_sync u_rst_wr (
    .clk       (clk_rx),
    .rst_in_n  (either_rst_n),
    .test_mode (1'b0),
    .rst_out_n (wr_rst_n)
  );

  reset_sync u_rst_rd (
    .clk       (clk_core),
    .rst_in_n  (either_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  cdc_fifo #(.DEPTH(16), .WIDTH(WIDTH)) u_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  // --------------------------------------------------------------------------
  // Traffic and scoreboard
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] expected [$];
  int   errors        = 0;
  int   written       = 0;
  int   read_count    = 0;
  int   refused       = 0;
  int   full_seen     = 0;
  int   resets        = 0;
  int   write_pct     = 60;
  int   read_pct      = 50;
  int   serial        = 0;
  int   occupancy_max = 0;

  // The read side takes its reset one edge late, through its local register
  logic rd_live = 1'b0;

  // Writer, after each clk_rx edge
  always @(posedge clk_rx) begin
    if (wr_rst_n && wr_en) begin
      if (!wr_full || FAULT != 0) begin
        expected.push_back(wr_data);
        written++;
      end else begin
        refused++;
      end
    end
    if (wr_rst_n && wr_full) begin
      full_seen++;
    end
    #1;
    wr_en   = ($urandom_range(0, 99) < write_pct);
    serial  = serial + 1;
    wr_data = {16'(serial), 32'($urandom), 32'($urandom)};
  end

  // Reader, after each clk_core edge. Words written before a reset may still
  // be read until the read side takes the reset, which clears the scoreboard.
  always @(posedge clk_core) begin
    if (!rd_live) begin
      expected.delete();
    end else if (rd_en && !rd_empty) begin
      if (expected.size() == 0) begin
        $error("BENCH FAIL read %h from a FIFO the scoreboard holds empty", rd_data);
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $error("BENCH FAIL read %h, expected %h", rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      read_count++;
    end
    if (expected.size() > occupancy_max) begin
      occupancy_max = expected.size();
    end
    if (expected.size() > 16) begin
      $error("BENCH FAIL %0d words held, above the depth", expected.size());
      errors++;
    end
    rd_live = rd_rst_n;
    #1;
    rd_en = ($urandom_range(0, 99) < read_pct);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic run_for(input int nanoseconds);
    #(real'(nanoseconds) * 1000.0);
  endtask

  // Either port reset
  task automatic pulse_reset(input bit core, input int width_ns);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_rx_n = 1'b0;
    end
    run_for(width_ns);
    rst_core_n = 1'b1;
    rst_rx_n   = 1'b1;
    resets++;
  endtask

  initial begin
    void'($urandom(SEED));
    run_for(20);
    rst_core_n = 1'b1;
    rst_rx_n   = 1'b1;

    // Reader faster than the writer
    write_pct = 70;
    read_pct  = 80;
    run_for(4000);

    // Reader slower, FIFO fills and refuses
    write_pct = 90;
    read_pct  = 15;
    run_for(4000);

    // Resets of each domain in mid-traffic, at random instants and widths
    for (int round = 0; round < 40; round++) begin
      write_pct = $urandom_range(30, 95);
      read_pct  = $urandom_range(10, 90);
      run_for($urandom_range(200, 1500));
      pulse_reset(round % 2 == 0, RESET_NS + $urandom_range(0, 2 * RESET_NS));
    end

    // Drain
    write_pct = 0;
    read_pct  = 100;
    run_for(2000);

    if (expected.size() != 0) begin
      $error("BENCH FAIL %0d words never came out", expected.size());
      errors++;
    end
    if (refused == 0 || full_seen == 0) begin
      $error("BENCH FAIL the FIFO was never full");
      errors++;
    end

    $display("tb_fifo seed %0d: %0d written, %0d read, %0d refused at full, %0d resets, most held %0d",
             SEED, written, read_count, refused, resets, occupancy_max);
    if (errors != 0) begin
      $display("BENCH FAIL tb_fifo: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS tb_fifo");
    $finish;
  end

endmodule
