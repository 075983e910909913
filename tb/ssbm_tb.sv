// ============================================================================
// ssbm_tb.sv : self-checking top-level testbench of Dalhart-SSBM
// ============================================================================

module ssbm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  WAVE_WORDS   = 1 << 16;
  localparam int  STIM_WORDS   = 1 << 13;
  localparam int  EXPECT_WORDS = 1 << 15;
  localparam int  GROUPS       = 1 << 12;
  localparam int  WALKS        = 64;
  localparam int  PACED_SPAN   = 934;
  localparam int  MAX_ERRORS   = 20;
  localparam real RX_LAUNCH_NS = 0.9;
  localparam real READY_NS     = 0.3;
  localparam real RESET_NS     = 0.6;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real  core_period_ns = 0.678;
  real  rx_period_ns   = 2.0345;
  logic clk_core       = 1'b0;
  logic clk_rx         = 1'b0;
  logic clk_shift      = 1'b0;
  logic core_hold      = 1'b0;

  logic        rst_core_n = 1'b0;
  logic        rst_rx_n   = 1'b0;
  logic        rx_valid   = 1'b0;
  logic [63:0] rx_data    = '0;
  logic [15:0] rx_tag     = '0;
  logic        rpt_tready = 1'b1;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic [79:0] scan_in    = '0;
  logic [79:0] scan_out;

  ssbm dut (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx),
    .clk_shift  (clk_shift),
    .rst_core_n (rst_core_n),
    .rst_rx_n   (rst_rx_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_tag     (rx_tag),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (rpt_tready)
  );

  // A held core clock stops low, to force the sample FIFO full. clk_shift
  // stays idle, because test_mode is 0.
  always begin
    #(core_period_ns / 2.0 * 1ns);
    clk_core = core_hold ? 1'b0 : ~clk_core;
  end

  always begin
    #(rx_period_ns / 2.0 * 1ns);
    clk_rx = ~clk_rx;
  end

  // --------------------------------------------------------------------------
  // Scan inputs
  // --------------------------------------------------------------------------

  // scan_in changes at random on every clk_core edge. With scan_en at 0,
  // scan_out must stay 0 whatever it carries.
  logic [31:0] scan_state = 32'h6a09_e667;

  function automatic logic [31:0] next_scan_word();
    scan_state ^= scan_state << 13;
    scan_state ^= scan_state >> 17;
    scan_state ^= scan_state << 5;
    return scan_state;
  endfunction

  always @(posedge clk_core) begin
    #(READY_NS * 1ns);
    scan_in = 80'({next_scan_word(), next_scan_word(), next_scan_word()});
  end

  // --------------------------------------------------------------------------
  // Run files
  // --------------------------------------------------------------------------

  logic [63:0]  wave_mem   [WAVE_WORDS];
  logic [127:0] stim_mem   [STIM_WORDS];
  logic [63:0]  expect_mem [EXPECT_WORDS];

  string test_name;
  int    lanes = 1;
  int    seed  = 1;
  int    expected_walks;
  real   watchdog_ns;
  event  files_loaded;

  // --------------------------------------------------------------------------
  // Errors and the verdict
  // --------------------------------------------------------------------------

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    if (errors < MAX_ERRORS) begin
      $display("ERROR at %0.3f ns: %s", now_ns(), message);
    end
    errors++;
  endfunction

  task automatic finish_run(string reason);
    if (reason != "") begin
      fail(reason);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // rx launch slots
  // --------------------------------------------------------------------------

  // The driver fills the next slot. Each clk_rx edge launches it after the
  // input delay and empties it, so an idle driver leaves rx_valid low.
  logic        slot_valid       = 1'b0;
  logic [63:0] slot_data        = '0;
  logic [15:0] slot_tag         = '0;
  logic        slot_release_rx   = 1'b0;
  logic        slot_release_core = 1'b0;
  longint      rx_cycle          = 0;
  event        rx_slot;

  // A core reset released here ends on the next clk_core edge, before the
  // clk_rx edge that samples the beat launched with it.
  always @(posedge clk_rx) begin
    #(RX_LAUNCH_NS * 1ns);
    if (slot_release_rx) begin
      rst_rx_n = 1'b1;
      slot_release_rx = 1'b0;
    end
    if (slot_release_core) begin
      slot_release_core = 1'b0;
      fork
        begin
          @(posedge clk_core);
          #(READY_NS * 1ns);
          rst_core_n = 1'b1;
        end
      join_none
    end
    rx_valid = slot_valid;
    rx_data = slot_valid ? slot_data : 64'd0;
    rx_tag = slot_valid ? slot_tag : 16'd0;
    slot_valid = 1'b0;
    rx_cycle++;
    -> rx_slot;
  end

  task automatic present(input logic [63:0] data, input logic [15:0] tag);
    slot_valid = 1'b1;
    slot_data = data;
    slot_tag = tag;
    @(rx_slot);
  endtask

  task automatic idle(input longint cycles);
    repeat (cycles) @(rx_slot);
  endtask

  // --------------------------------------------------------------------------
  // Sample scaling, identical to the model's
  // --------------------------------------------------------------------------

  function automatic logic [15:0] scale_sample(logic [15:0] sample, logic [15:0] gain);
    longint product;
    product = (longint'($signed(sample)) * longint'({1'b0, gain}) + 2048) >>> 12;
    if (product > 32767) begin
      product = 32767;
    end else if (product < -32768) begin
      product = -32768;
    end
    return product[15:0];
  endfunction

  function automatic logic [63:0] scale_beat(logic [63:0] beat, logic [15:0] gain);
    logic [63:0] scaled;
    if (gain == 16'd4096) begin
      return beat;
    end
    for (int part = 0; part < 4; part++) begin
      scaled[16*part +: 16] = scale_sample(beat[16*part +: 16], gain);
    end
    return scaled;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic assert_reset(input int kind);
    #(RESET_NS * 1ns);
    if (kind == 1) begin
      rst_core_n = 1'b0;
    end else begin
      rst_rx_n = 1'b0;
    end
  endtask

  // Either reset ends with the launch of the next slot, so the first beat
  // after it is sampled on the first clk_rx edge after both resets are high.
  task automatic release_reset(input int kind);
    if (kind == 1) begin
      slot_release_core = 1'b1;
    end else begin
      slot_release_rx = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Carrier-ports
  // --------------------------------------------------------------------------

  longint last_start = -1000000;
  real    mark_time  = 0.0;

  task automatic send_carrier_port(input logic [127:0] command);
    int          wave;
    logic [15:0] gain;
    logic [15:0] tag;
    int          spacing;
    int          pacing;
    int          first_beat;
    int          last_beat;
    int          event_kind;
    int          event_beat;
    int          event_length;
    int          remaining;
    longint      start;
    logic [15:0] beat_tag;

    wave = int'(command[119:104]);
    gain = command[103:88];
    tag = command[87:72];
    spacing = int'(command[71:56]);
    pacing = int'(command[55:52]);
    first_beat = int'(command[51:43]);
    last_beat = int'(command[42:34]);
    event_kind = int'(command[33:30]);
    event_beat = int'(command[29:21]);
    event_length = int'(command[20:5]);
    remaining = -1;

    while (rx_cycle + 1 < last_start + spacing) begin
      @(rx_slot);
    end
    start = rx_cycle + 1;
    last_start = start;

    for (int beat = first_beat; beat < last_beat; beat++) begin
      if (pacing == 1) begin
        while (rx_cycle + 1 < start + ((beat - first_beat) * PACED_SPAN) / 384) begin
          @(rx_slot);
        end
      end

      beat_tag = tag;
      beat_tag[1] = (beat % 128) == 0;
      beat_tag[8:7] = 2'(beat / 128 + 1);
      present(scale_beat(wave_mem[wave * 384 + beat], gain), beat_tag);
      if (beat == first_beat && command[4]) begin
        mark_time = now_ns();
      end

      if (event_kind != 0 && beat == event_beat) begin
        remaining = event_length;
        if (event_kind == 3) begin
          core_hold = 1'b1;
        end else begin
          assert_reset(event_kind);
        end
      end else if (remaining > 0) begin
        remaining--;
        if (remaining == 0 && event_kind == 3) begin
          core_hold = 1'b0;
        end
      end
    end

    if (event_kind == 1 || event_kind == 2) begin
      while (remaining > 0) begin
        @(rx_slot);
        remaining--;
      end
      release_reset(event_kind);
    end else if (event_kind == 3) begin
      core_hold = 1'b0;
    end
  endtask

  task automatic standalone_reset(input int kind, input int cycles);
    @(rx_slot);
    assert_reset(kind);
    idle(cycles);
    release_reset(kind);
  endtask

  // --------------------------------------------------------------------------
  // rpt_tready
  // --------------------------------------------------------------------------

  int          ready_mode     = 0;
  int          ready_low_max  = 1;
  int          ready_high_max = 1;
  int          ready_count    = 0;
  logic [31:0] random_state   = 32'h2545_f491;

  function automatic int next_random(int limit);
    if (limit <= 0) begin
      return 0;
    end
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  always @(posedge clk_core) begin
    #(READY_NS * 1ns);
    if (ready_mode == 0) begin
      rpt_tready = 1'b1;
    end else if (ready_count > 0) begin
      ready_count--;
    end else begin
      rpt_tready = ~rpt_tready;
      ready_count = rpt_tready ? next_random(ready_high_max) : next_random(ready_low_max);
    end
  end

  // --------------------------------------------------------------------------
  // Report checker
  // --------------------------------------------------------------------------

  int          expect_index = 0;
  int          walks_done   = 0;
  logic        in_walk      = 1'b0;
  logic        beam_open    = 1'b0;
  logic        skip_b       = 1'b0;
  logic [63:0] beat_a;
  real         walk_start [WALKS];
  logic [1:0]  group_choice [GROUPS];

  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          reset_cycles = 0;

  longint      previous_computed = 0;
  real         first_span = 0.0;
  longint      first_rounds = 0;
  int          figure_profile_cycles = -1;
  int          figure_burst_drops = -1;

  function automatic logic in_range(longint value, longint low, longint high);
    return value >= low && value <= high;
  endfunction

  function automatic logic alternative_matches(int index, logic [63:0] a, logic [63:0] b);
    logic [63:0] shape;
    logic [63:0] mean;
    logic [63:0] spread;
    longint      mean_value;
    shape = expect_mem[index];
    mean = expect_mem[index + 1];
    spread = expect_mem[index + 2];
    if (shape[63:62] == 2'd3) begin
      return 1'b1;
    end
    if (a[0] != shape[62]) begin
      return 1'b0;
    end
    if (!in_range(longint'(a[13:7]), longint'(shape[13:7]), longint'(shape[6:0]))) begin
      return 1'b0;
    end
    mean_value = longint'($signed(b[61:32]));
    if (!in_range(mean_value, longint'($signed(mean[63:32])), longint'($signed(mean[31:0])))) begin
      return 1'b0;
    end
    return in_range(longint'(b[31:0]), longint'(spread[63:32]), longint'(spread[31:0]));
  endfunction

  task automatic check_beam(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] identity;
    logic [63:0] levels;
    logic [63:0] group_word;
    int          groups;
    int          group_id [2];
    int          matched;
    logic [1:0]  agreed [2];
    int          base;

    identity = expect_mem[expect_index];
    levels = expect_mem[expect_index + 1];
    group_word = expect_mem[expect_index + 2];
    groups = int'(identity[58:57]);
    group_id[0] = int'(group_word[31:16]);
    group_id[1] = int'(group_word[15:0]);
    base = expect_index + 3;

    if (a[54:34] != {identity[49:48], identity[47:45], identity[44:39], identity[38:29]}) begin
      fail($sformatf("walk %0d slot %0d: carrier %0d cell %0d SSB %0d N_ID %0d, expected carrier %0d cell %0d SSB %0d N_ID %0d",
                     walks_done, a[61:55], a[54:53], a[52:50], a[49:44], a[43:34],
                     identity[49:48], identity[47:45], identity[44:39], identity[38:29]));
    end
    if (!in_range(longint'(a[33:24]), longint'(levels[59:50]), longint'(levels[49:40]))) begin
      fail($sformatf("walk %0d slot %0d: filtered RSRP %0d outside %0d to %0d",
                     walks_done, a[61:55], a[33:24], levels[59:50], levels[49:40]));
    end
    if (!in_range(longint'(a[23:14]), longint'(levels[39:30]), longint'(levels[29:20]))) begin
      fail($sformatf("walk %0d slot %0d: noise %0d outside %0d to %0d",
                     walks_done, a[61:55], a[23:14], levels[39:30], levels[29:20]));
    end
    if (a[6:1] != 6'd0) begin
      fail($sformatf("walk %0d slot %0d: reserved bits %b", walks_done, a[61:55], a[6:1]));
    end

    // One counted bin gives V = 0 and M1 / M0 = n exactly
    if (!a[0] && a[13:7] == 7'd1 && (b[31:0] != 32'd0 || b[47:32] != 16'd0)) begin
      fail($sformatf("walk %0d slot %0d: one bin counted, mean %0d spread %0d (2^-16 bins), expected a whole bin and 0",
                     walks_done, a[61:55], $signed(b[61:32]), b[31:0]));
    end

    matched = 0;
    agreed[0] = 2'd3;
    agreed[1] = 2'd3;
    for (int choice = 0; choice < (1 << groups); choice++) begin
      logic consistent;
      consistent = 1'b1;
      for (int g = 0; g < groups; g++) begin
        if (group_choice[group_id[g]] != 2'd2 && group_choice[group_id[g]] != 2'(choice >> g & 1)) begin
          consistent = 1'b0;
        end
      end
      if (consistent && alternative_matches(base + 3 * choice, a, b)) begin
        matched++;
        for (int g = 0; g < groups; g++) begin
          if (agreed[g] == 2'd3) begin
            agreed[g] = 2'(choice >> g & 1);
          end else if (agreed[g] != 2'(choice >> g & 1)) begin
            agreed[g] = 2'd2;
          end
        end
      end
    end

    if (matched == 0) begin
      logic [63:0] shape;
      logic [63:0] mean;
      logic [63:0] spread;
      shape = expect_mem[base];
      mean = expect_mem[base + 1];
      spread = expect_mem[base + 2];
      fail($sformatf("walk %0d slot %0d: empty %0d bins %0d mean %0d spread %0d (2^-16 bins); expected empty %0d bins %0d-%0d mean %0d to %0d spread %0d to %0d%s",
                     walks_done, a[61:55], a[0], a[13:7], $signed(b[61:32]), b[31:0],
                     shape[62], shape[13:7], shape[6:0], $signed(mean[63:32]), $signed(mean[31:0]),
                     spread[63:32], spread[31:0], groups > 0 ? " or a racing alternative" : ""));
    end else begin
      for (int g = 0; g < groups; g++) begin
        if (agreed[g] != 2'd2) begin
          group_choice[group_id[g]] = agreed[g];
        end
      end
    end
    expect_index = base + 3 * (1 << groups);
  endtask

  task automatic check_status(input logic [63:0] beat);
    logic [63:0] flags;
    logic [63:0] counts;
    logic [63:0] totals;
    logic [63:0] relation;
    longint      received;
    longint      dropped;
    longint      computed;
    longint      saturated;
    longint      balance;
    longint      rounds;

    flags = expect_mem[expect_index];
    counts = expect_mem[expect_index + 1];
    totals = expect_mem[expect_index + 2];
    relation = expect_mem[expect_index + 3];
    received = longint'(beat[61:46]);
    dropped = longint'(beat[45:30]);
    computed = longint'(beat[29:14]);
    saturated = longint'(beat[13:0]);

    if (!in_range(received, longint'(counts[63:48]), longint'(counts[47:32]))) begin
      fail($sformatf("walk %0d: carrier-ports received %0d, expected %0d to %0d",
                     walks_done, received, counts[63:48], counts[47:32]));
    end
    if (!in_range(dropped, longint'(counts[31:16]), longint'(counts[15:0]))) begin
      fail($sformatf("walk %0d: carrier-ports dropped %0d, expected %0d to %0d",
                     walks_done, dropped, counts[31:16], counts[15:0]));
    end
    if (!in_range(computed, longint'(totals[63:48]), longint'(totals[47:32]))) begin
      fail($sformatf("walk %0d: profiles computed %0d, expected %0d to %0d",
                     walks_done, computed, totals[63:48], totals[47:32]));
    end
    if (!in_range(saturated, longint'(totals[31:16]), longint'(totals[15:0]))) begin
      fail($sformatf("walk %0d: RE components saturated %0d, expected %0d to %0d",
                     walks_done, saturated, totals[31:16], totals[15:0]));
    end
    if (flags[3]) begin
      balance = longint'(relation[63:48]) * (received - dropped) - computed;
      if (!in_range(balance, longint'(relation[47:32]), longint'(relation[31:16]))) begin
        fail($sformatf("walk %0d: %0d x (received - dropped) - computed = %0d, expected %0d to %0d",
                       walks_done, relation[63:48], balance, relation[47:32], relation[31:16]));
      end
    end

    case (flags[2:0])
      3'd1: begin
        figure_burst_drops = int'(longint'(relation[15:0]) - (computed - previous_computed));
        if (figure_burst_drops < 0) begin
          figure_burst_drops = 0;
        end
      end
      3'd2: begin
        first_span = now_ns() - mark_time;
        first_rounds = (longint'(relation[15:0]) + lanes - 1) / lanes;
      end
      3'd3: begin
        // The same start, drain and walk end both spans, so their difference
        // holds lane rounds, and about two cycles of start-up difference that
        // rounding down takes off.
        rounds = (longint'(relation[15:0]) + lanes - 1) / lanes;
        if (rounds > first_rounds) begin
          figure_profile_cycles = int'($floor(((now_ns() - mark_time) - first_span) / core_period_ns
                                              / real'(rounds - first_rounds)));
        end
      end
      default: ;
    endcase
    previous_computed = computed;
    expect_index += 4;
  endtask

  function automatic int record_words(int index);
    return 3 + 3 * (1 << int'(expect_mem[index][58:57]));
  endfunction

  // Beams are matched by slot: an expected slot that the walk skips is
  // reported missing, and a slot that is not expected is reported extra.
  task automatic take_beat(input logic [63:0] beat, input logic last);
    if (!in_walk) begin
      in_walk = 1'b1;
      if (walks_done < WALKS) begin
        walk_start[walks_done] = now_ns();
      end
    end

    if (beam_open || skip_b) begin
      if (beat[63:62] != 2'd3 || last) begin
        fail($sformatf("walk %0d: beat after beat A has type %0d, tlast %0d", walks_done, beat[63:62], last));
        if (beam_open) begin
          expect_index += record_words(expect_index);
        end
      end else if (beam_open) begin
        check_beam(beat_a, beat);
      end
      beam_open = 1'b0;
      skip_b = 1'b0;
      return;
    end

    if (beat[63:62] == 2'd2 && !last) begin
      while (expect_mem[expect_index][63:60] == 4'hB && expect_mem[expect_index][56:50] < beat[61:55]) begin
        fail($sformatf("walk %0d: no beam in slot %0d (carrier %0d cell %0d SSB %0d N_ID %0d)",
                       walks_done, expect_mem[expect_index][56:50], expect_mem[expect_index][49:48],
                       expect_mem[expect_index][47:45], expect_mem[expect_index][44:39],
                       expect_mem[expect_index][38:29]));
        expect_index += record_words(expect_index);
      end
      if (expect_mem[expect_index][63:60] == 4'hB && expect_mem[expect_index][56:50] == beat[61:55]) begin
        beat_a = beat;
        beam_open = 1'b1;
      end else begin
        fail($sformatf("walk %0d: beam not expected in slot %0d (carrier %0d cell %0d SSB %0d N_ID %0d)",
                       walks_done, beat[61:55], beat[54:53], beat[52:50], beat[49:44], beat[43:34]));
        skip_b = 1'b1;
      end
    end else if (beat[63:62] == 2'd1 && last) begin
      while (expect_mem[expect_index][63:60] == 4'hB) begin
        fail($sformatf("walk %0d: no beam in slot %0d (carrier %0d cell %0d SSB %0d N_ID %0d)",
                       walks_done, expect_mem[expect_index][56:50], expect_mem[expect_index][49:48],
                       expect_mem[expect_index][47:45], expect_mem[expect_index][44:39],
                       expect_mem[expect_index][38:29]));
        expect_index += record_words(expect_index);
      end
      if (expect_mem[expect_index][63:60] == 4'h5) begin
        check_status(beat);
      end else begin
        fail($sformatf("status beat %h after the last expected walk", beat));
      end
      in_walk = 1'b0;
      walks_done++;
    end else begin
      fail($sformatf("walk %0d: beat %h of type %0d with tlast %0d", walks_done, beat, beat[63:62], last));
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_cycles++;
      if (reset_cycles > 2 && rpt_tvalid === 1'b1) begin
        fail("rpt_tvalid high during core reset");
      end
      held_valid = 1'b0;
      beam_open = 1'b0;
      skip_b = 1'b0;
    end else begin
      reset_cycles = 0;
      if ($isunknown(rpt_tvalid)) begin
        fail("rpt_tvalid unknown");
      end
      if (held_valid && (rpt_tvalid !== 1'b1 || rpt_tdata !== held_data || rpt_tlast !== held_last)) begin
        fail($sformatf("beat changed while stalled: %h to %h, valid %b", held_data, rpt_tdata, rpt_tvalid));
      end
      if (rpt_tvalid === 1'b1 && rpt_tready) begin
        if ($isunknown({rpt_tdata, rpt_tlast})) begin
          fail($sformatf("unknown bits in beat %h, tlast %b", rpt_tdata, rpt_tlast));
        end
        take_beat(rpt_tdata, rpt_tlast);
      end
      held_valid = rpt_tvalid === 1'b1 && !rpt_tready;
      held_data = rpt_tdata;
      held_last = rpt_tlast;
    end
    if (scan_out !== 80'd0) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // Walk waits
  // --------------------------------------------------------------------------

  task automatic wait_walks(input logic [127:0] command);
    int  walks;
    real deadline;
    real latency_ns;
    walks = int'(command[15:0]);
    deadline = now_ns() + real'(command[47:16]) * 1000.0;
    latency_ns = real'(command[63:48]) * 10.0;
    while (walks_done < walks) begin
      @(rx_slot);
      if (now_ns() > deadline) begin
        finish_run($sformatf("walk %0d not complete after %0d us", walks_done, command[47:16]));
      end
    end
    if (latency_ns > 0.0 && walks <= WALKS) begin
      if (walk_start[walks - 1] - mark_time > latency_ns) begin
        fail($sformatf("walk %0d began %0.0f ns after the first beat of the next burst, limit %0.0f ns",
                       walks - 1, walk_start[walks - 1] - mark_time, latency_ns));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    logic [127:0] command;
    int           pc;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    void'($value$plusargs("lanes=%d", lanes));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2545_f491;
    end
    $readmemh({"tests/cases/", test_name, "/wave.hex"}, wave_mem);
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_mem);
    if (stim_mem[0][127:120] != 8'h0E) begin
      $display("BENCH FAIL: no stimulus for run %s", test_name);
      $finish;
    end
    expected_walks = int'(stim_mem[0][15:0]);
    watchdog_ns = real'(stim_mem[0][47:16]) * 1000.0;
    for (int g = 0; g < GROUPS; g++) begin
      group_choice[g] = 2'd2;
    end
    -> files_loaded;
    $display("run %s: %0d walks, clk_core %0.4f ns, clk_rx %0.4f ns", test_name, expected_walks,
             core_period_ns, rx_period_ns);

    idle(10);
    slot_release_rx = 1'b1;
    @(posedge clk_core);
    #(READY_NS * 1ns);
    rst_core_n = 1'b1;
    idle(4);

    pc = 1;
    forever begin
      command = stim_mem[pc];
      pc++;
      case (command[127:120])
        8'h01: send_carrier_port(command);
        8'h02: present(command[63:0], 16'h0001);
        8'h03: idle(longint'(command[31:0]));
        8'h04: wait_walks(command);
        8'h05: begin
          ready_mode = int'(command[7:0]);
          ready_low_max = int'(command[31:16]);
          ready_high_max = int'(command[47:32]);
        end
        8'h07: standalone_reset(int'(command[35:32]), int'(command[31:0]));
        8'h0F: break;
        default: finish_run($sformatf("stimulus word %0d unknown: %h", pc - 1, command));
      endcase
    end

    ready_mode = 0;
    while (walks_done < expected_walks) begin
      @(rx_slot);
    end
    idle(2000);
    if (in_walk || expect_mem[expect_index][63:60] != 4'hE) begin
      fail($sformatf("%0d of %0d walks complete", walks_done, expected_walks));
    end
    if (figure_burst_drops >= 0) begin
      $display("FIGURE burst_drops %0d", figure_burst_drops);
    end
    if (figure_profile_cycles >= 0) begin
      $display("FIGURE profile_cycles %0d", figure_profile_cycles);
    end
    finish_run("");
  end

  initial begin
    @(files_loaded);
    #(watchdog_ns * 1ns);
    finish_run($sformatf("watchdog at %0.0f us, %0d of %0d walks", watchdog_ns / 1000.0,
                         walks_done, expected_walks));
  end

endmodule
