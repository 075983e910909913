// ============================================================================
// tb_report.sv : report walks against the Python moments and beats
// ============================================================================
module tb_report;

  localparam int WALKS = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   rel_threshold = '0;
  logic         snap_req_tgl;
  logic         snap_ack_tgl = 1'b0;
  logic [15:0]  snap_received = 16'h1234;
  logic [15:0]  snap_dropped = 16'h0040;
  logic         cp_drop = 1'b0;
  logic [1:0]   sat_inc = '0;
  logic         profile_done = 1'b0;
  logic         walk_start = 1'b0;
  logic         walk_ready;
  logic         walk_done;
  logic         slot_request;
  logic [6:0]   slot_index;
  logic         slot_reply = 1'b0;
  logic         slot_holds = 1'b0;
  logic [10:0]  slot_beam = '0;
  logic [9:0]   slot_nid = '0;
  logic [9:0]   slot_rsrp = '0;
  logic [9:0]   slot_noise = '0;
  logic [7:0]   slot_origin = '0;
  logic         readout_valid;
  logic         readout_ready = 1'b0;
  logic         readout_keep;
  logic         lock_valid;
  logic [6:0]   lock_slot;
  logic [6:0]   readout_slot;
  logic [2:0]   readout_word;
  logic         readout_data_valid = 1'b0;
  logic [255:0] readout_data = '0;
  logic [63:0]  rpt_tdata;
  logic         rpt_tvalid;
  logic         rpt_tlast;
  logic         rpt_tready = 1'b0;

  always #1 clk = !clk;

  report dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0]  slots    [WALKS*128];
  logic [255:0] profiles [WALKS*128*8];
  logic [63:0]  expected [WALKS*256];
  logic [23:0]  walks    [WALKS];

  int     walk = 0;
  int     errors = 0;
  int     beats_seen = 0;
  longint cycle = 0;
  longint walk_begin = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Slot service, answered a few cycles after each request
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    slot_reply <= 1'b0;
    if (slot_request) begin
      logic [63:0] info;
      repeat ($urandom_range(1, 6)) @(posedge clk);
      info = slots[walk*128 + int'(slot_index)];
      slot_reply  <= 1'b1;
      slot_holds  <= info[49];
      slot_beam   <= info[48:38];
      slot_nid    <= info[37:28];
      slot_rsrp   <= info[27:18];
      slot_noise  <= info[17:8];
      slot_origin <= info[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Profile store, reads with the loop latency, random stalls, and a return
  // register that holds until the next read
  // --------------------------------------------------------------------------

  logic [255:0] pipe_data [3];
  logic [2:0]   pipe_valid = '0;

  always @(posedge clk) begin
    readout_ready <= $urandom_range(0, 3) != 0;
    pipe_valid    <= {pipe_valid[1:0], readout_valid && readout_ready};
    pipe_data[0]  <= profiles[(walk*128 + int'(readout_slot))*8 + int'(readout_word)];
    pipe_data[1]  <= pipe_data[0];
    pipe_data[2]  <= pipe_data[1];
    readout_data_valid <= pipe_valid[2];
    if (pipe_valid[2]) begin
      readout_data <= pipe_data[2];
    end
  end

  // rx side of the snapshot: acknowledge after a few of its own cycles
  always @(posedge clk) begin
    if (snap_ack_tgl != snap_req_tgl) begin
      repeat (7) @(posedge clk);
      snap_ack_tgl <= snap_req_tgl;
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  int          beat_index = 0;
  logic [15:0] drops = 0;
  logic [15:0] profiles_done = 0;
  logic [13:0] saturated = 0;
  logic        walk_closed = 1'b0;

  always @(posedge clk) begin
    rpt_tready <= $urandom_range(0, 4) != 0;
  end

  // Beats must hold while stalled
  logic [63:0] held_data;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held_valid && (!rpt_tvalid || rpt_tdata !== held_data)) begin
      $display("FAIL beat changed while stalled");
      errors++;
    end
    held_valid <= rpt_tvalid && !rpt_tready;
    held_data  <= rpt_tdata;
    if (rpt_tvalid && rpt_tready) begin
      beats_seen++;
      if (rpt_tlast) begin
        logic [63:0] status;
        status = {2'd1, snap_received, snap_dropped + drops, profiles_done, saturated};
        if (beat_index != int'(walks[walk][15:0])) begin
          $display("FAIL walk %0d: %0d beam beats, expected %0d", walk, beat_index, walks[walk][15:0]);
          errors++;
        end
        if (rpt_tdata !== status) begin
          $display("FAIL walk %0d status %h expected %h", walk, rpt_tdata, status);
          errors++;
        end
        walk_closed <= 1'b1;
      end else begin
        if (rpt_tdata !== expected[walk*256 + beat_index]) begin
          $display("FAIL walk %0d beat %0d: %h expected %h", walk, beat_index, rpt_tdata,
                   expected[walk*256 + beat_index]);
          errors++;
        end
        beat_index++;
      end
    end
  end

  initial begin
    $readmemh("report_slots.hex", slots);
    $readmemh("report_profiles.hex", profiles);
    $readmemh("report_expected.hex", expected);
    $readmemh("report_walks.hex", walks);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Counter traffic, with the saturation count driven past its limit
    for (int index = 0; index < 9000; index++) begin
      cp_drop      <= index % 97 == 0;
      profile_done <= index % 3 == 0;
      sat_inc      <= 2'd2;
      @(posedge clk);
    end
    cp_drop      <= 1'b0;
    profile_done <= 1'b0;
    sat_inc      <= 2'd0;
    drops         = 16'(93);
    profiles_done = 16'(3000);
    saturated     = 14'h3FFF;
    @(posedge clk);

    for (walk = 0; walk < WALKS; walk++) begin
      beat_index    = 0;
      rel_threshold <= 4'(walks[walk][19:16]);
      while (!walk_ready) @(posedge clk);
      walk_start  <= 1'b1;
      walk_closed <= 1'b0;
      walk_begin  = cycle;
      @(posedge clk);
      walk_start <= 1'b0;
      @(posedge clk);
      rel_threshold <= 4'd9;
      while (!walk_closed) @(posedge clk);
      $display("walk %0d: %0d beam beats, rel_threshold %0d, %0d cycles", walk, beat_index,
               walks[walk][19:16], cycle - walk_begin);
    end

    if (errors == 0) begin
      $display("PASS report: %0d beats checked over %0d walks", beats_seen, WALKS);
    end else begin
      $display("FAIL report: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL report: watchdog");
    $finish;
  end

endmodule
