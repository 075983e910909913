// ============================================================================
// beam_tracker.sv : SSB index, confirmation, beam RSRP and profile slots
// ============================================================================
module beam_tracker
  import ssbm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        res_valid,
  output logic [LANES-1:0]        res_ready,
  input  logic [LANES-1:0]        res_last,
  input  logic [LANES-1:0][127:0] res_data,

  input  logic                    burst_done,

  input  logic [31:0]             cell_en,
  input  logic [31:0][9:0]        cell_nid,
  input  logic [31:0]             cell_changed,
  input  logic [9:0]              det_threshold,
  input  logic [3:0]              confirm_count,
  input  logic [2:0]              filter_shift,
  input  logic [9:0]              margin,
  input  logic [3:0]              report_period,

  output logic [31:0][7:0]        cell_origin,
  output logic                    profile_done,

  output logic                    update_valid,
  input  logic                    update_ready,
  output logic                    update_clear,
  output logic [6:0]              update_slot,
  output logic [2:0]              update_word,
  output logic [255:0]            update_data,

  output logic                    walk_start,
  input  logic                    walk_ready,
  input  logic                    walk_done,
  input  logic                    slot_request,
  input  logic [6:0]              slot_index,
  output logic                    slot_reply,
  output logic                    slot_holds,
  output logic [10:0]             slot_beam,
  output logic [9:0]              slot_nid,
  output logic [9:0]              slot_rsrp,
  output logic [9:0]              slot_noise,
  output logic [7:0]              slot_origin,

  input  logic                    lock_valid,
  input  logic [6:0]              lock_slot
);

  // Beam-table operations
  localparam logic [2:0] BEAM_READ    = 3'd0;
  localparam logic [2:0] BEAM_MERGE   = 3'd1;
  localparam logic [2:0] BEAM_SETSLOT = 3'd2;
  localparam logic [2:0] BEAM_AGE     = 3'd3;
  localparam logic [2:0] BEAM_CLEAR   = 3'd4;

  // Beam-table requesters, highest priority first
  localparam logic [1:0] SOURCE_CLEAR  = 2'd0;
  localparam logic [1:0] SOURCE_SWEEP  = 2'd1;
  localparam logic [1:0] SOURCE_SLOT   = 2'd2;
  localparam logic [1:0] SOURCE_RESULT = 2'd3;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // ==========================================================================
  // Beam table and its arbiter
  // ==========================================================================

  logic         table_sweeping;
  logic         table_valid;
  logic         table_ready;
  logic [2:0]   table_operation;
  logic [7:0]   table_word;
  logic [2:0]   table_entry;
  logic [9:0]   table_operand;
  logic [1:0]   table_source;
  logic         done_valid;
  logic [2:0]   done_operation;
  logic [2:0]   done_entry;
  logic [1:0]   done_source;
  logic [255:0] done_data;

  logic         clear_request;
  logic [7:0]   clear_table_word;
  logic         sweep_request;
  logic [7:0]   sweep_word;
  logic         slot_table_request;
  logic [2:0]   slot_table_operation;
  logic [7:0]   slot_table_word;
  logic [2:0]   slot_table_entry;
  logic [9:0]   slot_table_operand;
  logic         result_table_request;
  logic [2:0]   result_table_operation;
  logic [7:0]   result_table_word;
  logic [2:0]   result_table_entry;
  logic [9:0]   result_table_operand;

  logic         clear_grant;
  logic         sweep_grant;
  logic         slot_table_grant;
  logic         result_table_grant;

  always_comb begin
    table_valid     = 1'b1;
    table_operation = result_table_operation;
    table_word      = result_table_word;
    table_entry     = result_table_entry;
    table_operand   = result_table_operand;
    table_source    = SOURCE_RESULT;
    if (clear_request) begin
      table_operation = BEAM_CLEAR;
      table_word      = clear_table_word;
      table_entry     = 3'd0;
      table_operand   = 10'd0;
      table_source    = SOURCE_CLEAR;
    end else if (sweep_request) begin
      table_operation = BEAM_AGE;
      table_word      = sweep_word;
      table_entry     = 3'd0;
      table_operand   = 10'd0;
      table_source    = SOURCE_SWEEP;
    end else if (slot_table_request) begin
      table_operation = slot_table_operation;
      table_word      = slot_table_word;
      table_entry     = slot_table_entry;
      table_operand   = slot_table_operand;
      table_source    = SOURCE_SLOT;
    end else if (!result_table_request) begin
      table_valid     = 1'b0;
    end
  end

  assign clear_grant        = table_ready && clear_request;
  assign sweep_grant        = table_ready && table_source == SOURCE_SWEEP && sweep_request;
  assign slot_table_grant   = table_ready && table_source == SOURCE_SLOT && slot_table_request;
  assign result_table_grant = table_ready && table_source == SOURCE_RESULT && result_table_request;

  beam_table u_table (
    .clk               (clk),
    .reset             (reset),
    .sweeping          (table_sweeping),
    .request_valid     (table_valid),
    .request_ready     (table_ready),
    .request_operation (table_operation),
    .request_word      (table_word),
    .request_entry     (table_entry),
    .request_operand   (table_operand),
    .request_source    (table_source),
    .done_valid        (done_valid),
    .done_operation    (done_operation),
    .done_word         (),
    .done_entry        (done_entry),
    .done_source       (done_source),
    .done_data         (done_data)
  );

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [127:0]       slot_valid;
  logic [127:0][10:0] slot_owner;
  logic [127:0][9:0]  slot_last_noise;
  logic               slot_changing;

  // Write requests
  logic               assign_write;
  logic [6:0]         assign_target;
  logic               open_write;
  logic               free_write;
  logic               mark_step;
  logic               free_marked;
  logic [127:0]       slot_marked;
  logic               cell_free;
  logic [4:0]         cell_free_index;
  logic               assign_now;
  logic [6:0]         assign_target_now;
  logic               noise_now;
  logic [127:0]       entry_write_n;
  logic [7:0][10:0]   entry_owner;
  logic [7:0][9:0]    entry_noise;
  logic [127:0]       slot_waiting;
  logic [11:0]        pace_beam;
  logic [2:0]         pace_step;
  logic               pace_done;
  logic               search_begin;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset) begin
        slot_valid[slot] <= 1'b0;
      end else if (assign_write && assign_target == 7'(slot)) begin
        slot_valid[slot] <= 1'b1;
      end else if (cell_free && slot_owner[slot][10:6] == cell_free_index) begin
        slot_valid[slot] <= 1'b0;
      end else if (free_marked && slot_marked[slot]) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // Holders found unconfirmed at a boundary, freed together after its walk.
  // The marking pass visits every slot in order, so its marks are shifted in
  // and slot 0's ends in bit 0 after the last step.
  always_ff @(posedge clk) begin
    if (mark_step) begin
      slot_marked <= {free_write, slot_marked[127:1]};
    end
  end

  // Only the slot of an owner change is valid and not open, from the owner
  // write to the end of its clear
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_changing <= 1'b0;
    end else if (assign_write) begin
      slot_changing <= 1'b1;
    end else if (open_write) begin
      slot_changing <= 1'b0;
    end
  end

  // Owner and noise are stored inverted. They take the inverted outputs of
  // the write data, and the read port takes theirs.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        entry_clock;
    logic [10:0] owner_n;
    logic [9:0]  noise_n;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (~entry_write_n[slot]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      owner_n <= ~entry_owner[slot / 16];
      noise_n <= ~entry_noise[slot / 16];
    end

    assign slot_owner[slot]      = ~owner_n;
    assign slot_last_noise[slot] = ~noise_n;
  end

  // One read port, shared by the two engines, the result engine first. An
  // access is accepted when the port is free and its data is valid in the
  // cycle of its done pulse, two cycles later.
  logic       port_busy;
  logic       port_phase;
  logic       port_for_result;
  logic [6:0] port_index;
  logic       slot_port_request;
  logic [6:0] slot_port_index;
  logic       slot_port_done;
  logic       result_port_request;
  logic [6:0] result_port_index;
  logic       result_port_done;
  logic       slot_port_accept;
  logic       result_port_accept;
  logic       read_valid;
  logic       read_open;
  logic       read_waiting;
  logic [10:0] read_owner;
  logic [9:0]  read_noise;

  assign result_port_accept = !port_busy && result_port_request;
  assign slot_port_accept   = !port_busy && !result_port_request && slot_port_request;
  assign slot_port_done     = port_busy && port_phase && !port_for_result;
  assign result_port_done   = port_busy && port_phase && port_for_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_busy <= 1'b0;
    end else if (result_port_accept || slot_port_accept) begin
      port_busy  <= 1'b1;
      port_phase <= 1'b0;
    end else if (port_busy && port_phase) begin
      port_busy <= 1'b0;
    end else begin
      port_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_port_accept) begin
      port_index      <= result_port_index;
      port_for_result <= 1'b1;
    end else if (slot_port_accept) begin
      port_index      <= slot_port_index;
      port_for_result <= 1'b0;
    end
    read_valid   <= slot_valid[port_index];
    read_open    <= !(slot_changing && port_index == assign_target);
    read_waiting <= slot_waiting[port_index];
    read_owner   <= slot_owner[port_index];
    read_noise   <= slot_last_noise[port_index];
  end

  // Lowest free slot
  logic       free_any;
  logic [6:0] free_lowest;

  always_ff @(posedge clk) begin
    free_any    <= 1'b0;
    free_lowest <= 7'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_any    <= 1'b1;
        free_lowest <= 7'(slot);
      end
    end
  end

  // ==========================================================================
  // Cell clear
  // ==========================================================================

  logic [31:0] clear_pending;
  logic        clear_active;
  logic [4:0]  clear_cell;
  logic [2:0]  clear_word;
  logic [4:0]  clear_lowest;
  logic [31:0] clear_finished;

  always_comb begin
    clear_lowest = 5'd0;
    for (int c = 31; c >= 0; c--) begin
      if (clear_pending[c]) begin
        clear_lowest = 5'(c);
      end
    end
  end

  assign clear_request    = clear_active;
  assign clear_table_word = {clear_cell, clear_word};
  assign clear_finished   = (clear_grant && clear_word == 3'd7) ? (32'd1 << clear_cell) : 32'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 32'd0;
      clear_active  <= 1'b0;
      cell_free     <= 1'b0;
    end else begin
      clear_pending <= (clear_pending & ~clear_finished) | cell_changed;
      cell_free     <= 1'b0;
      if (!clear_active && clear_pending != 32'd0) begin
        clear_active <= 1'b1;
        cell_free    <= 1'b1;
      end else if (clear_grant && clear_word == 3'd7) begin
        clear_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_active) begin
      clear_cell <= clear_lowest;
      clear_word <= 3'd0;
    end else if (clear_grant) begin
      clear_word <= clear_word + 3'd1;
    end
  end

  assign cell_free_index = clear_cell;

  // ==========================================================================
  // Burst sweep and report boundary
  // ==========================================================================

  typedef enum logic [4:0] {
    SLOT_IDLE,
    SERVE,
    SERVE_LOOK,
    SERVE_READ,
    START,
    FREE_LOOK,
    FREE_READ,
    CAND_READ,
    CAND_WAIT,
    CAND_LOOK,
    CAND_CHECK,
    SEARCH_LOOK,
    SEARCH_READ,
    ASSIGN_SET,
    ASSIGN_WAIT,
    ASSIGN_CLEAR
  } slot_state_t;

  slot_state_t slot_state;
  logic        result_idle;
  logic        burst_pending;
  logic        sweep_active;
  logic [3:0]  burst_count;
  logic [3:0]  period;
  logic        boundary;
  logic        closing;
  logic        report_pending;
  logic        mark_due;
  logic        mark_end;
  logic        searching;
  logic        walk_open;
  logic        walk_go;

  // A burst end is a boundary only once the last boundary's walk and slot
  // search have ended, so that a report never waits behind another walk and
  // keeps one origin. A later burst end takes the boundary instead. The
  // burst's update does not wait for the search, which reads each beam as
  // it finds it.
  assign boundary      = burst_count + 4'd1 >= period && !walk_open && !searching;
  assign searching     = slot_state == CAND_READ || slot_state == CAND_WAIT
                      || slot_state == CAND_LOOK || slot_state == CAND_CHECK
                      || slot_state == SEARCH_LOOK || slot_state == SEARCH_READ
                      || slot_state == ASSIGN_SET || slot_state == ASSIGN_WAIT
                      || slot_state == ASSIGN_CLEAR;
  assign sweep_request = sweep_active;
  assign period        = (report_period == 4'd0) ? 4'd1 : report_period;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_pending  <= 1'b0;
      sweep_active   <= 1'b0;
      sweep_word     <= 8'd0;
      burst_count    <= 4'd0;
      closing        <= 1'b0;
      report_pending <= 1'b0;
      mark_due       <= 1'b0;
    end else begin
      if (burst_done) begin
        burst_pending <= 1'b1;
        closing       <= boundary;
      end
      if (!sweep_active && burst_pending && result_idle && !mark_due && !table_sweeping) begin
        sweep_active <= 1'b1;
        sweep_word   <= 8'd0;
        if (!burst_done) begin
          burst_pending <= 1'b0;
        end
      end else if (sweep_grant) begin
        sweep_word <= sweep_word + 8'd1;
        if (sweep_word == 8'hFF) begin
          sweep_active <= 1'b0;
          if (closing) begin
            burst_count    <= 4'd0;
            report_pending <= 1'b1;
            mark_due       <= 1'b1;
          end else if (burst_count + 4'd1 < period) begin
            burst_count <= burst_count + 4'd1;
          end
        end
      end
      if (walk_go) begin
        report_pending <= 1'b0;
      end
      if (mark_end) begin
        mark_due <= 1'b0;
      end
    end
  end

  assign walk_go = report_pending && slot_state == START && walk_ready && !walk_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_start <= 1'b0;
    end else begin
      walk_start <= walk_go;
    end
  end

  // ==========================================================================
  // Delay origins
  // ==========================================================================

  logic [31:0]      earliest_valid;
  logic [31:0]      signal_seen;
  logic [31:0][8:0] earliest;
  logic [31:0][7:0] period_origin;
  logic [31:0][7:0] cell_origin_n;
  logic             earliest_write;
  logic             signal_write;
  logic [4:0]       earliest_cell;
  logic [8:0]       earliest_value;
  logic             period_clock;

  // Origins move at the burst end that closes a report period, before the
  // scheduler issues the next burst's first job, and the ones of the ended
  // period are kept for the walk. Every result of the ended period has
  // passed its first-path update by then, since the lanes are idle.
  logic origin_move;

  assign origin_move = burst_done && boundary;

  clock_gate u_period_gate (
    .clk     (clk),
    .enable  (origin_move),
    .scan_en (scan_en),
    .gclk    (period_clock)
  );

  for (genvar c = 0; c < 32; c++) begin : g_origin
    logic [7:0] moved;
    logic       hit;
    logic       signal_hit;

    assign hit        = earliest_write && earliest_cell == 5'(c);
    assign signal_hit = signal_write && earliest_cell == 5'(c);

    always_comb begin
      if ($signed(earliest[c]) > 9'sd127) begin
        moved = 8'd127;
      end else if ($signed(earliest[c]) < -9'sd128) begin
        moved = 8'h80;
      end else begin
        moved = earliest[c][7:0];
      end
    end

    // Stored inverted, so that the copy into period_origin and the port take
    // the flops' inverted outputs. A cell with a first path only in
    // undetected results has its paths in the tail, and its origin steps 64
    // bins later, modulo 256.
    always_ff @(posedge clk) begin
      if (reset) begin
        cell_origin_n[c]  <= 8'hFF;
        earliest_valid[c] <= 1'b0;
        signal_seen[c]    <= 1'b0;
      end else if (cell_changed[c]) begin
        cell_origin_n[c]  <= 8'hFF;
        earliest_valid[c] <= 1'b0;
        signal_seen[c]    <= 1'b0;
      end else if (origin_move) begin
        if (earliest_valid[c]) begin
          cell_origin_n[c] <= ~moved;
        end else if (signal_seen[c]) begin
          cell_origin_n[c][7:6] <= cell_origin_n[c][7:6] - 2'd1;
        end
        earliest_valid[c] <= hit;
        signal_seen[c]    <= signal_hit;
      end else begin
        if (hit) begin
          earliest_valid[c] <= 1'b1;
        end
        if (signal_hit) begin
          signal_seen[c] <= 1'b1;
        end
      end
    end

    assign cell_origin[c] = ~cell_origin_n[c];

    always_ff @(posedge period_clock) begin
      period_origin[c] <= cell_origin[c];
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        earliest[c] <= earliest_value;
      end
    end
  end

  // ==========================================================================
  // Slot engine: walk service, frees, candidates and owner changes
  // ==========================================================================

  logic         port_waiting;
  logic [10:0]  held_owner;
  logic [9:0]   held_noise;
  logic [6:0]   walk_slot;
  logic [7:0]   candidate_word;
  logic [2:0]   candidate_entry;
  logic [9:0]   candidate_filtered;
  logic [2:0]   candidate_run;
  logic [6:0]   candidate_slot;
  logic         candidate_stale;
  logic         stale_now;
  logic         candidate_owned;
  logic         candidate_confirmed;
  logic         candidate_wanted;
  logic         weakest_known;
  logic         weakest_found;
  logic         weakest_stale;
  logic [9:0]   weakest_filtered;
  logic [6:0]   weakest_slot;
  logic [6:0]   search_slot;
  logic [10:0]  weakest_limit;
  logic         slot_clear_request;
  logic         slot_clear_grant;
  logic [2:0]   slot_clear_word;
  logic         result_busy;
  logic [31:0]  done_entry_raw;
  logic         awaiting;
  logic         returned;
  logic         looking;
  logic         reading;
  logic [7:0]   word_seen;
  logic [7:0]   entry_rest;
  logic [2:0]   entry_next;
  logic         entry_done;
  logic         word_done;
  logic         last_candidate;
  logic         assign_take;
  logic         noise_window;

  assign done_entry_raw      = done_data[32*done_entry +: 32];
  assign stale_now           = candidate_stale || clear_pending[candidate_word[7:3]]
                            || (clear_active && clear_cell == candidate_word[7:3]);
  // A run count of 0 never confirms, so confirm_count 0 acts as 1
  assign candidate_confirmed = candidate_run != 3'd0 && {1'b0, candidate_run} >= confirm_count && !stale_now;
  assign candidate_wanted    = candidate_confirmed && !candidate_owned;
  assign weakest_limit       = {1'b0, weakest_filtered} + {1'b0, margin};
  assign entry_done          = entry_rest == 8'd0;
  assign word_done           = candidate_word == 8'hFF;
  assign last_candidate      = entry_done && word_done;

  // Only entries with a run count can be confirmed, so the search reads
  // entry 0 of every word and then only those
  always_comb begin
    entry_next = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      entry_rest[entry] = word_seen[entry] && 3'(entry) > candidate_entry;
      if (entry_rest[entry]) begin
        entry_next = 3'(entry);
      end
    end
  end

  assign assign_take         = candidate_wanted
                            && (free_any || (weakest_known && {1'b0, candidate_filtered} > weakest_limit));
  assign assign_now          = slot_state == CAND_CHECK && assign_take && !noise_window;
  assign assign_target_now   = free_any ? free_lowest : weakest_slot;

  // Slot-table reads. The walk's lookup of a slot waits while a result that
  // may add to that slot has not had its first word granted, so that an add
  // judged to come before the walk does.
  assign looking           = (slot_state == SERVE_LOOK && !walk_claimed) || slot_state == FREE_LOOK
                          || (slot_state == CAND_LOOK && candidate_confirmed) || slot_state == SEARCH_LOOK;
  assign slot_port_request = looking && !port_waiting;

  always_comb begin
    case (slot_state)
      SERVE_LOOK:  slot_port_index = slot_index;
      FREE_LOOK:   slot_port_index = walk_slot;
      CAND_LOOK:   slot_port_index = candidate_slot;
      default:     slot_port_index = search_slot;
    endcase
  end

  // Beam-table reads, each waiting for its own return
  assign reading              = slot_state == SERVE_READ || slot_state == FREE_READ
                             || slot_state == SEARCH_READ;
  assign slot_table_request   = (reading && !awaiting) || slot_state == CAND_READ || slot_state == ASSIGN_SET;
  assign mark_end             = walk_slot == 7'd127
                             && ((slot_state == FREE_LOOK && slot_port_done && !read_valid)
                                 || (slot_state == FREE_READ && awaiting && returned));
  assign slot_table_operation = (slot_state == ASSIGN_SET) ? BEAM_SETSLOT : BEAM_READ;
  assign slot_clear_request   = slot_state == ASSIGN_CLEAR;
  assign returned             = done_valid && done_source == SOURCE_SLOT && done_operation == BEAM_READ;

  always_comb begin
    slot_table_word    = held_owner[10:3];
    slot_table_entry   = held_owner[2:0];
    slot_table_operand = {3'd0, assign_target};
    if (slot_state == CAND_READ || slot_state == ASSIGN_SET) begin
      slot_table_word  = candidate_word;
      slot_table_entry = candidate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state    <= SLOT_IDLE;
      awaiting      <= 1'b0;
      port_waiting  <= 1'b0;
      slot_reply    <= 1'b0;
      assign_write  <= 1'b0;
      open_write    <= 1'b0;
      free_write    <= 1'b0;
      mark_step     <= 1'b0;
      free_marked   <= 1'b0;
      weakest_known <= 1'b0;
    end else begin
      slot_reply   <= 1'b0;
      assign_write <= 1'b0;
      open_write   <= 1'b0;
      free_write   <= 1'b0;
      mark_step    <= (slot_state == FREE_LOOK && slot_port_done && !read_valid)
                   || (slot_state == FREE_READ && awaiting && returned);
      free_marked  <= slot_state == SERVE && walk_done;
      if (assign_write || cell_free || free_marked || sweep_active) begin
        weakest_known <= 1'b0;
      end
      if (slot_table_grant && slot_table_operation == BEAM_READ) begin
        awaiting <= 1'b1;
      end else if (returned) begin
        awaiting <= 1'b0;
      end
      if (slot_port_accept) begin
        port_waiting <= 1'b1;
      end else if (slot_port_done) begin
        port_waiting <= 1'b0;
      end

      case (slot_state)
        SLOT_IDLE: begin
          if (report_pending && mark_due) begin
            slot_state <= FREE_LOOK;
          end else if (report_pending) begin
            slot_state <= START;
          end
        end
        START: begin
          if (walk_go) begin
            slot_state <= SERVE;
          end
        end

        // Walk service
        SERVE: begin
          if (walk_done) begin
            slot_state <= CAND_READ;
          end else if (slot_request) begin
            slot_state <= SERVE_LOOK;
          end
        end
        SERVE_LOOK: begin
          if (slot_port_done && !read_valid) begin
            slot_reply <= 1'b1;
            slot_state <= SERVE;
          end else if (slot_port_done) begin
            slot_state <= SERVE_READ;
          end
        end
        SERVE_READ: begin
          if (awaiting && returned) begin
            slot_reply <= 1'b1;
            slot_state <= SERVE;
          end
        end

        // Holders unconfirmed at the boundary are marked before the next
        // sweep, and lose their slots when the boundary's walk ends
        FREE_LOOK: begin
          if (slot_port_done && read_valid) begin
            slot_state <= FREE_READ;
          end else if (mark_end) begin
            slot_state <= START;
          end
        end
        FREE_READ: begin
          if (awaiting && returned) begin
            if (done_entry_raw[11:9] == 3'd0 || {1'b0, done_entry_raw[11:9]} < confirm_count) begin
              free_write <= 1'b1;
            end
            if (mark_end) begin
              slot_state <= START;
            end else begin
              slot_state <= FREE_LOOK;
            end
          end
        end

        // Confirmed beams without a slot, in beam order
        CAND_READ: begin
          if (slot_table_grant) begin
            slot_state <= CAND_WAIT;
          end
        end
        CAND_WAIT: begin
          if (returned) begin
            slot_state <= CAND_LOOK;
          end
        end
        // Beams that are not confirmed need no lookup
        CAND_LOOK: begin
          if (!candidate_confirmed && !port_waiting) begin
            if (!last_candidate) begin
              slot_state <= CAND_READ;
            end else begin
              slot_state <= SLOT_IDLE;
            end
          end else if (slot_port_done) begin
            slot_state <= CAND_CHECK;
          end
        end
        CAND_CHECK: begin
          if (assign_now) begin
            assign_write <= 1'b1;
            slot_state   <= ASSIGN_SET;
          end else if (assign_take) begin
            slot_state <= CAND_CHECK;
          end else if (candidate_wanted && !weakest_known) begin
            slot_state <= SEARCH_LOOK;
          end else if (!last_candidate) begin
            slot_state <= CAND_READ;
          end else begin
            slot_state <= SLOT_IDLE;
          end
        end

        // Weakest holder, one compare for each holder's beam entry
        SEARCH_LOOK: begin
          if (slot_port_done && read_valid) begin
            slot_state <= SEARCH_READ;
          end else if (slot_port_done && search_slot == 7'd127) begin
            weakest_known <= weakest_found && !weakest_stale && !sweep_active;
            slot_state    <= CAND_CHECK;
          end
        end
        SEARCH_READ: begin
          if (awaiting && returned && search_slot == 7'd127) begin
            weakest_known <= !weakest_stale && !sweep_active;
            slot_state    <= CAND_CHECK;
          end else if (awaiting && returned) begin
            slot_state <= SEARCH_LOOK;
          end
        end

        // Owner change: beam entry, wait for updates in flight, clear, open
        ASSIGN_SET: begin
          if (slot_table_grant) begin
            slot_state <= ASSIGN_WAIT;
          end
        end
        ASSIGN_WAIT: begin
          if (!result_busy) begin
            slot_state <= ASSIGN_CLEAR;
          end
        end
        ASSIGN_CLEAR: begin
          if (slot_clear_grant && slot_clear_word == 3'd7) begin
            open_write <= 1'b1;
            if (!last_candidate) begin
              slot_state <= CAND_READ;
            end else begin
              slot_state <= SLOT_IDLE;
            end
          end
        end

        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  assign slot_clear_grant = update_ready && slot_clear_request;

  // Engine registers
  always_ff @(posedge clk) begin
    if (slot_port_done) begin
      held_owner <= read_owner;
      held_noise <= read_noise;
    end
    case (slot_state)
      SLOT_IDLE: begin
        walk_slot       <= 7'd0;
        candidate_word  <= 8'd0;
        candidate_entry <= 3'd0;
      end
      SERVE: begin
        walk_slot <= 7'd0;
      end
      FREE_LOOK: begin
        if (slot_port_done && !read_valid) begin
          walk_slot <= walk_slot + 7'd1;
        end
      end
      FREE_READ: begin
        if (awaiting && returned) begin
          walk_slot <= walk_slot + 7'd1;
        end
      end
      CAND_WAIT: begin
        if (returned) begin
          candidate_filtered <= done_entry_raw[31:22];
          candidate_run      <= done_entry_raw[11:9];
          candidate_slot     <= done_entry_raw[6:0];
          for (int entry = 0; entry < 8; entry++) begin
            word_seen[entry] <= done_data[32*entry + 9 +: 3] != 3'd0;
          end
        end
      end
      CAND_LOOK: begin
        candidate_owned <= read_valid && read_owner == {candidate_word, candidate_entry};
        if (!candidate_confirmed && !port_waiting) begin
          candidate_entry <= entry_next;
          if (entry_done) begin
            candidate_word <= candidate_word + 8'd1;
          end
        end
      end
      CAND_CHECK: begin
        search_slot   <= 7'd0;
        weakest_found <= 1'b0;
        if (!candidate_wanted
            || (!free_any && weakest_known && {1'b0, candidate_filtered} <= weakest_limit)) begin
          candidate_entry <= entry_next;
          if (entry_done) begin
            candidate_word <= candidate_word + 8'd1;
          end
        end
      end
      SEARCH_LOOK: begin
        if (slot_port_done && !read_valid) begin
          search_slot <= search_slot + 7'd1;
        end
      end
      SEARCH_READ: begin
        if (awaiting && returned) begin
          search_slot <= search_slot + 7'd1;
          if (!weakest_found || done_entry_raw[31:22] < weakest_filtered) begin
            weakest_found    <= 1'b1;
            weakest_filtered <= done_entry_raw[31:22];
            weakest_slot     <= search_slot;
          end
        end
      end
      ASSIGN_CLEAR: begin
        if (slot_clear_grant) begin
          slot_clear_word <= slot_clear_word + 3'd1;
          if (slot_clear_word == 3'd7) begin
            candidate_entry <= entry_next;
            if (entry_done) begin
              candidate_word <= candidate_word + 8'd1;
            end
          end
        end
      end
      default: begin
      end
    endcase
    if (slot_state == CAND_CHECK) begin
      slot_clear_word <= 3'd0;
      assign_target   <= assign_target_now;
    end
  end

  // ==========================================================================
  // Search pace
  // ==========================================================================

  // The search reads only the beams with a run count, but a slot that it
  // gives stays closed to results until the pace, one beam every five
  // cycles from walk_done, has passed the slot's beam. A result then adds
  // only when a search that read every beam would have given the slot, while
  // sweeps, results and the next walk wait for the reads alone. A slot that
  // the pace has not reached when the next walk ends opens there, as the
  // next search restarts the pace.
  assign pace_done    = pace_beam[11];
  assign search_begin = slot_state == SERVE && walk_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      pace_beam <= 12'd2048;
      pace_step <= 3'd0;
    end else if (search_begin) begin
      pace_beam <= 12'd0;
      pace_step <= 3'd0;
    end else if (!pace_done && pace_step == 3'd4) begin
      pace_beam <= pace_beam + 12'd1;
      pace_step <= 3'd0;
    end else if (!pace_done) begin
      pace_step <= pace_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset || search_begin) begin
        slot_waiting[slot] <= 1'b0;
      end else if (assign_write && assign_target == 7'(slot)) begin
        slot_waiting[slot] <= 1'b1;
      end
    end
  end

  // A burst update during a weakest-holder search makes it start again
  always_ff @(posedge clk) begin
    if (slot_state == CAND_CHECK) begin
      weakest_stale <= 1'b0;
    end else if (sweep_active) begin
      weakest_stale <= 1'b1;
    end
  end

  // Stale candidates: a cell change after the word was read
  always_ff @(posedge clk) begin
    if (slot_state == CAND_READ) begin
      candidate_stale <= 1'b0;
    end else if (cell_changed[candidate_word[7:3]]) begin
      candidate_stale <= 1'b1;
    end
  end

  // Walk position: the last slot asked for, and whether its lookup has been
  // accepted. A walk is open from its boundary to its last read.
  logic [6:0] walk_at;
  logic       walk_serving;
  logic       walk_read;
  logic       walk_claimed;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_open <= 1'b0;
    end else if (origin_move) begin
      walk_open <= 1'b1;
    end else if (walk_done) begin
      walk_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || walk_done) begin
      walk_at      <= 7'd0;
      walk_serving <= 1'b0;
    end else if (slot_request) begin
      walk_at      <= slot_index;
      walk_serving <= 1'b0;
    end else if (slot_port_accept && slot_state == SERVE_LOOK) begin
      walk_serving <= 1'b1;
    end
  end

  // The report has locked the slot last asked for, so its profile is being
  // or has been read
  always_ff @(posedge clk) begin
    if (reset || walk_done || slot_request) begin
      walk_read <= 1'b0;
    end else if (lock_valid && lock_slot == walk_at) begin
      walk_read <= 1'b1;
    end
  end

  // Walk replies
  always_ff @(posedge clk) begin
    slot_holds  <= slot_state == SERVE_READ;
    slot_beam   <= (slot_state == SERVE_READ) ? held_owner : read_owner;
    slot_nid    <= cell_nid[held_owner[10:6]];
    slot_rsrp   <= done_entry_raw[31:22];
    slot_noise  <= held_noise;
    slot_origin <= period_origin[held_owner[10:6]];
  end

  // ==========================================================================
  // Result engine
  // ==========================================================================

  typedef enum logic [4:0] {
    RESULT_IDLE,
    RESULT_HEADER,
    RESULT_CHECK,
    RESULT_GATE,
    RESULT_READ,
    RESULT_WAIT,
    RESULT_LOOKUP,
    RESULT_DECIDE,
    RESULT_FILTER,
    RESULT_MERGE,
    RESULT_SCALE,
    RESULT_TAKE,
    RESULT_ADD,
    RESULT_CLAIM,
    RESULT_ALIGN,
    RESULT_STEP,
    RESULT_SKIP,
    RESULT_LOW,
    RESULT_PUT,
    RESULT_HIGH,
    RESULT_NEXT,
    RESULT_PASS,
    RESULT_DRAIN
  } result_state_t;

  result_state_t      result_state;
  logic [LANE_BITS-1:0] lane_q;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] lane_next;
  logic [LANE_BITS-1:0] lane_step;
  logic               lane_found;
  logic               results_blocked;
  lane_result_t       header;
  lane_result_t       incoming;
  logic [4:0]         header_cell;
  logic [10:0]        header_beam;
  logic               cell_ok;
  logic               origin_ok;
  logic               walk_origin_ok;
  logic               before_walk;
  logic               after_walk;
  logic               origin_fits;
  logic               plain;
  logic [7:0]         walk_origin;
  logic [7:0]         current_origin;
  logic               align_after;
  logic [8:0]         align_shift;
  logic               leading;
  logic [2:0]         word_step;
  logic [3:0]         taken;
  logic signed [6:0]  source_beat;
  logic               source_valid;
  logic               feeding;
  logic               zero_operand;
  logic               detected;
  logic [31:0]        result_entry;
  logic               lookup_valid;
  logic               lookup_open;
  logic [10:0]        lookup_owner;
  logic [10:0]        difference;
  logic [10:0]        shifted;
  logic [9:0]         proposed;
  logic               adding;
  logic [6:0]         result_slot;
  logic [2:0]         bin;
  logic [3:0]         beat;
  logic               beat_last;
  logic               earliest_seen;
  logic [8:0]         earliest_old;
  logic [8:0]         first_path;
  logic               result_add_request;
  logic               result_add_grant;
  logic [LANES-1:0]   transfer;
  logic [255:0]       staging;
  logic               header_open;
  logic               header_clock;
  logic               scaler_busy;
  logic               scaled_valid;
  logic [7:0]         scaled_select;
  logic [31:0]        scaled_value;

  assign results_blocked = burst_pending || sweep_active || table_sweeping;
  assign result_idle     = result_state == RESULT_IDLE;
  assign transfer        = res_valid & res_ready;
  assign incoming        = lane_result_t'(res_data[lane][$bits(lane_result_t)-1:0]);
  assign header_cell     = {header.hdr.carrier, header.cell_index};
  assign header_beam     = {header.hdr.carrier, header.cell_index, header.hdr.burst_pos, header.hyp};
  assign first_path      = {header.origin[7], header.origin} + {header.first_bin[7], header.first_bin};
  assign noise_window    = result_state == RESULT_LOOKUP || result_state == RESULT_DECIDE;
  assign result_busy     = result_state != RESULT_IDLE && result_state != RESULT_HEADER
                        && result_state != RESULT_CHECK && result_state != RESULT_GATE
                        && result_state != RESULT_READ && result_state != RESULT_WAIT
                        && result_state != RESULT_DRAIN;

  // One lane stays at lane 0, because a lane number of one bit would read
  // past the end of the one-entry lane arrays
  assign lane = (LANES > 1) ? lane_q : '0;

  // Round robin over lanes with a result waiting
  always_comb begin
    lane_found = 1'b0;
    lane_next  = lane;
    for (int step = 1; step <= LANES; step++) begin
      lane_step = LANE_BITS'((int'(lane) + step) % LANES);
      if (!lane_found && res_valid[lane_step]) begin
        lane_found = 1'b1;
        lane_next  = lane_step;
      end
    end
  end

  // Checks against the active cells and against det_threshold, which comes
  // with the result from its carrier-port's settings, refreshed every cycle
  always_ff @(posedge clk) begin
    cell_ok  <= cell_en[header_cell] && cell_nid[header_cell] == header.n_id;

    // A job measured before its cell's origin moved adds nothing to the new
    // period's profile, so every profile of a period shares one origin
    origin_ok <= header.origin == cell_origin[header_cell];
    detected <= {1'b0, header.rsrp} >= {1'b0, header.noise} + {1'b0, det_threshold};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_state <= RESULT_IDLE;
      lane_q       <= '0;
      res_ready    <= '0;
      profile_done <= 1'b0;
      header_open  <= 1'b0;
    end else begin
      profile_done <= 1'b0;
      case (result_state)
        RESULT_IDLE: begin
          if (!results_blocked && lane_found) begin
            lane_q               <= lane_next;
            res_ready[lane_next] <= 1'b1;
            header_open          <= 1'b1;
            result_state         <= RESULT_HEADER;
          end
        end
        RESULT_HEADER: begin
          if (transfer[lane]) begin
            res_ready[lane] <= 1'b0;
            profile_done    <= 1'b1;
            header_open     <= 1'b0;
            result_state    <= RESULT_CHECK;
          end
        end
        RESULT_CHECK: begin
          result_state <= RESULT_GATE;
        end
        RESULT_GATE: begin
          if (cell_ok && detected) begin
            result_state <= RESULT_READ;
          end else begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_DRAIN;
          end
        end
        RESULT_READ: begin
          if (result_table_grant) begin
            result_state <= RESULT_WAIT;
          end
        end
        RESULT_WAIT: begin
          if (done_valid && done_source == SOURCE_RESULT && done_operation == BEAM_READ) begin
            result_state <= RESULT_LOOKUP;
          end
        end
        RESULT_LOOKUP: begin
          if (result_port_done) begin
            result_state <= RESULT_DECIDE;
          end
        end
        RESULT_DECIDE: begin
          result_state <= RESULT_FILTER;
        end
        RESULT_FILTER: begin
          result_state <= RESULT_MERGE;
        end
        RESULT_MERGE: begin
          if (!cell_ok) begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_DRAIN;
          end else if (result_table_grant && adding && plain) begin
            result_state <= RESULT_SCALE;
          end else if (result_table_grant && adding) begin
            result_state <= RESULT_CLAIM;
          end else if (result_table_grant) begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_DRAIN;
          end
        end
        RESULT_SCALE: begin
          if (res_valid[lane] && bin == 3'd7) begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_TAKE;
          end
        end
        RESULT_TAKE: begin
          if (transfer[lane]) begin
            res_ready[lane] <= 1'b0;
            result_state    <= RESULT_ADD;
          end
        end
        RESULT_ADD: begin
          if (result_add_grant && beat_last) begin
            result_state <= RESULT_IDLE;
          end else if (result_add_grant) begin
            result_state <= RESULT_SCALE;
          end
        end

        // Aligned add: the claim fixes the report, then each slot word takes
        // the high bins of one lane beat and the low bins of the next
        RESULT_CLAIM: begin
          if (result_add_grant) begin
            result_state <= RESULT_ALIGN;
          end
        end
        RESULT_ALIGN: begin
          result_state <= RESULT_STEP;
        end
        RESULT_STEP: begin
          if (leading && align_shift[2:0] == 3'd0) begin
            result_state <= RESULT_STEP;
          end else if (source_valid && taken != source_beat[3:0]) begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_SKIP;
          end else if (leading) begin
            result_state <= RESULT_HIGH;
          end else begin
            result_state <= RESULT_LOW;
          end
        end
        RESULT_SKIP: begin
          if (transfer[lane]) begin
            res_ready[lane] <= 1'b0;
            result_state    <= RESULT_STEP;
          end
        end
        RESULT_LOW: begin
          if (feeding && bin == ~align_shift[2:0]) begin
            result_state <= RESULT_PUT;
          end
        end
        RESULT_PUT: begin
          if (result_add_grant && align_shift[2:0] != 3'd0 && word_step != 3'd7) begin
            result_state <= RESULT_HIGH;
          end else if (result_add_grant) begin
            result_state <= RESULT_NEXT;
          end
        end
        RESULT_HIGH: begin
          if (feeding && bin == 3'd7) begin
            result_state <= RESULT_NEXT;
          end
        end
        RESULT_NEXT: begin
          if (source_valid) begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_PASS;
          end else if (!leading && word_step == 3'd7 && taken == 4'd8) begin
            result_state <= RESULT_IDLE;
          end else if (!leading && word_step == 3'd7) begin
            res_ready[lane] <= 1'b1;
            result_state    <= RESULT_DRAIN;
          end else begin
            result_state <= RESULT_STEP;
          end
        end
        RESULT_PASS: begin
          if (transfer[lane] && !leading && word_step == 3'd7 && taken == 4'd7) begin
            res_ready[lane] <= 1'b0;
            result_state    <= RESULT_IDLE;
          end else if (transfer[lane] && !leading && word_step == 3'd7) begin
            result_state <= RESULT_DRAIN;
          end else if (transfer[lane]) begin
            res_ready[lane] <= 1'b0;
            result_state    <= RESULT_STEP;
          end
        end
        default: begin
          if (transfer[lane] && res_last[lane]) begin
            res_ready[lane] <= 1'b0;
            result_state    <= RESULT_IDLE;
          end
        end
      endcase
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    case (result_state)
      RESULT_HEADER: begin
        bin  <= 3'd0;
        beat <= 4'd0;
      end
      RESULT_WAIT: begin
        result_entry <= done_entry_raw;
      end
      RESULT_LOOKUP: begin
        difference    <= {1'b0, header.rsrp} - {1'b0, result_entry[31:22]};
        earliest_seen <= earliest_valid[header_cell];
        earliest_old  <= earliest[header_cell];
      end
      RESULT_DECIDE: begin
        adding      <= lookup_valid && lookup_open && lookup_owner == header_beam && cell_ok;
        plain       <= origin_fits;
        result_slot <= result_entry[6:0];
        shifted     <= $signed(difference) >>> filter_shift;
      end
      RESULT_FILTER: begin
        if (result_entry[7]) begin
          proposed <= result_entry[31:22] + shifted[9:0];
        end else begin
          proposed <= header.rsrp;
        end
      end
      RESULT_SCALE: begin
        if (res_valid[lane]) begin
          bin <= bin + 3'd1;
        end
      end
      RESULT_TAKE: begin
        beat_last <= res_last[lane];
      end
      RESULT_ADD: begin
        if (result_add_grant) begin
          beat <= beat + 4'd1;
        end
      end
      RESULT_CLAIM: begin
        if (result_add_grant) begin
          align_after <= !walk_open || result_slot < walk_at || (result_slot == walk_at && walk_read);
        end
      end
      RESULT_ALIGN: begin
        align_shift <= {header.origin[7], header.origin}
                     - (align_after ? {current_origin[7], current_origin} : {walk_origin[7], walk_origin});
        leading     <= 1'b1;
        word_step   <= 3'd0;
        taken       <= 4'd0;
      end
      RESULT_STEP: begin
        if (leading && align_shift[2:0] == 3'd0) begin
          leading <= 1'b0;
        end else if (leading) begin
          bin <= -align_shift[2:0];
        end else begin
          bin <= 3'd0;
        end
      end
      RESULT_SKIP: begin
        if (transfer[lane]) begin
          taken <= taken + 4'd1;
        end
      end
      RESULT_LOW, RESULT_HIGH: begin
        if (feeding) begin
          bin <= bin + 3'd1;
        end
      end
      RESULT_PUT: begin
        if (result_add_grant) begin
          beat <= beat + 4'd1;
          bin  <= -align_shift[2:0];
        end
      end
      RESULT_NEXT: begin
        if (!source_valid && leading) begin
          leading <= 1'b0;
        end else if (!source_valid) begin
          word_step <= word_step + 3'd1;
        end
      end
      RESULT_PASS: begin
        if (transfer[lane]) begin
          taken <= taken + 4'd1;
          if (leading) begin
            leading <= 1'b0;
          end else begin
            word_step <= word_step + 3'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Lane beat of this step. Slot word w takes the high bins of beat w - q - 1
  // and the low bins of beat w - q, for a shift of 8 q + r bins.
  assign source_beat  = (leading ? -7'sd1 : $signed({4'd0, word_step})) - $signed({align_shift[8], align_shift[8:3]});
  assign source_valid = !source_beat[6] && source_beat[5:3] == 3'd0;
  assign feeding      = (result_state == RESULT_LOW || result_state == RESULT_HIGH)
                     && (!source_valid || res_valid[lane]);

  // The claim's operand is zero until the first aligned bin reaches the
  // staging word, well after the accumulator has read it
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_operand <= 1'b0;
    end else if (result_state == RESULT_MERGE && result_table_grant && adding && !plain) begin
      zero_operand <= 1'b1;
    end else if (scaled_valid) begin
      zero_operand <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    walk_origin    <= period_origin[header_cell];
    current_origin <= cell_origin[header_cell];
  end

  // A result measured with the origin of the report that will hold it adds
  // at once: the walk's for a slot the walk has not passed, the current one
  // for a slot it has, both while the walk is at the slot. Any other result
  // is aligned to that report's origin.
  always_ff @(posedge clk) begin
    walk_origin_ok <= header.origin == period_origin[header_cell];
  end

  assign before_walk  = walk_open && result_entry[6:0] >= walk_at;
  assign after_walk   = !walk_open || result_entry[6:0] < walk_at
                     || (result_entry[6:0] == walk_at && walk_serving);
  assign origin_fits  = (!before_walk || walk_origin_ok) && (!after_walk || origin_ok);
  assign walk_claimed = result_busy && beat == 4'd0 && result_entry[6:0] == slot_index;

  // The header register follows the lane while the header is offered
  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_open),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= incoming;
  end

  // Slot lookup through the shared read port
  logic result_port_taken;

  assign result_port_request = result_state == RESULT_LOOKUP && !result_port_taken;
  assign result_port_index   = result_entry[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      result_port_taken <= 1'b0;
    end else if (result_port_accept) begin
      result_port_taken <= 1'b1;
    end else if (result_port_done) begin
      result_port_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_port_done) begin
      lookup_valid <= read_valid;
      lookup_open  <= read_open && !(read_waiting && {1'b0, read_owner} >= pace_beam);
      lookup_owner <= read_owner;
    end
  end

  assign result_table_request   = result_state == RESULT_READ || (result_state == RESULT_MERGE && cell_ok);
  assign result_table_operation = (result_state == RESULT_MERGE) ? BEAM_MERGE : BEAM_READ;
  assign result_table_word      = header_beam[10:3];
  assign result_table_entry     = header_beam[2:0];
  assign result_table_operand   = proposed;

  // Noise of the slot and the cell's earliest path
  assign noise_now = result_state == RESULT_DECIDE && lookup_valid && lookup_open
                  && lookup_owner == header_beam && cell_ok;

  // Owner and noise are written through one port, a cycle after the one-hot
  // select is registered. An owner change waits while a result is between
  // its lookup and its noise write, so the two never meet and a noise write
  // never restores an old owner. The select is stored inverted, so that the
  // flops' inverted outputs drive the gates' enables.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset) begin
        entry_write_n[slot] <= 1'b1;
      end else begin
        entry_write_n[slot] <= !((assign_now && assign_target_now == 7'(slot))
                                 || (noise_now && result_entry[6:0] == 7'(slot)));
      end
    end
  end

  // One copy of the write data for every 16 slots
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 8; copy++) begin
      if (assign_now) begin
        entry_owner[copy] <= {candidate_word, candidate_entry};
        entry_noise[copy] <= 10'd0;
      end else begin
        entry_owner[copy] <= header_beam;
        entry_noise[copy] <= header.noise;
      end
    end
  end

  // A cell is seen when the lane found a first path, detected or not
  always_ff @(posedge clk) begin
    if (reset) begin
      earliest_write <= 1'b0;
      signal_write   <= 1'b0;
    end else begin
      earliest_write <= result_state == RESULT_DECIDE && cell_ok && header.first_valid
                     && (!earliest_seen || $signed(first_path) < $signed(earliest_old));
      signal_write   <= result_state == RESULT_GATE && cell_ok && header.first_valid;
    end
  end

  always_ff @(posedge clk) begin
    earliest_cell  <= header_cell;
    earliest_value <= first_path;
  end

  // Serial bin scaling into the staging word
  logic [2:0]  position;
  logic [15:0] mantissa;

  always_comb begin
    position = bin;
    mantissa = res_data[lane][16*bin +: 16];
    if (result_state == RESULT_LOW || result_state == RESULT_HIGH) begin
      position = bin + align_shift[2:0];
      if (!source_valid) begin
        mantissa = 16'd0;
      end
    end
  end

  bin_scaler u_scaler (
    .clk        (clk),
    .reset      (reset),
    .in_valid   ((result_state == RESULT_SCALE && res_valid[lane]) || feeding),
    .in_index   (position),
    .mantissa   (mantissa),
    .exponent   (header.bin_exp),
    .busy       (scaler_busy),
    .out_valid  (scaled_valid),
    .out_select (scaled_select),
    .out_value  (scaled_value)
  );

  // The staging word is the update operand. The accumulator takes it three
  // cycles after the grant, and the first bin of the next beat lands here
  // four cycles after the grant at the earliest.
  for (genvar staged = 0; staged < 8; staged++) begin : g_staging
    logic        staging_clock;
    logic [31:0] bin_value_n;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (scaled_select[staged]),
      .scan_en (scan_en),
      .gclk    (staging_clock)
    );

    // Stored inverted. The flops take the scaler's inverted outputs and give
    // the true operand.
    always_ff @(posedge staging_clock) begin
      bin_value_n <= ~scaled_value;
    end

    assign staging[32*staged +: 32] = ~bin_value_n;
  end

  assign result_add_request = ((result_state == RESULT_ADD || result_state == RESULT_PUT)
                               && !scaler_busy && !scaled_valid)
                            || result_state == RESULT_CLAIM;
  assign result_add_grant   = update_ready && !slot_clear_request && result_add_request;

  // ==========================================================================
  // Profile requests, owner-change clears first
  // ==========================================================================

  always_comb begin
    update_valid = slot_clear_request || result_add_request;
    update_clear = slot_clear_request;
    update_data  = zero_operand ? 256'd0 : staging;
    if (slot_clear_request) begin
      update_slot = assign_target;
      update_word = slot_clear_word;
    end else begin
      update_slot = result_slot;
      update_word = beat[2:0];
    end
  end

endmodule
