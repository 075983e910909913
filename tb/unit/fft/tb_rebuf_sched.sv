// ============================================================================
// tb_rebuf_sched.sv : directed checks of re_buffer and lane_sched
// ============================================================================
module tb_rebuf_sched;
  import ssbm_pkg::*;

  localparam int LANES = 2;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;

  logic                       cp_start = 1'b0;
  cp_hdr_t                    cp_hdr = '0;
  logic                       cp_abort = 1'b0;
  logic                       wr_free;
  logic                       wr_half;
  logic                       re_wr_en = 1'b0;
  logic [2:0]                 re_wr_tag = '0;
  logic [5:0]                 re_wr_word = '0;
  logic [1:0]                 re_wr_lane = '0;
  logic [15:0]                re_wr_data = '0;
  logic                       sym_done = 1'b0;
  logic [2:0]                 sym_done_tag = '0;
  logic [4:0]                 sym_shift = '0;
  logic                       cp_ready;
  logic                       cp_ready_half;
  cp_hdr_t [1:0]              half_hdr;
  logic [1:0][2:0][4:0]       half_shift;
  logic                       half_release;
  logic                       release_half;
  logic [LANES-1:0][2:0]      rd_req = '0;
  logic [LANES-1:0][2:0][6:0] rd_addr = '0;
  logic [LANES-1:0][2:0]      rd_gnt;
  logic [LANES-1:0][2:0]      rd_valid;
  logic [2:0][63:0]           rd_data;

  logic [31:0]                cell_en = '0;
  logic [31:0][9:0]           cell_nid = '0;
  logic [31:0][7:0]           cell_origin = '0;
  logic [LANES-1:0]           job_valid;
  logic [LANES-1:0]           job_ready;
  job_t                       job;
  logic [LANES-1:0]           b_done;
  logic [LANES-1:0]           b_done_half;
  logic [LANES-1:0]           lane_busy;
  logic                       burst_done;

  int errors = 0;
  int checks = 0;

  re_buffer #(.LANES(LANES)) u_rebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .cp_start      (cp_start),
    .cp_hdr        (cp_hdr),
    .cp_abort      (cp_abort),
    .wr_free       (wr_free),
    .wr_half       (wr_half),
    .re_wr_en      (re_wr_en),
    .re_wr_tag     (re_wr_tag),
    .re_wr_word    (re_wr_word),
    .re_wr_lane    (re_wr_lane),
    .re_wr_data    (re_wr_data),
    .sym_done      (sym_done),
    .sym_done_tag  (sym_done_tag),
    .sym_shift     (sym_shift),
    .cp_ready      (cp_ready),
    .cp_ready_half (cp_ready_half),
    .half_hdr      (half_hdr),
    .half_shift    (half_shift),
    .half_release  (half_release),
    .release_half  (release_half),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  lane_sched #(.LANES(LANES)) u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .cp_start      (cp_start),
    .wr_half       (wr_half),
    .cell_en       (cell_en),
    .cell_nid      (cell_nid),
    .cell_origin   (cell_origin),
    .cp_ready      (cp_ready),
    .cp_ready_half (cp_ready_half),
    .half_hdr      (half_hdr),
    .half_shift    (half_shift),
    .half_release  (half_release),
    .release_half  (release_half),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .b_done        (b_done),
    .b_done_half   (b_done_half),
    .lane_busy     (lane_busy),
    .burst_done    (burst_done)
  );

  always #1 clk = ~clk;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Lane model: takes a job when idle, phase B done after B_TIME, busy
  // until BUSY_TIME
  // --------------------------------------------------------------------------

  localparam int B_TIME    = 40;
  localparam int BUSY_TIME = 60;

  int   lane_timer [LANES];
  bit   lane_hold = 1'b0;
  job_t taken [$];
  int   taken_lane [$];
  int   burst_count = 0;
  int   release_count [2] = '{0, 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic half_of_job;
    assign job_ready[lane] = (lane_timer[lane] == 0) & ~lane_hold;
    assign lane_busy[lane] = (lane_timer[lane] != 0);
    always @(posedge clk) begin
      b_done[lane] <= 1'b0;
      if (job_valid[lane] & job_ready[lane]) begin
        lane_timer[lane] <= BUSY_TIME;
        half_of_job      <= job.half;
        taken.push_back(job);
        taken_lane.push_back(lane);
      end else if (lane_timer[lane] != 0) begin
        lane_timer[lane] <= lane_timer[lane] - 1;
        if (lane_timer[lane] == BUSY_TIME - B_TIME) begin
          b_done[lane]      <= 1'b1;
          b_done_half[lane] <= half_of_job;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (burst_done) begin
      burst_count++;
      if (lane_busy != '0) begin
        errors++;
        $display("FAIL at %0t: burst_done with a lane busy", $time);
      end
    end
    if (half_release) begin
      release_count[release_half]++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic start_cp(input logic [1:0] carrier, input logic parity, output logic half);
    half = wr_half;
    cp_start      = 1'b1;
    cp_hdr        = '0;
    cp_hdr.carrier = carrier;
    cp_hdr.port    = 3'(carrier + 1);
    cp_hdr.parity  = parity;
    tick();
    cp_start = 1'b0;
  endtask

  function automatic logic [15:0] re_value(input logic half, input int symbol, input int k);
    return 16'(half * 16'h4000 + symbol * 16'h1000 + k * 7 + 1);
  endfunction

  task automatic write_symbol(input logic half, input int symbol, input logic [4:0] shift);
    for (int k = 0; k < 240; k++) begin
      re_wr_en   = 1'b1;
      re_wr_tag  = {half, 2'(symbol)};
      re_wr_word = 6'(k / 4);
      re_wr_lane = 2'(k % 4);
      re_wr_data = re_value(half, symbol, k);
      tick();
    end
    re_wr_en = 1'b0;
    tick();
    finish_symbol(half, symbol, shift);
  endtask

  task automatic finish_symbol(input logic half, input int symbol, input logic [4:0] shift);
    sym_done     = 1'b1;
    sym_done_tag = {half, 2'(symbol)};
    sym_shift    = shift;
    tick();
    sym_done = 1'b0;
  endtask

  task automatic release_and_wait(input logic half);
    int guard = 0;
    while (u_rebuf.state[half] != 2'd0 && guard < 5000) begin
      tick();
      guard++;
    end
  endtask

  // Reads word on a macro from one lane and returns the data
  task automatic read_word(input int lane, input int macro, input logic [6:0] addr,
                           output logic [63:0] data);
    int waited = 0;
    rd_req[lane][macro]  = 1'b1;
    rd_addr[lane][macro] = addr;
    while (!rd_gnt[lane][macro]) begin
      tick();
      waited++;
    end
    tick();
    rd_req[lane][macro] = 1'b0;
    tick(2);
    expect_true(rd_valid[lane][macro], "rd_valid three cycles after the grant");
    data = rd_data[macro];
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  logic        half_a;
  logic        half_b;
  logic [63:0] data;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_timer[lane] = 0;
    end
    b_done      = '0;
    b_done_half = '0;
    tick(4);
    rst_n = 1'b1;
    tick(3);

    // ---- Free after reset, first half, header and write mapping -----------
    expect_true(wr_free && u_rebuf.state == '0, "both halves free after reset");
    for (int c = 0; c < 32; c++) begin
      cell_nid[c]    = 10'(100 + c);
      cell_origin[c] = 8'(c);
    end
    cell_en = 32'h0000_0500;               // carrier 1, cells 0 and 2
    start_cp(2'd1, 1'b0, half_a);
    cell_en[8 + 5] = 1'b1;                 // applied in the cycle after cp_start
    tick();
    cell_en[8 + 7] = 1'b1;                 // too late for this carrier-port
    expect_true(u_rebuf.state[half_a] == 2'd1, "cp_start takes the half to WRITING");
    expect_true(half_hdr[half_a].carrier == 2'd1, "header held for the half");
    write_symbol(half_a, 0, 5'd3);
    write_symbol(half_a, 1, 5'd4);
    expect_true(!cp_ready, "not ready before the third symbol");
    lane_hold = 1'b1;
    write_symbol(half_a, 2, 5'd5);
    expect_true(u_rebuf.state[half_a] == 2'd2, "READY after three symbols");
    expect_true(half_shift[half_a][0] == 5'd3 && half_shift[half_a][1] == 5'd4
                && half_shift[half_a][2] == 5'd5, "shifts of the three symbols");

    // Read back through the arbiters while the lanes hold their jobs off
    read_word(0, 1, {half_a, 6'd10}, data);
    for (int lane = 0; lane < 4; lane++) begin
      expect_true(data[16*lane +: 16] == re_value(half_a, 1, 40 + lane),
                  $sformatf("macro 1 word 10 lane %0d", lane));
    end
    read_word(1, 2, {half_a, 6'd59}, data);
    expect_true(data[63:48] == re_value(half_a, 2, 239), "last RE in word 59 lane 3");

    // Two lanes on one macro in one cycle: both served, in turn
    rd_req[0][0] = 1'b1;
    rd_req[1][0] = 1'b1;
    rd_addr[0][0] = {half_a, 6'd1};
    rd_addr[1][0] = {half_a, 6'd2};
    begin
      int grants0;
      int grants1;
      grants0 = 0;
      grants1 = 0;
      for (int cycle = 0; cycle < 4; cycle++) begin
        @(posedge clk);
        grants0 += rd_gnt[0][0];
        grants1 += rd_gnt[1][0];
        expect_true(rd_gnt[0][0] != rd_gnt[1][0], "exactly one of two requesters granted");
      end
      expect_true(grants0 == 2 && grants1 == 2, "round robin alternates");
    end
    tick();
    rd_req = '0;
    tick(4);

    // ---- Jobs of the ready half -------------------------------------------
    lane_hold = 1'b0;
    tick(300);
    expect_true(taken.size() == 3, $sformatf("three jobs issued, got %0d", taken.size()));
    if (taken.size() == 3) begin
      expect_true(taken[0].cell_index == 0 && taken[1].cell_index == 2
                  && taken[2].cell_index == 5, "jobs in cell order, copy after cp_start");
      expect_true(taken_lane[0] == 0 && taken_lane[1] == 1, "lowest ready lane first");
      expect_true(taken[1].n_id == 10'(100 + 8 + 2) && taken[1].origin == 8'(8 + 2)
                  && taken[1].hdr.carrier == 2'd1 && taken[1].shift2 == 5'd4
                  && taken[1].half == half_a, "job fields");
    end
    expect_true(release_count[half_a] == 1, "half released after phase B of all jobs");
    expect_true(burst_count == 0, "no burst end before the first carrier-port");
    release_and_wait(half_a);
    expect_true(u_rebuf.state[half_a] == 2'd0, "released half is FREE");

    // ---- Abort, abort against start, stale symbol ---------------------------
    start_cp(2'd0, 1'b0, half_b);
    expect_true(half_b != half_a, "halves alternate");
    write_symbol(half_b, 0, 5'd1);
    cp_abort = 1'b1;
    tick();
    cp_abort = 1'b0;
    expect_true(u_rebuf.state[half_b] == 2'd0, "cp_abort frees the WRITING half");
    start_cp(2'd0, 1'b0, half_b);
    cp_abort = 1'b1;
    start_cp(2'd0, 1'b0, half_a);          // abort of the first and start of a second together
    cp_abort = 1'b0;
    expect_true(u_rebuf.state[half_b] == 2'd0 && u_rebuf.state[half_a] == 2'd1,
                "abort and start in one cycle: old half FREE, new half WRITING");
    finish_symbol(half_a, 2, 5'd9);        // stale third symbol of an older carrier-port
    expect_true(u_rebuf.next_symbol[half_a] == 2'd0 && u_rebuf.state[half_a] == 2'd1,
                "stale third symbol ignored");
    finish_symbol(half_a, 0, 5'd7);        // stale first symbol, then the real one
    write_symbol(half_a, 0, 5'd2);

    // A read granted with the write of the same word returns the old word
    re_wr_en   = 1'b1;
    re_wr_tag  = {half_a, 2'd0};
    re_wr_word = 6'd3;
    re_wr_lane = 2'd1;
    re_wr_data = 16'hBEEF;
    rd_req[0][0]  = 1'b1;
    rd_addr[0][0] = {half_a, 6'd3};
    tick();
    re_wr_en = 1'b0;
    rd_req   = '0;
    tick(2);
    expect_true(rd_valid[0][0] && rd_data[0][31:16] == re_value(half_a, 0, 13),
                "read in the cycle of the write returns the old word");
    read_word(0, 0, {half_a, 6'd3}, data);
    expect_true(data[31:16] == 16'hBEEF, "later read returns the new word");

    // Release of a half that is not READY is ignored
    force u_sched.half_release = 1'b1;
    force u_sched.release_half = half_a;
    tick();
    release u_sched.half_release;
    release u_sched.release_half;
    expect_true(u_rebuf.state[half_a] == 2'd1, "release of a WRITING half ignored");

    write_symbol(half_a, 1, 5'd2);
    expect_true(u_rebuf.state[half_a] == 2'd1, "still WRITING after two symbols");

    // Held abort during a parser reset
    cp_abort = 1'b1;
    tick(5);
    cp_abort = 1'b0;
    expect_true(u_rebuf.state == '0, "held abort leaves both halves FREE");

    // ---- Both halves in use, zero-cell half, burst end -----------------------
    cell_en = '0;
    cell_en[3 * 8 + 1] = 1'b1;             // carrier 3, one cell
    cell_en[3 * 8 + 6] = 1'b1;
    start_cp(2'd3, 1'b1, half_a);          // parity changes: burst end first
    start_cp(2'd2, 1'b1, half_b);          // carrier 2 has no cell
    expect_true(!wr_free, "no half free with both WRITING");
    begin
      int earlier;
      int released;
      earlier  = taken.size();
      released = release_count[half_b];
      for (int symbol = 0; symbol < 3; symbol++) begin
        finish_symbol(half_a, symbol, 5'd1);
      end
      tick(2);
      for (int symbol = 0; symbol < 3; symbol++) begin
        finish_symbol(half_b, symbol, 5'd1);
      end
      tick(3);
      expect_true(release_count[half_b] == released + 1, "half without cells released at once");
      tick(300);
      expect_true(burst_count == 1, "one burst end at the parity change");
      expect_true(taken.size() == earlier + 2,
                  $sformatf("jobs of the new burst issued, %0d of 2", taken.size() - earlier));
    end

    tick(10);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
