// ============================================================================
// tb_backend_slots.sv : slot owner changes through tracker, accumulator, report
// ============================================================================
module tb_backend_slots;

  import ssbm_pkg::*;

  localparam int LANES = 2;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LANES-1:0]        res_valid = '0;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0]        res_last = '0;
  logic [LANES-1:0][127:0] res_data = '0;
  logic                    burst_done = 1'b0;
  logic [31:0]             cell_en = '0;
  logic [31:0][9:0]        cell_nid = '0;
  logic [31:0]             cell_changed = '0;
  logic [9:0]              det_threshold = 10'd64;
  logic [3:0]              confirm_count = 4'd2;
  logic [2:0]              filter_shift = 3'd2;
  logic [9:0]              margin = 10'd16;
  logic [3:0]              report_period = 4'd1;
  logic [3:0]              rel_threshold = 4'd15;
  logic [31:0][7:0]        cell_origin;
  logic                    profile_done;

  always #1 clk = !clk;

  // --------------------------------------------------------------------------
  // Back end
  // --------------------------------------------------------------------------

  logic         update_valid;
  logic         update_ready;
  logic         update_clear;
  logic [6:0]   update_slot;
  logic [2:0]   update_word;
  logic [255:0] update_data;
  logic         readout_valid;
  logic         readout_ready;
  logic         readout_keep;
  logic         lock_valid;
  logic [6:0]   lock_slot;
  logic [6:0]   readout_slot;
  logic [2:0]   readout_word;
  logic         readout_data_valid;
  logic [255:0] readout_data;
  logic         walk_start;
  logic         walk_ready;
  logic         walk_done;
  logic         slot_request;
  logic [6:0]   slot_index;
  logic         slot_reply;
  logic         slot_holds;
  logic [10:0]  slot_beam;
  logic [9:0]   slot_nid;
  logic [9:0]   slot_rsrp;
  logic [9:0]   slot_noise;
  logic [7:0]   slot_origin;
  logic         snap_req_tgl;
  logic         snap_ack_tgl = 1'b0;
  logic [63:0]  rpt_tdata;
  logic         rpt_tvalid;
  logic         rpt_tlast;
  logic         rpt_tready = 1'b1;

  beam_tracker #(.LANES(LANES)) u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .burst_done      (burst_done),
    .cell_en         (cell_en),
    .cell_nid        (cell_nid),
    .cell_changed    (cell_changed),
    .det_threshold   (det_threshold),
    .confirm_count   (confirm_count),
    .filter_shift    (filter_shift),
    .margin          (margin),
    .report_period   (report_period),
    .cell_origin     (cell_origin),
    .profile_done    (profile_done),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_clear    (update_clear),
    .update_slot     (update_slot),
    .update_word     (update_word),
    .update_data     (update_data),
    .walk_start      (walk_start),
    .walk_ready      (walk_ready),
    .walk_done       (walk_done),
    .slot_request    (slot_request),
    .slot_index      (slot_index),
    .slot_reply      (slot_reply),
    .slot_holds      (slot_holds),
    .slot_beam       (slot_beam),
    .slot_nid        (slot_nid),
    .slot_rsrp       (slot_rsrp),
    .slot_noise      (slot_noise),
    .slot_origin     (slot_origin)
  );

  profile_accum u_accum (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_clear       (update_clear),
    .update_slot        (update_slot),
    .update_word        (update_word),
    .update_data        (update_data),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .readout_keep       (readout_keep),
    .readout_slot       (readout_slot),
    .readout_word       (readout_word),
    .lock_valid         (lock_valid),
    .lock_slot          (lock_slot),
    .readout_data_valid (readout_data_valid),
    .readout_data       (readout_data)
  );

  report u_report (
    .clk                (clk),
    .rst_n              (rst_n),
    .rel_threshold      (rel_threshold),
    .snap_req_tgl       (snap_req_tgl),
    .snap_ack_tgl       (snap_ack_tgl),
    .snap_received      (16'd0),
    .snap_dropped       (16'd0),
    .cp_drop            (1'b0),
    .sat_inc            (2'd0),
    .profile_done       (profile_done),
    .walk_start         (walk_start),
    .walk_ready         (walk_ready),
    .walk_done          (walk_done),
    .slot_request       (slot_request),
    .slot_index         (slot_index),
    .slot_reply         (slot_reply),
    .slot_holds         (slot_holds),
    .slot_beam          (slot_beam),
    .slot_nid           (slot_nid),
    .slot_rsrp          (slot_rsrp),
    .slot_noise         (slot_noise),
    .slot_origin        (slot_origin),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .readout_keep       (readout_keep),
    .readout_slot       (readout_slot),
    .readout_word       (readout_word),
    .lock_valid         (lock_valid),
    .lock_slot          (lock_slot),
    .readout_data_valid (readout_data_valid),
    .readout_data       (readout_data),
    .rpt_tdata          (rpt_tdata),
    .rpt_tvalid         (rpt_tvalid),
    .rpt_tlast          (rpt_tlast),
    .rpt_tready         (rpt_tready)
  );

  always @(posedge clk) begin
    if (snap_ack_tgl != snap_req_tgl) begin
      repeat (5) @(posedge clk);
      snap_ack_tgl <= snap_req_tgl;
    end
  end

  // --------------------------------------------------------------------------
  // Lane model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [10:0] beam;
    logic [9:0]  n_id;
    logic [9:0]  rsrp;
    logic [9:0]  noise;
    logic [5:0]  bin_exp;
    logic [15:0] power [64];
  } result_t;

  result_t queue [LANES][$];
  int      errors = 0;
  longint  cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      forever begin
        result_t      result;
        lane_result_t header;
        @(negedge clk);
        if (queue[lane].size() != 0) begin
          result = queue[lane].pop_front();
          header = '0;
          header.hdr.carrier    = result.beam[10:9];
          header.hdr.burst_pos  = result.beam[5:3];
          header.cell_index     = result.beam[8:6];
          header.hyp            = result.beam[2:0];
          header.n_id           = result.n_id;
          header.origin         = cell_origin[result.beam[10:6]];
          header.rsrp           = result.rsrp;
          header.noise          = result.noise;
          header.bin_exp        = result.bin_exp;
          for (int beat = 0; beat <= 8; beat++) begin
            res_valid[lane] = 1'b1;
            res_last[lane]  = beat == 8;
            if (beat == 0) begin
              res_data[lane] = 128'(header);
            end else begin
              for (int bin = 0; bin < 8; bin++) begin
                res_data[lane][16*bin +: 16] = result.power[8*(beat-1) + bin];
              end
            end
            #0;
            while (!res_ready[lane]) @(negedge clk);
            @(negedge clk);
          end
          res_valid[lane] = 1'b0;
          res_last[lane]  = 1'b0;
        end
      end
    end
  end

  function automatic logic lanes_idle();
    return queue[0].size() == 0 && queue[1].size() == 0 && res_valid == '0;
  endfunction

  // A result of one beam, bins at 2^bin_exp / 2^12 = 1 with a marker per beam
  function automatic result_t make_result(logic [10:0] beam, logic [9:0] n_id, logic [9:0] rsrp,
                                          logic [9:0] noise, int seed);
    result_t result;
    result.beam    = beam;
    result.n_id    = n_id;
    result.rsrp    = rsrp;
    result.noise   = noise;
    result.bin_exp = 6'd12;
    for (int bin = 0; bin < 64; bin++) begin
      result.power[bin] = 16'((seed * 7 + bin * 13) % 251 + 1);
    end
    return result;
  endfunction

  task automatic send(input int lane, input result_t result);
    queue[lane].push_back(result);
  endtask

  task automatic end_burst();
    while (!lanes_idle()) @(negedge clk);
    repeat (3) @(negedge clk);
    burst_done = 1'b1;
    @(negedge clk);
    burst_done = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Report capture
  // --------------------------------------------------------------------------

  logic [63:0] report_beats [$];
  int          reports_closed = 0;

  always @(posedge clk) begin
    if (rpt_tvalid && rpt_tready) begin
      report_beats.push_back(rpt_tdata);
      if (rpt_tlast) begin
        reports_closed <= reports_closed + 1;
      end
    end
  end

  task automatic wait_report(input int count);
    while (reports_closed < count) @(negedge clk);
  endtask

  // Beat A of a slot in the last closed report, or zero when absent
  function automatic int find_slot(input int slot);
    for (int index = 0; index < report_beats.size(); index++) begin
      if (report_beats[index][63:62] == 2'd2 && int'(report_beats[index][61:55]) == slot) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int beams_in_report();
    int count = 0;
    for (int index = 0; index < report_beats.size(); index++) begin
      if (report_beats[index][63:62] == 2'd2) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  // Expected beats of one slot from a summed profile
  task automatic check_slot(input int slot, input logic [10:0] beam, input logic [9:0] n_id,
                            input logic [9:0] rsrp, input logic [9:0] noise,
                            input longint profile [64], input string what);
    int          index;
    longint      m0;
    longint      m1;
    longint      m2;
    longint      peak;
    int          counted;
    logic [63:0] beat_a;
    logic [63:0] beat_b;
    logic [29:0] mean;
    index = find_slot(slot);
    check(index >= 0, {what, ": slot missing"});
    if (index < 0) return;
    peak = 0;
    for (int bin = 0; bin < 64; bin++) begin
      if (profile[bin] > peak) peak = profile[bin];
    end
    m0 = 0;
    m1 = 0;
    m2 = 0;
    counted = 0;
    for (int bin = 0; bin < 64; bin++) begin
      if (profile[bin] >= (peak >> rel_threshold)) begin
        m0 += profile[bin];
        m1 += bin * profile[bin];
        m2 += bin * bin * profile[bin];
        counted++;
      end
    end
    beat_a = {2'd2, 7'(slot), beam, n_id, rsrp, noise, 7'(counted), 6'd0, m0 == 0};
    mean   = (m0 == 0) ? 30'd0 : 30'((m1 * 65536) / m0 - 8 * 65536);
    if (report_beats[index] !== beat_a) begin
      $display("FAIL %s: beat A %h expected %h", what, report_beats[index], beat_a);
      errors++;
    end
    beat_b = report_beats[index + 1];
    if (beat_b[63:32] !== {2'd3, mean}) begin
      $display("FAIL %s: mean %h expected %h", what, beat_b[61:32], mean);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  localparam logic [10:0] BEAM_A = {2'd0, 3'd0, 3'd0, 3'd1};
  localparam logic [10:0] BEAM_B = {2'd0, 3'd1, 3'd0, 3'd2};

  longint expected_profile [64];
  int     reports = 0;

  task automatic start_up();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
  endtask

  // Reports close before the slot reassignment ends, and results sent before
  // it ends may find their slot not yet open
  task automatic next_report();
    reports++;
    wait_report(reports);
    repeat (4) @(negedge clk);
    while (int'(u_tracker.slot_state) != 0) @(negedge clk);
  endtask

  task automatic owner_change();
    result_t result;
    logic [9:0] filtered;

    cell_en       = 32'h0000_00FF;
    for (int index = 0; index < 8; index++) begin
      cell_nid[index] = 10'(100 + index);
    end

    // Bursts 1 and 2 confirm A, which takes slot 0 at the second boundary
    for (int burst = 0; burst < 2; burst++) begin
      send(0, make_result(BEAM_A, 10'd100, 10'd400, 10'd200, burst));
      send(1, make_result(BEAM_A, 10'd100, 10'd410, 10'd200, burst + 10));
      end_burst();
      report_beats.delete();
      next_report();
      check(beams_in_report() == 0, "no slot before the second boundary");
    end

    // Burst 3: A adds to slot 0, B is seen once
    for (int bin = 0; bin < 64; bin++) expected_profile[bin] = 0;
    for (int index = 0; index < 3; index++) begin
      result = make_result(BEAM_A, 10'd100, 10'd400, 10'd190 + 10'(index), 20 + index);
      send(index % 2, result);
      for (int bin = 0; bin < 64; bin++) expected_profile[bin] += result.power[bin];
    end
    send(1, make_result(BEAM_B, 10'd101, 10'd500, 10'd150, 30));
    end_burst();
    report_beats.delete();
    next_report();
    check(beams_in_report() == 1, "burst 3 reports A alone");
    check_slot(0, BEAM_A, 10'd100, 10'd407, 10'd192, expected_profile, "burst 3 slot 0");

    // Burst 4: only B, so A loses its slot and B takes it
    send(0, make_result(BEAM_B, 10'd101, 10'd520, 10'd150, 40));
    end_burst();
    report_beats.delete();

    // Late results of A after slot 0 has been reported, through the owner change
    while (find_slot(0) < 0 || find_slot(0) + 1 >= report_beats.size()) @(negedge clk);
    for (int index = 0; index < 24; index++) begin
      send(index % 2, make_result(BEAM_A, 10'd100, 10'd400, 10'd180, 50 + index));
    end
    next_report();
    for (int bin = 0; bin < 64; bin++) expected_profile[bin] = 0;
    check(beams_in_report() == 1, "burst 4 reports A alone");
    check_slot(0, BEAM_A, 10'd100, 10'd407, 10'd192, expected_profile, "burst 4 slot 0 empty");
    while (!lanes_idle()) @(negedge clk);
    repeat (200) @(negedge clk);

    // Burst 5: B adds to slot 0, A keeps arriving
    for (int index = 0; index < 4; index++) begin
      result = make_result(BEAM_B, 10'd101, 10'd540, 10'd140 + 10'(index), 60 + index);
      send(0, result);
      for (int bin = 0; bin < 64; bin++) expected_profile[bin] += result.power[bin];
      send(1, make_result(BEAM_A, 10'd100, 10'd400, 10'd180, 70 + index));
    end
    end_burst();
    report_beats.delete();
    next_report();
    filtered = 10'd505 + 10'((540 - 505) >> 2);
    check(beams_in_report() == 1, "burst 5 reports B alone");
    check_slot(0, BEAM_B, 10'd101, filtered, 10'd143, expected_profile, "burst 5 slot 0 holds B only");
  endtask

  // 128 holders, a beam within the margin that must not displace, and one
  // well above it that takes the weakest holder's slot
  task automatic displacement();
    logic [10:0] weak_candidate;
    logic [10:0] strong_candidate;

    cell_en = 32'h0000_00FF;
    weak_candidate   = {2'd0, 3'd7, 3'd7, 3'd0};
    strong_candidate = {2'd0, 3'd7, 3'd7, 3'd1};

    for (int burst = 0; burst < 4; burst++) begin
      for (int holder = 0; holder < 128; holder++) begin
        logic [10:0] beam;
        beam = 11'(holder);
        send(holder % 2, make_result(beam, 10'(100 + holder / 64), 10'(300 + holder), 10'd100, holder));
      end
      if (burst >= 2) begin
        send(0, make_result(weak_candidate, 10'd107, 10'd310, 10'd100, 5));
        send(1, make_result(strong_candidate, 10'd107, 10'd500, 10'd100, 6));
      end
      end_burst();
      report_beats.delete();
      next_report();
      $display("displacement burst %0d: %0d beams reported", burst, beams_in_report());
    end

    // The holders took slots 0 to 127 in beam order at the second boundary,
    // and the strong candidate replaced holder 0 at the fourth
    send(0, make_result(strong_candidate, 10'd107, 10'd500, 10'd100, 9));
    end_burst();
    report_beats.delete();
    next_report();
    check(beams_in_report() == 128, "all slots held");
    check(find_slot(0) >= 0 && report_beats[find_slot(0)][54:44] == strong_candidate,
          "strong candidate holds slot 0");
    for (int slot = 1; slot < 128; slot++) begin
      if (find_slot(slot) < 0 || report_beats[find_slot(slot)][54:44] != 11'(slot)) begin
        $display("FAIL slot %0d holder changed", slot);
        errors++;
      end
    end
  endtask

  initial begin
    start_up();
    owner_change();
    reports = 0;
    reports_closed = 0;
    start_up();
    displacement();
    if (errors == 0) begin
      $display("PASS backend slots: owner change and displacement, %0d cycles", cycle);
    end else begin
      $display("FAIL backend slots: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL backend slots: watchdog");
    $finish;
  end

endmodule
