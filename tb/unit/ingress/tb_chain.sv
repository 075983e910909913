// ============================================================================
// tb_chain.sv : ingress to configuration, framing, drops and resets
// ============================================================================
module tb_chain #(
  // 1: one carrier-port loses a beat of symbol 2 without the checks being
  // told, which they must catch
  parameter int FAULT = 0
);

  import ssbm_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets, wired as in the top
  // --------------------------------------------------------------------------

  logic clk_rx     = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n   = 1'b0;
  real  core_half  = 339.0;

  always #(1017.25) clk_rx = ~clk_rx;
  always #(core_half) clk_core = ~clk_core;

  logic either_rst_n;
  logic core_rst_n;
  logic rx_rst_n;
  logic fifo_core_rst_n;
  logic fifo_rx_rst_n;

  assign either_rst_n = rst_core_n & rst_rx_n;

  reset_sync u_rst_core      (.clk(clk_core), .rst_in_n(rst_core_n),   .test_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_rst_rx        (.clk(clk_rx),   .rst_in_n(rst_rx_n),     .test_mode(1'b0), .rst_out_n(rx_rst_n));
  reset_sync u_rst_fifo_core (.clk(clk_core), .rst_in_n(either_rst_n), .test_mode(1'b0), .rst_out_n(fifo_core_rst_n));
  reset_sync u_rst_fifo_rx   (.clk(clk_rx),   .rst_in_n(either_rst_n), .test_mode(1'b0), .rst_out_n(fifo_rx_rst_n));

  // --------------------------------------------------------------------------
  // Devices
  // --------------------------------------------------------------------------

  logic        rx_valid = 1'b0;
  logic [63:0] rx_data  = '0;
  logic [15:0] rx_tag   = '0;

  logic        fifo_wr_en;
  logic [79:0] fifo_wr_data;
  logic        fifo_full;
  logic        fifo_rd_en;
  logic [79:0] fifo_rd_data;
  logic        fifo_empty;
  logic        snap_req_tgl = 1'b0;
  logic        snap_ack_tgl;
  logic [15:0] snap_received;
  logic [15:0] snap_dropped;

  rx_ingress u_ingress (
    .clk           (clk_rx),
    .rst_n         (rx_rst_n),
    .fifo_rst_n    (fifo_rx_rst_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_tag        (rx_tag),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_full     (fifo_full),
    .snap_req_tgl  (snap_req_tgl),
    .snap_ack_tgl  (snap_ack_tgl),
    .snap_received (snap_received),
    .snap_dropped  (snap_dropped)
  );

  cdc_fifo #(.DEPTH(FIFO_DEPTH), .WIDTH(80)) u_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (fifo_rx_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_core_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty)
  );

  logic             cfg_valid;
  logic [63:0]      cfg_data;
  logic             cfg_abort;
  logic             cp_boundary;
  logic             cp_start;
  cp_hdr_t          cp_hdr;
  logic             cp_sequence;
  logic             cp_abort;
  logic             cp_drop;
  logic             smp_valid;
  logic             smp_sof;
  logic [2:0]       smp_tag;
  logic [15:0]      smp_i;
  logic [15:0]      smp_q;

  ingress_parser u_parser (
    .clk          (clk_core),
    .rst_n        (fifo_core_rst_n),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_rd_data (fifo_rd_data),
    .fifo_empty   (fifo_empty),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_abort    (cfg_abort),
    .cp_boundary  (cp_boundary),
    .cp_start     (cp_start),
    .cp_hdr       (cp_hdr),
    .cp_sequence  (cp_sequence),
    .cp_abort     (cp_abort),
    .cp_drop      (cp_drop),
    .smp_valid    (smp_valid),
    .smp_sof      (smp_sof),
    .smp_tag      (smp_tag),
    .smp_i        (smp_i),
    .smp_q        (smp_q)
  );

  logic [31:0]      cell_en;
  logic [31:0][9:0] cell_nid;
  logic [31:0]      cell_changed;
  logic [9:0]       det_threshold;
  logic [3:0]       confirm_count;
  logic [2:0]       filter_shift;
  logic [9:0]       margin;
  logic [3:0]       report_period;
  logic [3:0]       rel_threshold;
  logic [9:0]       first_threshold;

  config_regs u_config (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_abort       (cfg_abort),
    .cp_boundary     (cp_boundary),
    .cell_en         (cell_en),
    .cell_nid        (cell_nid),
    .cell_changed    (cell_changed),
    .det_threshold   (det_threshold),
    .confirm_count   (confirm_count),
    .filter_shift    (filter_shift),
    .margin          (margin),
    .report_period   (report_period),
    .rel_threshold   (rel_threshold),
    .first_threshold (first_threshold)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("BENCH FAIL %s", message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence bit
  // --------------------------------------------------------------------------

  // The parser alternates the bit from one started carrier-port to the next
  // and restarts from 0 at its reset, so the first carrier-port after a reset
  // carries 1
  logic last_sequence = 1'b0;

  always @(posedge clk_core) begin
    if (!fifo_core_rst_n) begin
      last_sequence = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Carrier-port monitor
  // --------------------------------------------------------------------------

  cp_hdr_t hdr_of [32];
  int      completed [$];
  int      aborted [$];
  int      cur_id       = -1;
  int      cur_position = 0;
  logic    cur_active   = 1'b0;
  int      starts       = 0;
  int      boundaries   = 0;
  int      cp_aborts    = 0;
  int      cp_drops     = 0;
  int      cfg_aborts   = 0;
  int      changes      = 0;
  logic [31:0] changed_cells = '0;
  logic    abort_prev   = 1'b0;
  logic    cfg_abort_prev = 1'b0;

  always @(posedge clk_core) begin
    // Start
    if (cp_start) begin
      starts++;
      if (cur_active) begin
        fail($sformatf("cp_start while carrier-port %0d is in progress", cur_id));
      end
      if (cp_abort) begin
        fail("cp_start and cp_abort in one cycle");
      end
      if (cp_sequence !== ~last_sequence) begin
        fail($sformatf("cp_start with sequence bit %b after %b", cp_sequence, last_sequence));
      end
      last_sequence = cp_sequence;
      cur_active    = 1'b1;
      cur_position  = 0;
      cur_id        = -1;
    end

    // Samples
    if (smp_valid) begin
      int id;
      int symbol;
      int beat;
      int half_sample;
      id          = int'(smp_i[15:11]);
      symbol      = int'(smp_i[10:9]);
      beat        = int'(smp_i[8:2]);
      half_sample = int'(smp_i[1]);
      if (!cur_active) begin
        fail($sformatf("sample of carrier-port %0d outside a carrier-port", id));
      end else begin
        if (cur_position == 0) begin
          cur_id = id;
          if (cp_hdr !== hdr_of[id]) begin
            fail($sformatf("carrier-port %0d header %h, expected %h", id, cp_hdr, hdr_of[id]));
          end
        end
        if (id != cur_id || symbol != cur_position / 256 + 1 || beat != (cur_position % 256) / 2
            || half_sample != cur_position % 2 || smp_q !== (smp_i ^ 16'h5A5A)) begin
          fail($sformatf("carrier-port %0d sample %0d is %h %h", cur_id, cur_position, smp_i, smp_q));
        end
        if (smp_sof !== (cur_position % 256 == 0)) begin
          fail($sformatf("carrier-port %0d sample %0d sof %b", cur_id, cur_position, smp_sof));
        end
        if (smp_tag !== {last_sequence, 2'(symbol - 1)}) begin
          fail($sformatf("carrier-port %0d sample %0d tag %b", cur_id, cur_position, smp_tag));
        end
        cur_position++;
        if (cur_position == 768) begin
          completed.push_back(cur_id);
          cur_active = 1'b0;
        end
      end
    end

    // Abort, one pulse for a started carrier-port, also at a parser reset
    if (cp_abort) begin
      cp_aborts++;
      if (abort_prev) begin
        fail("cp_abort longer than one cycle");
      end
      if (!cur_active) begin
        fail("cp_abort without a started carrier-port");
      end else begin
        aborted.push_back(cur_id);
        cur_active = 1'b0;
      end
    end
    abort_prev = cp_abort;

    if (cp_drop) begin
      cp_drops++;
    end
    if (cp_boundary) begin
      boundaries++;
    end
    // An abort held through the parser reset is not a pulse
    if (cfg_abort && !cfg_abort_prev && fifo_core_rst_n) begin
      cfg_aborts++;
    end
    cfg_abort_prev = cfg_abort;
    if (cell_changed != '0) begin
      changes++;
      changed_cells = changed_cells | cell_changed;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [63:0] sample_beat(input int id, input int symbol, input int beat);
    logic [15:0] first;
    logic [15:0] second;
    first  = {id[4:0], symbol[1:0], beat[6:0], 2'b00};
    second = {id[4:0], symbol[1:0], beat[6:0], 2'b10};
    return {second ^ 16'h5A5A, second, first ^ 16'h5A5A, first};
  endfunction

  task automatic beat(input logic [63:0] data, input logic [15:0] tag);
    @(posedge clk_rx);
    #10;
    rx_valid = 1'b1;
    rx_data  = data;
    rx_tag   = tag;
  endtask

  task automatic idle(input int beats);
    for (int index = 0; index < beats; index++) begin
      @(posedge clk_rx);
      #10;
      rx_valid = 1'b0;
    end
  endtask

  function automatic logic [15:0] sample_tag(input int id, input int symbol, input bit first);
    logic [15:0] tag;
    tag = '0;
    tag[TAG_SYM_START]      = first;
    tag[TAG_CARRIER +: 2]   = hdr_of[id].carrier;
    tag[TAG_PORT +: 3]      = hdr_of[id].port;
    tag[TAG_SYMBOL +: 2]    = 2'(symbol);
    tag[TAG_BURST_POS +: 3] = hdr_of[id].burst_pos;
    tag[TAG_PARITY]         = hdr_of[id].parity;
    return tag;
  endfunction

  task automatic symbol_beats_from(input int id, input int symbol, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      beat(sample_beat(id, symbol, index % 128), sample_tag(id, symbol, index == 0));
    end
  endtask

  task automatic symbol_beats(input int id, input int symbol, input int count);
    symbol_beats_from(id, symbol, 0, count);
  endtask

  task automatic name_cp(input int id, input int carrier);
    hdr_of[id].carrier   = 2'(carrier);
    hdr_of[id].port      = 3'(id);
    hdr_of[id].burst_pos = 3'(id / 8);
    hdr_of[id].parity    = id[0];
  endtask

  task automatic send_cp(input int id, input int carrier);
    name_cp(id, carrier);
    symbol_beats(id, 1, 128);
    symbol_beats(id, 2, (FAULT != 0 && id == 3) ? 127 : 128);
    symbol_beats(id, 3, 128);
  endtask

  task automatic send_word(input logic [63:0] word);
    beat(word, 16'h0001);
  endtask

  function automatic logic [63:0] cell_word(input int carrier, input int slot, input bit enable, input int nid);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_CELL;
    word[57:56] = 2'(carrier);
    word[54:52] = 3'(slot);
    word[48]    = enable;
    word[9:0]   = 10'(nid);
    return word;
  endfunction

  function automatic logic [63:0] detect_word(input int det, input int confirm, input int filter, input int margin_value);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_DETECT;
    word[9:0]   = 10'(det);
    word[19:16] = 4'(confirm);
    word[26:24] = 3'(filter);
    word[41:32] = 10'(margin_value);
    return word;
  endfunction

  function automatic logic [63:0] report_word(input int period, input int relative, input int first);
    logic [63:0] word;
    word = '0;
    word[63:60] = OP_REPORT;
    word[3:0]   = 4'(period);
    word[11:8]  = 4'(relative);
    word[25:16] = 10'(first);
    return word;
  endfunction

  localparam logic [63:0] COMMIT_WORD = {OP_COMMIT, 60'd0};

  task automatic settle();
    idle(1);
    #3000000;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic expect_counts(input string name, input int new_completed, input int new_aborted,
                               input int new_drops, input int new_cfg_aborts);
    if (completed.size() != new_completed || aborted.size() != new_aborted
        || cp_drops != new_drops || cfg_aborts != new_cfg_aborts) begin
      fail($sformatf("%s: %0d completed, %0d aborted, %0d cp_drop, %0d cfg_abort; expected %0d, %0d, %0d, %0d",
                     name, completed.size(), aborted.size(), cp_drops, cfg_aborts,
                     new_completed, new_aborted, new_drops, new_cfg_aborts));
    end
    $display("  %s: completed %0d aborted %0d cp_drop %0d cfg_abort %0d", name,
             completed.size(), aborted.size(), cp_drops, cfg_aborts);
    completed.delete();
    aborted.delete();
    cp_drops   = 0;
    cfg_aborts = 0;
  endtask

  task automatic expect_cell(input int carrier, input int slot, input bit enable, input int nid);
    int index;
    index = carrier * 8 + slot;
    if (cell_en[index] !== enable || cell_nid[index] !== 10'(nid)) begin
      fail($sformatf("cell %0d.%0d is %b/%0d, expected %b/%0d", carrier, slot,
                     cell_en[index], cell_nid[index], enable, nid));
    end
  endtask

  task automatic expect_changed(input logic [31:0] cells, input int pulses);
    if (changed_cells !== cells || changes != pulses) begin
      fail($sformatf("cell_changed %h in %0d pulses, expected %h in %0d", changed_cells, changes, cells, pulses));
    end
    changed_cells = '0;
    changes       = 0;
  endtask

  task automatic snapshot(output int received, output int dropped);
    logic ack_first;
    logic ack_second;
    @(posedge clk_core);
    #10;
    snap_req_tgl = ~snap_req_tgl;
    ack_first  = snap_ack_tgl;
    ack_second = ack_first;
    while (ack_second != snap_req_tgl) begin
      @(posedge clk_core);
      ack_second = ack_first;
      ack_first  = snap_ack_tgl;
    end
    received = int'(snap_received);
    dropped  = int'(snap_dropped);
  endtask

  task automatic expect_rx_counts(input string name, input int received, input int dropped);
    int seen_received;
    int seen_dropped;
    snapshot(seen_received, seen_dropped);
    if (seen_received != received || seen_dropped != dropped) begin
      fail($sformatf("%s: rx counts %0d received, %0d dropped; expected %0d, %0d",
                     name, seen_received, seen_dropped, received, dropped));
    end
    $display("  %s: rx received %0d dropped %0d", name, seen_received, seen_dropped);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int received_total = 0;

  initial begin
    #20000;
    rst_core_n = 1'b1;
    rst_rx_n   = 1'b1;
    #20000;

    // Reset values of the active set
    if (cell_en !== '0 || det_threshold !== 10'd64 || confirm_count !== 4'd2 || filter_shift !== 3'd2
        || margin !== 10'd16 || report_period !== 4'd4 || rel_threshold !== 4'd5 || first_threshold !== 10'd64) begin
      fail("active set differs from its reset values");
    end

    // Configuration before any traffic, applied at the first boundary
    send_word(cell_word(0, 0, 1, 100));
    send_word(cell_word(1, 3, 1, 517));
    send_word(detect_word(80, 3, 1, 20));
    send_word(report_word(6, 4, 70));
    send_word(COMMIT_WORD);
    settle();
    expect_cell(0, 0, 0, 0);
    if (det_threshold !== 10'd64) begin
      fail("configuration applied before a carrier-port boundary");
    end
    send_cp(1, 0);
    settle();
    expect_cell(0, 0, 1, 100);
    expect_cell(1, 3, 1, 517);
    if (det_threshold !== 10'd80 || confirm_count !== 4'd3 || filter_shift !== 3'd1 || margin !== 10'd20
        || report_period !== 4'd6 || rel_threshold !== 4'd4 || first_threshold !== 10'd70) begin
      fail("DETECT or REPORT fields not applied");
    end
    expect_changed(32'h0000_0801, 1);
    expect_counts("configuration before traffic", 1, 0, 0, 0);
    received_total += 1;

    // Carrier-ports back to back, then with a gap
    send_cp(2, 1);
    send_cp(3, 2);
    idle(40);
    send_cp(4, 3);
    settle();
    expect_counts("three carrier-ports", 3, 0, 0, 0);
    received_total += 3;

    // Short symbol 2, long symbol 1, symbols out of order
    name_cp(5, 0);
    symbol_beats(5, 1, 128);
    symbol_beats(5, 2, 127);
    symbol_beats(5, 3, 128);
    send_cp(6, 0);
    settle();
    expect_counts("short symbol", 1, 1, 1, 0);
    name_cp(7, 0);
    symbol_beats(7, 1, 129);
    symbol_beats(7, 2, 128);
    symbol_beats(7, 3, 128);
    send_cp(8, 0);
    settle();
    expect_counts("long symbol", 1, 1, 1, 0);
    name_cp(9, 1);
    symbol_beats(9, 1, 128);
    symbol_beats(9, 3, 128);
    symbol_beats(9, 2, 128);
    send_cp(10, 1);
    settle();
    expect_counts("symbols out of order", 1, 1, 1, 0);
    received_total += 6;

    // Symbol 3 arrives without its start beat
    name_cp(0, 3);
    symbol_beats(0, 1, 128);
    symbol_beats(0, 2, 64);
    symbol_beats_from(0, 3, 1, 127);
    send_cp(6, 3);
    settle();
    expect_counts("symbol field without a start", 1, 1, 1, 0);
    received_total += 2;

    // A new carrier-port cuts the one in progress, from a single word
    name_cp(11, 2);
    symbol_beats(11, 1, 128);
    symbol_beats(11, 2, 50);
    send_cp(12, 2);
    settle();
    expect_counts("cut by the next symbol 1", 1, 1, 1, 0);
    received_total += 2;

    // A carrier-port is started whatever the RE buffer holds, and one broken
    // in its first symbol is counted once
    send_cp(13, 3);
    name_cp(14, 3);
    symbol_beats(14, 1, 100);
    send_cp(15, 3);
    settle();
    expect_counts("started without a half, broken in symbol 1", 2, 1, 1, 0);
    received_total += 3;

    // Configuration word inside a carrier-port, packet cut by the next one
    name_cp(18, 1);
    symbol_beats(18, 1, 128);
    symbol_beats(18, 2, 60);
    send_word(cell_word(1, 5, 1, 600));
    symbol_beats_from(18, 2, 60, 68);
    symbol_beats(18, 3, 128);
    send_cp(19, 1);
    settle();
    expect_cell(1, 5, 0, 0);
    expect_counts("configuration word inside", 1, 1, 1, 1);
    received_total += 2;

    // Packet without COMMIT, then two packets committed before one boundary
    send_word(cell_word(0, 1, 1, 200));
    send_cp(20, 0);
    settle();
    expect_cell(0, 1, 0, 0);
    expect_changed('0, 0);
    expect_counts("packet cut by a sample beat", 1, 0, 0, 1);
    send_word(cell_word(0, 2, 1, 300));
    send_word(COMMIT_WORD);
    send_word(cell_word(0, 3, 1, 301));
    send_word(COMMIT_WORD);
    send_cp(21, 0);
    settle();
    expect_cell(0, 2, 1, 300);
    expect_cell(0, 3, 1, 301);
    expect_changed(32'h0000_000C, 1);
    expect_counts("two packets, one boundary", 1, 0, 0, 0);

    // A committed packet followed by a cut one: both are discarded
    send_word(cell_word(0, 4, 1, 400));
    send_word(COMMIT_WORD);
    send_word(cell_word(0, 5, 1, 401));
    send_cp(22, 0);
    settle();
    expect_cell(0, 4, 0, 0);
    expect_cell(0, 5, 0, 0);
    expect_changed('0, 0);
    expect_counts("commit then a cut packet", 1, 0, 0, 1);

    // COMMIT alone changes nothing; a rewrite with the same values neither
    send_word(COMMIT_WORD);
    send_word(cell_word(0, 2, 1, 300));
    send_word(COMMIT_WORD);
    send_cp(23, 0);
    settle();
    expect_cell(0, 2, 1, 300);
    expect_changed('0, 0);
    expect_counts("empty and unchanged packets", 1, 0, 0, 0);
    received_total += 4;
    expect_rx_counts("rx counts so far", received_total, 0);

    // Overflow with the core clock slowed: the rest of the carrier-port and
    // of a packet is dropped, the rx domain counts it and the parser does not
    core_half = 10000.0;
    #100000;
    send_cp(24, 2);
    #20000;
    core_half = 339.0;
    settle();
    core_half = 10000.0;
    #100000;
    for (int index = 0; index < 40; index++) begin
      send_word(cell_word(2, 1, 1, 900 + index));
    end
    send_word(COMMIT_WORD);
    #20000;
    core_half = 339.0;
    settle();
    send_word(cell_word(2, 0, 1, 555));
    send_word(COMMIT_WORD);
    send_cp(25, 2);
    settle();
    expect_cell(2, 1, 0, 0);
    expect_cell(2, 0, 1, 555);
    expect_changed(32'h0001_0000, 1);
    expect_counts("overflow", 1, 1, 0, 1);
    received_total += 2;
    expect_rx_counts("rx counts after overflow", received_total, 1);

    // rx reset in mid-carrier-port: aborted and counted in the core, rx
    // counters restart, configuration kept
    name_cp(26, 3);
    symbol_beats(26, 1, 128);
    symbol_beats(26, 2, 60);
    rst_rx_n = 1'b0;
    symbol_beats(26, 2, 10);
    rst_rx_n = 1'b1;
    symbol_beats(26, 2, 58);
    symbol_beats(26, 3, 128);
    send_word(cell_word(3, 7, 1, 1000));
    send_word(COMMIT_WORD);
    send_cp(27, 3);
    settle();
    expect_cell(0, 2, 1, 300);
    expect_cell(3, 7, 1, 1000);
    expect_changed(32'h8000_0000, 1);
    expect_counts("rx reset in a carrier-port", 1, 1, 1, 0);
    received_total = 1;
    expect_rx_counts("rx counts after rx reset", received_total, 0);

    // A commit waiting for its boundary survives an rx reset
    send_word(cell_word(3, 6, 1, 1001));
    send_word(COMMIT_WORD);
    settle();
    rst_rx_n = 1'b0;
    #20000;
    rst_rx_n = 1'b1;
    #20000;
    send_cp(28, 3);
    settle();
    expect_cell(3, 6, 1, 1001);
    expect_changed(32'h4000_0000, 1);
    expect_counts("pending commit through rx reset", 1, 0, 0, 0);
    received_total = 1;

    // Core reset in mid-packet: defaults return and the packet's tail is
    // skipped, the next packet is taken whole
    send_word(cell_word(0, 5, 1, 42));
    rst_core_n = 1'b0;
    send_word(cell_word(0, 6, 1, 43));
    rst_core_n = 1'b1;
    idle(8);
    send_word(cell_word(0, 7, 1, 44));
    send_word(COMMIT_WORD);
    send_word(cell_word(1, 7, 1, 45));
    send_word(COMMIT_WORD);
    send_cp(29, 0);
    settle();
    expect_cell(0, 0, 0, 0);
    expect_cell(0, 5, 0, 0);
    expect_cell(0, 6, 0, 0);
    expect_cell(0, 7, 0, 0);
    expect_cell(1, 7, 1, 45);
    if (det_threshold !== 10'd64) begin
      fail("core reset kept the configuration");
    end
    expect_changed(32'h0000_8000, 1);
    expect_counts("core reset in a packet", 1, 0, 0, 0);
    received_total += 1;

    // Core reset in mid-carrier-port
    name_cp(30, 1);
    symbol_beats(30, 1, 128);
    symbol_beats(30, 2, 30);
    rst_core_n = 1'b0;
    symbol_beats(30, 2, 10);
    rst_core_n = 1'b1;
    symbol_beats(30, 2, 88);
    symbol_beats(30, 3, 128);
    send_cp(31, 1);
    settle();
    expect_counts("core reset in a carrier-port", 1, 1, 1, 0);
    received_total += 2;

    // A packet from the first clk_rx edge after a core reset: its words in
    // the FIFO reset are lost and the rest is taken
    rst_core_n = 1'b0;
    idle(10);
    fork
      begin
        @(posedge clk_rx);
        #10;
        rst_core_n = 1'b1;
      end
    join_none
    for (int index = 0; index < 4; index++) begin
      send_word(64'd0);
    end
    send_word(cell_word(2, 3, 1, 77));
    send_word(COMMIT_WORD);
    send_cp(4, 2);
    settle();
    expect_cell(2, 3, 1, 77);
    expect_changed(32'h0008_0000, 1);
    expect_counts("packet from the first edge after a core reset", 1, 0, 0, 0);
    received_total += 1;

    // A packet whose first word is sampled on the last edge of a core reset
    // is cut by it and skipped whole, and the next packet is taken
    rst_core_n = 1'b0;
    idle(10);
    send_word(cell_word(2, 4, 1, 78));
    fork
      begin
        @(posedge clk_rx);
        #10;
        rst_core_n = 1'b1;
      end
    join_none
    for (int index = 0; index < 3; index++) begin
      send_word(64'd0);
    end
    send_word(cell_word(2, 5, 1, 79));
    send_word(COMMIT_WORD);
    send_word(cell_word(2, 6, 1, 80));
    send_word(COMMIT_WORD);
    send_cp(5, 2);
    settle();
    expect_cell(2, 3, 0, 0);
    expect_cell(2, 4, 0, 0);
    expect_cell(2, 5, 0, 0);
    expect_cell(2, 6, 1, 80);
    expect_changed(32'h0040_0000, 1);
    expect_counts("packet cut on the last edge of a core reset", 1, 0, 0, 0);
    received_total += 1;
    expect_rx_counts("rx counts after core resets", received_total, 0);

    // First beat after an rx reset: one cycle early is discarded with its
    // carrier-port, the first cycle of acceptance is taken
    for (int early = 1; early >= 0; early--) begin
      @(posedge clk_rx);
      #10;
      rst_rx_n = 1'b0;
      idle(6);
      rst_rx_n = 1'b1;
      if (early == 0) begin
        idle(1);
      end
      if (early == 0) begin
        fork
          begin
            @(posedge fifo_rx_rst_n);
            #20;
            if (rx_valid !== 1'b1 || rx_tag[TAG_SYM_START] !== 1'b1 || rx_tag[TAG_SYMBOL +: 2] !== 2'd1) begin
              fail("first beat after rx reset not aligned");
            end
          end
        join_none
      end
      send_cp(1 + early, 2);
      settle();
      if (early != 0) begin
        expect_counts("first beat one cycle early", 0, 0, 0, 0);
        expect_rx_counts("rx counts, early beat", 0, 0);
      end else begin
        expect_counts("first beat in the first cycle", 1, 0, 0, 0);
        expect_rx_counts("rx counts, first cycle", 1, 0);
      end
    end

    $display("tb_chain: %0d cp_start, %0d boundaries, %0d cp_abort pulses", starts, boundaries, cp_aborts);
    if (errors != 0) begin
      $display("BENCH FAIL tb_chain: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS tb_chain");
    $finish;
  end

endmodule
