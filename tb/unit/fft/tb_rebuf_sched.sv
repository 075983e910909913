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
  logic                       cp_sequence = 1'b0;
  logic                       cp_abort = 1'b0;
  logic                       cp_assign;
  logic                       assign_half;
  logic                       parser_drop = 1'b0;
  logic                       cp_drop;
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
  cp_settings_t               settings = '0;
  logic [LANES-1:0]           job_valid;
  logic [LANES-1:0]           job_ready;
  job_t                       job;
  cp_settings_t               job_settings;
  logic [LANES-1:0]           b_done;
  logic [LANES-1:0]           b_done_half;
  logic [LANES-1:0]           lane_busy;
  logic                       burst_done;

  int errors = 0;
  int checks = 0;

  // +fault starts each carrier-port with the wrong sequence bit, which the
  // checks must catch
  bit fault = 1'b0;

  re_buffer #(.LANES(LANES)) u_rebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .cp_start      (cp_start),
    .cp_hdr        (cp_hdr),
    .cp_sequence   (cp_sequence),
    .cp_abort      (cp_abort),
    .cp_assign     (cp_assign),
    .assign_half   (assign_half),
    .parser_drop   (parser_drop),
    .cp_drop       (cp_drop),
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
    .cp_assign     (cp_assign),
    .assign_half   (assign_half),
    .cell_en       (cell_en),
    .cell_nid      (cell_nid),
    .cell_origin   (cell_origin),
    .settings      (settings),
    .cp_ready      (cp_ready),
    .cp_ready_half (cp_ready_half),
    .half_hdr      (half_hdr),
    .half_shift    (half_shift),
    .half_release  (half_release),
    .release_half  (release_half),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .job_settings  (job_settings),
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
  job_t         taken [$];
  cp_settings_t taken_settings [$];
  int           taken_lane [$];
  int           burst_count = 0;
  int           release_count [2] = '{0, 0};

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
        taken_settings.push_back(job_settings);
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

  // --------------------------------------------------------------------------
  // Monitors of the new outputs
  // --------------------------------------------------------------------------

  int   assign_count = 0;
  logic last_assign  = 1'b0;
  int   ready_count  = 0;
  int   drop_count   = 0;
  int   rebuf_writes = 0;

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
    if (cp_assign) begin
      assign_count++;
      last_assign = assign_half;
    end
    if (cp_ready) begin
      ready_count++;
    end
    if (cp_drop) begin
      drop_count++;
      if (parser_drop) begin
        errors++;
        $display("FAIL at %0t: RE buffer drop in a cycle of a parser drop", $time);
      end
    end
    if (u_rebuf.wr_en != '0) begin
      rebuf_writes++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  logic sequence_bit = 1'b0;

  task automatic start_cp(input logic [1:0] carrier, input logic parity, output logic tag_bit);
    tag_bit        = ~sequence_bit;
    sequence_bit   = tag_bit;
    cp_start       = 1'b1;
    cp_sequence    = fault ? ~tag_bit : tag_bit;
    cp_hdr         = '0;
    cp_hdr.carrier = carrier;
    cp_hdr.port    = 3'(carrier + 1);
    cp_hdr.parity  = parity;
    tick();
    cp_start = 1'b0;
  endtask

  task automatic abort_cp();
    cp_abort = 1'b1;
    tick();
    cp_abort = 1'b0;
  endtask

  function automatic logic [15:0] re_value(input int id, input int symbol, input int k);
    return 16'(id * 16'h2000 + symbol * 16'h0800 + k * 7 + 1);
  endfunction

  task automatic write_res(input logic tag_bit, input int id, input int symbol,
                           input int first, input int last);
    for (int k = first; k <= last; k++) begin
      re_wr_en   = 1'b1;
      re_wr_tag  = {tag_bit, 2'(symbol)};
      re_wr_word = 6'(k / 4);
      re_wr_lane = 2'(k % 4);
      re_wr_data = re_value(id, symbol, k);
      tick();
    end
    re_wr_en = 1'b0;
  endtask

  task automatic finish_symbol(input logic tag_bit, input int symbol, input logic [4:0] shift);
    sym_done     = 1'b1;
    sym_done_tag = {tag_bit, 2'(symbol)};
    sym_shift    = shift;
    tick();
    sym_done = 1'b0;
  endtask

  task automatic write_symbol(input logic tag_bit, input int id, input int symbol,
                              input logic [4:0] shift);
    write_res(tag_bit, id, symbol, 0, 239);
    tick();
    finish_symbol(tag_bit, symbol, shift);
  endtask

  // Reads word on a macro from one lane and returns the data
  task automatic read_word(input int lane, input int macro, input logic [6:0] addr,
                           output logic [63:0] data);
    rd_req[lane][macro]  = 1'b1;
    rd_addr[lane][macro] = addr;
    while (!rd_gnt[lane][macro]) begin
      tick();
    end
    tick();
    rd_req[lane][macro] = 1'b0;
    tick(2);
    expect_true(rd_valid[lane][macro], "rd_valid three cycles after the grant");
    data = rd_data[macro];
  endtask

  task automatic wait_free();
    int guard = 0;
    while (u_rebuf.state != '0 && guard < 5000) begin
      tick();
      guard++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  logic        seq_a;
  logic        seq_b;
  logic        seq_c;
  logic        half_a;
  logic        half_b;
  logic [63:0] data;
  int          writes_mark;
  int          jobs_mark;
  int          assign_mark;

  initial begin
    fault = $test$plusargs("fault");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_timer[lane] = 0;
    end
    b_done      = '0;
    b_done_half = '0;
    tick(4);
    rst_n = 1'b1;
    tick(3);

    // ---- Half taken at the first RE, header, cell list, write mapping ------
    expect_true(u_rebuf.state == '0, "both halves free after reset");
    for (int c = 0; c < 32; c++) begin
      cell_nid[c]    = 10'(100 + c);
      cell_origin[c] = 8'(c);
    end
    cell_en = 32'h0000_0500;               // carrier 1, cells 0 and 2
    settings = '{det_threshold: 10'd40, filter_shift: 3'd1, first_threshold: 10'd70};
    start_cp(2'd1, 1'b0, seq_a);
    tick(20);
    expect_true(u_rebuf.state == '0 && assign_count == 0, "cp_start takes no half");
    cell_en[8 + 5] = 1'b1;                 // applied before the first RE
    write_res(seq_a, 1, 0, 0, 0);
    tick();
    expect_true(assign_count == 1, "first RE assigns a half");
    half_a = last_assign;
    cell_en[8 + 7] = 1'b1;                 // too late for this carrier-port
    settings = '{det_threshold: 10'd900, filter_shift: 3'd6, first_threshold: 10'd300};
    expect_true(u_rebuf.state[half_a] == 2'd1, "assigned half is WRITING");
    expect_true(half_hdr[half_a].carrier == 2'd1 && half_hdr[half_a].port == 3'd2,
                "header loaded at the assignment");
    write_res(seq_a, 1, 0, 1, 239);
    tick();
    finish_symbol(seq_a, 0, 5'd3);
    write_symbol(seq_a, 1, 1, 5'd4);
    expect_true(!cp_ready && ready_count == 0, "not ready before the third symbol");
    lane_hold = 1'b1;
    write_symbol(seq_a, 1, 2, 5'd5);
    tick();
    expect_true(u_rebuf.state[half_a] == 2'd2 && ready_count == 1, "READY after three symbols");
    expect_true(half_shift[half_a][0] == 5'd3 && half_shift[half_a][1] == 5'd4
                && half_shift[half_a][2] == 5'd5, "shifts of the three symbols");

    // Read back through the arbiters while the lanes hold their jobs off
    read_word(0, 0, {half_a, 6'd0}, data);
    expect_true(data[15:0] == re_value(1, 0, 0), "first RE written into the assigned half");
    read_word(0, 1, {half_a, 6'd10}, data);
    for (int lane = 0; lane < 4; lane++) begin
      expect_true(data[16*lane +: 16] == re_value(1, 1, 40 + lane),
                  $sformatf("macro 1 word 10 lane %0d", lane));
    end
    read_word(1, 2, {half_a, 6'd59}, data);
    expect_true(data[63:48] == re_value(1, 2, 239), "last RE in word 59 lane 3");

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
                  && taken[2].cell_index == 5, "jobs in cell order, list copied at the first RE");
      expect_true(taken_lane[0] == 0 && taken_lane[1] == 1, "lowest ready lane first");
      expect_true(taken[1].n_id == 10'(100 + 8 + 2) && taken[1].origin == 8'(8 + 2)
                  && taken[1].hdr.carrier == 2'd1 && taken[1].shift2 == 5'd4
                  && taken[1].half == half_a, "job fields");
      expect_true(taken_settings[0].det_threshold == 10'd40 && taken_settings[2].filter_shift == 3'd1
                  && taken_settings[1].first_threshold == 10'd70, "settings copied at the first RE");
    end
    expect_true(release_count[half_a] == 1, "half released after phase B of all jobs");
    expect_true(burst_count == 0, "no burst end before the first carrier-port");
    wait_free();
    expect_true(u_rebuf.state == '0, "released half is FREE");

    // ---- Abort before the first RE, stale REs of the aborted tag_bit ------
    start_cp(2'd0, 1'b0, seq_b);
    abort_cp();
    writes_mark = rebuf_writes;
    write_res(seq_b, 2, 0, 0, 7);
    tick(3);
    expect_true(assign_count == 1 && u_rebuf.state == '0 && rebuf_writes == writes_mark,
                "REs of a carrier-port aborted before its first RE are ignored");
    start_cp(2'd0, 1'b0, seq_c);
    expect_true(seq_c != seq_b, "tag_bit bit alternates");
    write_res(seq_b, 2, 0, 8, 9);
    tick(3);
    expect_true(assign_count == 1, "stale REs of the other tag_bit assign nothing");
    write_res(seq_c, 3, 0, 0, 3);
    tick();
    expect_true(assign_count == 2, "first RE of the new carrier-port assigns a half");
    half_b = last_assign;
    expect_true(half_b != half_a, "halves alternate when both are free");

    // ---- Abort of the open carrier-port, stale symbol afterwards -----------
    write_res(seq_c, 3, 0, 4, 239);
    tick();
    finish_symbol(seq_c, 0, 5'd1);
    abort_cp();
    expect_true(u_rebuf.state[half_b] == 2'd0, "cp_abort frees the WRITING half");
    start_cp(2'd1, 1'b0, seq_a);
    writes_mark = rebuf_writes;
    write_res(seq_c, 3, 1, 0, 239);        // stale second symbol of the aborted one
    tick();
    finish_symbol(seq_c, 1, 5'd9);
    tick(3);
    expect_true(assign_count == 2 && rebuf_writes == writes_mark && u_rebuf.state == '0,
                "stale symbol of an aborted carrier-port reaches no half");
    write_res(seq_a, 4, 0, 0, 239);
    tick();
    expect_true(assign_count == 3 && last_assign == ~half_b, "aborted half is the second choice");
    half_a = last_assign;
    finish_symbol(seq_a, 0, 5'd2);

    // A read granted with the write of the same word returns the old word
    re_wr_en   = 1'b1;
    re_wr_tag  = {seq_a, 2'd0};
    re_wr_word = 6'd3;
    re_wr_lane = 2'd1;
    re_wr_data = 16'hBEEF;
    rd_req[0][0]  = 1'b1;
    rd_addr[0][0] = {half_a, 6'd3};
    tick();
    re_wr_en = 1'b0;
    rd_req   = '0;
    tick(2);
    expect_true(rd_valid[0][0] && rd_data[0][31:16] == re_value(4, 0, 13),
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

    // ---- Last sym_done of one carrier-port with the first RE of the next ---
    write_symbol(seq_a, 4, 1, 5'd2);
    write_res(seq_a, 4, 2, 0, 239);
    start_cp(2'd1, 1'b0, seq_b);
    sym_done     = 1'b1;
    sym_done_tag = {seq_a, 2'd2};
    sym_shift    = 5'd2;
    re_wr_en     = 1'b1;
    re_wr_tag    = {seq_b, 2'd0};
    re_wr_word   = 6'd0;
    re_wr_lane   = 2'd0;
    re_wr_data   = re_value(5, 0, 0);
    tick();
    sym_done = 1'b0;
    re_wr_en = 1'b0;
    tick();
    expect_true(u_rebuf.state[half_a] == 2'd2 && u_rebuf.state[~half_a] == 2'd1
                && last_assign == ~half_a && assign_count == 4,
                "final sym_done and the next first RE in one cycle");
    write_res(seq_b, 5, 0, 1, 239);
    tick();
    finish_symbol(seq_b, 0, 5'd1);
    write_symbol(seq_b, 5, 1, 5'd1);
    write_symbol(seq_b, 5, 2, 5'd1);
    tick(600);
    wait_free();
    expect_true(u_rebuf.state == '0 && ready_count == 3, "both carrier-ports measured and released");

    // ---- Both halves in use: the next carrier-port is dropped -------------
    cell_en = '0;
    cell_en[3 * 8 + 1] = 1'b1;             // carrier 3, two cells
    cell_en[3 * 8 + 6] = 1'b1;
    cell_en[1 * 8 + 4] = 1'b1;             // carrier 1, one cell
    lane_hold = 1'b1;
    jobs_mark = taken.size();
    start_cp(2'd3, 1'b1, seq_a);           // parity changes: burst end first
    for (int symbol = 0; symbol < 3; symbol++) begin
      write_symbol(seq_a, 6, symbol, 5'd1);
    end
    start_cp(2'd1, 1'b1, seq_b);
    for (int symbol = 0; symbol < 3; symbol++) begin
      write_symbol(seq_b, 7, symbol, 5'd1);
    end
    expect_true(u_rebuf.state == {2'd2, 2'd2}, "both halves READY and held");
    start_cp(2'd3, 1'b1, seq_c);
    writes_mark = rebuf_writes;
    write_res(seq_c, 8, 0, 0, 239);
    tick();
    finish_symbol(seq_c, 0, 5'd1);
    write_symbol(seq_c, 8, 1, 5'd1);
    write_res(seq_c, 8, 2, 0, 239);
    parser_drop = 1'b1;                    // a parser drop in the same cycle defers it
    finish_symbol(seq_c, 2, 5'd1);
    tick(2);
    expect_true(drop_count == 0, "drop deferred while the parser drops");
    parser_drop = 1'b0;
    tick(2);
    expect_true(drop_count == 1 && rebuf_writes == writes_mark && ready_count == 5
                && assign_count == 6, "no free half at the first RE: dropped, counted once");
    read_word(0, 0, {1'b0, 6'd0}, data);
    expect_true(data[15:0] != re_value(8, 0, 0), "dropped carrier-port wrote no half 0");
    read_word(0, 0, {1'b1, 6'd0}, data);
    expect_true(data[15:0] != re_value(8, 0, 0), "dropped carrier-port wrote no half 1");

    // A dropped carrier-port that is then aborted is counted by the parser
    start_cp(2'd3, 1'b1, seq_a);
    write_res(seq_a, 9, 0, 0, 239);
    tick();
    finish_symbol(seq_a, 0, 5'd1);
    abort_cp();
    tick(4);
    expect_true(drop_count == 1 && assign_count == 6, "aborted drop not counted here");

    lane_hold = 1'b0;
    tick(600);
    expect_true(burst_count == 1, "one burst end at the parity change");
    expect_true(taken.size() == jobs_mark + 3,
                $sformatf("jobs of the new burst issued, %0d of 3", taken.size() - jobs_mark));
    wait_free();
    expect_true(u_rebuf.state == '0, "both halves released");

    // ---- Half without cells, released at once ------------------------------
    begin
      int released;
      start_cp(2'd2, 1'b1, seq_b);
      released = release_count[0] + release_count[1];
      for (int symbol = 0; symbol < 3; symbol++) begin
        write_symbol(seq_b, 10, symbol, 5'd1);
      end
      tick(3);
      expect_true(release_count[0] + release_count[1] == released + 1,
                  "half without cells released at once");
    end

    // ---- A half released in the cycle of the first RE is taken ------------
    lane_hold = 1'b1;
    start_cp(2'd1, 1'b1, seq_a);
    for (int symbol = 0; symbol < 3; symbol++) begin
      write_symbol(seq_a, 11, symbol, 5'd1);
    end
    half_a = last_assign;
    start_cp(2'd1, 1'b1, seq_b);
    for (int symbol = 0; symbol < 3; symbol++) begin
      write_symbol(seq_b, 12, symbol, 5'd1);
    end
    start_cp(2'd1, 1'b1, seq_c);
    assign_mark = assign_count;
    force u_sched.half_release = 1'b1;
    force u_sched.release_half = half_a;
    re_wr_en   = 1'b1;
    re_wr_tag  = {seq_c, 2'd0};
    re_wr_word = 6'd0;
    re_wr_lane = 2'd0;
    tick();
    re_wr_en = 1'b0;
    release u_sched.half_release;
    release u_sched.release_half;
    tick();
    expect_true(assign_count == assign_mark + 1 && last_assign == half_a
                && u_rebuf.state[half_a] == 2'd1, "half released with the first RE is taken");

    tick(10);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
