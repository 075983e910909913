// ============================================================================
// profile_accum.sv : read-add-write of 64-bin profiles in four SRAMs
// ============================================================================
module profile_accum
  import ssbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         update_valid,
  output logic         update_ready,
  input  logic         update_clear,
  input  logic [6:0]   update_slot,
  input  logic [2:0]   update_word,
  input  logic [255:0] update_data,

  input  logic         readout_valid,
  output logic         readout_ready,
  input  logic         readout_keep,
  input  logic [6:0]   readout_slot,
  input  logic [2:0]   readout_word,

  input  logic         lock_valid,
  input  logic [6:0]   lock_slot,

  output logic         readout_data_valid,
  output logic [255:0] readout_data
);

  localparam logic [1:0] OPERATION_ADD     = 2'd0;
  localparam logic [1:0] OPERATION_CLEAR   = 2'd1;
  localparam logic [1:0] OPERATION_READOUT = 2'd2;
  localparam logic [1:0] OPERATION_READ    = 2'd3;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // Arbiter, reads first, updates held off a locked slot
  // --------------------------------------------------------------------------

  logic         sweeping;
  logic [3:0]   macro_blocked;
  logic         readout_free;
  logic         update_free;
  logic         issue_valid;
  logic [1:0]   issue_macro;
  logic [7:0]   issue_address;
  logic [1:0]   issue_tag;
  logic         adding_held;
  logic         adding_through;
  logic [2:0]   flight_valid;
  logic [29:0]  flight_word;
  logic         readout_waits;
  logic         update_waits;

  // A word is written back four cycles after its grant, so an access to a
  // word that is still in the read, compare or modify stage waits
  always_comb begin
    readout_waits = 1'b0;
    update_waits  = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      readout_waits = readout_waits || (flight_valid[stage] && flight_word[10*stage +: 10] == {readout_slot, readout_word});
      update_waits  = update_waits || (flight_valid[stage] && flight_word[10*stage +: 10] == {update_slot, update_word});
    end
  end

  // The operand of an add is read in its compare and modify cycles, so an
  // add does not directly follow another add
  logic add_granted;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_granted <= 1'b0;
    end else begin
      add_granted <= update_valid && update_ready && !update_clear;
    end
  end

  assign readout_free  = !macro_blocked[readout_slot[6:5]] && !readout_waits;
  assign update_free   = !macro_blocked[update_slot[6:5]] && !update_waits && !(add_granted && !update_clear);
  assign readout_ready = readout_free && !sweeping && !adding_held;
  assign update_ready  = update_free && !sweeping && !(readout_valid && readout_ready)
                      && !(lock_valid && update_slot == lock_slot && !adding_through);

  // --------------------------------------------------------------------------
  // Result adds in progress
  // --------------------------------------------------------------------------

  // A result adds words 0 to 7 of one slot in order. When the report locks
  // that slot after word 0, the remaining words pass the lock and the
  // report's first read waits for word 7, so that the profile falls whole
  // into one report period. An add of another slot also ends the sequence.
  logic       adding_open;
  logic [6:0] adding_slot;
  logic       adding_grant;

  assign adding_grant   = update_valid && update_ready && !update_clear;
  assign adding_held    = lock_valid && adding_open && readout_slot == adding_slot;
  assign adding_through = adding_open && update_slot == adding_slot && !update_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      adding_open <= 1'b0;
    end else if (adding_grant && update_word == 3'd0) begin
      adding_open <= 1'b1;
    end else if (adding_grant && (update_word == 3'd7 || update_slot != adding_slot)) begin
      adding_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (adding_grant && update_word == 3'd0) begin
      adding_slot <= update_slot;
    end
  end

  always_comb begin
    if (readout_valid && readout_ready) begin
      issue_valid   = 1'b1;
      issue_macro   = readout_slot[6:5];
      issue_address = {readout_slot[4:0], readout_word};
      issue_tag     = readout_keep ? OPERATION_READ : OPERATION_READOUT;
    end else begin
      issue_valid   = update_valid && update_ready;
      issue_macro   = update_slot[6:5];
      issue_address = {update_slot[4:0], update_word};
      issue_tag     = update_clear ? OPERATION_CLEAR : OPERATION_ADD;
    end
  end

  // --------------------------------------------------------------------------
  // Loop
  // --------------------------------------------------------------------------

  logic         compare_valid;
  logic [1:0]   compare_operation;
  // Only the exponents of the compare cycle's old word are taken
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] compare_old;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] modify_old;
  logic [255:0] modify_new;

  // A clear does not use the old word, and a read keeps it
  rmw_loop #(
    .MACROS        (4),
    .TAG_WIDTH     (2),
    .IDLE_ZERO     (1'b1),
    .NO_READ_MASK  (2'b11),
    .NO_READ_VALUE (OPERATION_CLEAR),
    .KEEP_MASK     (2'b11),
    .KEEP_VALUE    (OPERATION_READ),
    .FINISH_STAGE  (1'b1)
  ) u_loop (
    .clk            (clk),
    .reset          (reset),
    .sweeping       (sweeping),
    .macro_blocked  (macro_blocked),
    .issue_valid    (issue_valid),
    .issue_macro    (issue_macro),
    .issue_address  (issue_address),
    .issue_tag      (issue_tag),
    .compare_valid  (compare_valid),
    .compare_tag    (compare_operation),
    .modify_valid   (),
    .modify_macro   (),
    .modify_address (),
    .modify_tag     (),
    .modify_old     (modify_old),
    .modify_new     (modify_new),
    .flight_valid   (flight_valid),
    .flight_word    (flight_word),
    .compare_old    (compare_old)
  );

  // --------------------------------------------------------------------------
  // Operation, decoded in the compare cycle
  // --------------------------------------------------------------------------

  // One copy of the add decode per bin. Without an add the finish cycle
  // returns zero, so the write data is zero during the sweep and for a
  // clear, and a read writes nothing back.
  logic       compare_add;
  logic [7:0] add_select;
  logic [7:0] finish_select;
  logic [0:0] keep_select;
  logic       readout_select;
  logic       return_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_select     <= '0;
      finish_select  <= '0;
      keep_select    <= '0;
      readout_select <= 1'b0;
    end else begin
      add_select     <= {8{compare_add}};
      finish_select  <= add_select;
      keep_select    <= compare_valid && compare_operation == OPERATION_READ;
      readout_select <= compare_valid && compare_operation == OPERATION_READOUT;
    end
  end

  assign compare_add   = compare_valid && compare_operation == OPERATION_ADD;
  assign return_select = keep_select[0] || readout_select;

  // --------------------------------------------------------------------------
  // Add of two bins {E, M}, value M 2^(max(E,1) - 1)
  // --------------------------------------------------------------------------

  // Three cycles: the compare cycle orders the two bases, from the old word
  // as the macro gives it, the modify cycle aligns the smaller mantissa, the
  // finish cycle adds and normalizes. update_data holds the operand in the
  // compare and modify cycles of its update.
  for (genvar bin = 0; bin < 8; bin++) begin : g_bin
    logic [5:0]  old_base;
    logic [5:0]  new_base;
    logic [5:0]  difference;
    logic [3:0]  old_larger;
    logic [5:0]  compared_old;
    logic [5:0]  compared_new;
    logic [5:0]  distance;
    logic [25:0] old_mantissa;
    logic [25:0] new_mantissa;
    logic [25:0] larger;
    logic [25:0] smaller;
    logic [5:0]  held_base;
    logic [25:0] held_larger;
    logic [25:0] held_smaller;
    logic [26:0] total;
    logic [25:0] mantissa;
    logic [5:0]  exponent;
    logic        overflow;

    // Compare cycle
    assign old_base = {compare_old[32*bin+31 -: 5], compare_old[32*bin+26] || compare_old[32*bin+31 -: 5] == 5'd0};
    assign new_base = {update_data[32*bin+31 -: 5], update_data[32*bin+26] || update_data[32*bin+31 -: 5] == 5'd0};

    always_ff @(posedge clk) begin
      if (compare_add) begin
        difference   <= old_base - new_base;
        old_larger   <= {4{old_base >= new_base}};
        compared_old <= old_base;
        compared_new <= new_base;
      end
    end

    // Modify cycle, with four copies of the order for the 26-bit selects
    assign distance     = old_larger[0] ? difference : 6'd0 - difference;
    assign old_mantissa = modify_old[32*bin +: 26];
    assign new_mantissa = update_data[32*bin +: 26];

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign larger[13*half +: 13]  = old_larger[half] ? old_mantissa[13*half +: 13] : new_mantissa[13*half +: 13];
      assign smaller[13*half +: 13] = old_larger[2 + half] ? new_mantissa[13*half +: 13] : old_mantissa[13*half +: 13];
    end

    always_ff @(posedge clk) begin
      if (add_select[bin]) begin
        held_base    <= old_larger[1] ? compared_old : compared_new;
        held_larger  <= larger;
        held_smaller <= smaller >> distance;
      end
    end

    // Finish cycle
    assign total    = {1'b0, held_larger} + {1'b0, held_smaller};
    assign overflow = total[26] && held_base == 6'd63;

    always_comb begin
      if (total[26]) begin
        mantissa = total[26:1];
        exponent = held_base + 6'd1;
      end else begin
        mantissa = total[25:0];
        exponent = (held_base == 6'd1 && !total[25]) ? 6'd0 : held_base;
      end
      if (overflow) begin
        mantissa = '1;
        exponent = 6'd63;
      end
    end

    assign modify_new[32*bin +: 32] = finish_select[bin] ? {exponent, mantissa} : 32'd0;
  end

  // --------------------------------------------------------------------------
  // Read and read-and-clear return
  // --------------------------------------------------------------------------

  logic return_clock;

  clock_gate u_return_gate (
    .clk     (clk),
    .enable  (return_select),
    .scan_en (scan_en),
    .gclk    (return_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_data_valid <= 1'b0;
    end else begin
      readout_data_valid <= return_select;
    end
  end

  always_ff @(posedge return_clock) begin
    readout_data <= modify_old;
  end

endmodule
