// ============================================================================
// beam_table.sv : 2,048 beam entries in one SRAM, read-modify-write
// ============================================================================
module beam_table (
  input  logic         clk,
  input  logic         reset,

  output logic         sweeping,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic [2:0]   request_operation,
  input  logic [7:0]   request_word,
  input  logic [2:0]   request_entry,
  input  logic [9:0]   request_operand,
  input  logic [1:0]   request_source,

  output logic         done_valid,
  output logic [2:0]   done_operation,
  output logic [7:0]   done_word,
  output logic [2:0]   done_entry,
  output logic [1:0]   done_source,
  output logic [255:0] done_data
);

  // Operations, anything else reads and writes the word back unchanged
  localparam logic [2:0] BEAM_MERGE   = 3'd1;
  localparam logic [2:0] BEAM_SETSLOT = 3'd2;
  localparam logic [2:0] BEAM_AGE     = 3'd3;
  localparam logic [2:0] BEAM_CLEAR   = 3'd4;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [0:0]  macro_blocked;
  logic [29:0] issue_tag;

  assign request_ready = !macro_blocked[0];

  // Tag: source, entry, operation, entry one-hot, operation one-hot, operand
  assign issue_tag = {request_source,
                      request_entry,
                      request_operation,
                      8'(1) << request_entry,
                      request_operation == BEAM_MERGE,
                      request_operation == BEAM_SETSLOT,
                      request_operation == BEAM_AGE,
                      request_operation == BEAM_CLEAR,
                      request_operand};

  // --------------------------------------------------------------------------
  // Loop
  // --------------------------------------------------------------------------

  logic         modify_valid;
  logic [7:0]   modify_address;
  logic [29:0]  modify_tag;
  logic [255:0] modify_old;
  logic [255:0] modify_new;

  // Tag bits 13 to 10 are the merge, set-slot, age and clear flags, and an
  // operation with none of them keeps its word. A clear still reads, since
  // done_data returns the old word of every operation.
  rmw_loop #(
    .MACROS     (1),
    .TAG_WIDTH  (30),
    .KEEP_MASK  (30'h3C00),
    .KEEP_VALUE (30'h0)
  ) u_loop (
    .clk            (clk),
    .reset          (reset),
    .sweeping       (sweeping),
    .macro_blocked  (macro_blocked),
    .issue_valid    (request_valid && request_ready),
    .issue_macro    (2'd0),
    .issue_address  (request_word),
    .issue_tag      (issue_tag),
    .compare_valid  (),
    .compare_tag    (),
    .modify_valid   (modify_valid),
    .modify_macro   (),
    .modify_address (modify_address),
    .modify_tag     (modify_tag),
    .modify_old     (modify_old),
    .modify_new     (modify_new),
    .flight_valid   (),
    .flight_word    (),
    .compare_old    ()
  );

  logic [7:0] entry_select;
  logic       is_merge;
  logic       is_setslot;
  logic       is_age;
  logic       is_clear;
  logic [9:0] operand;

  assign done_source    = modify_tag[29:28];
  assign done_entry     = modify_tag[27:25];
  assign done_operation = modify_tag[24:22];
  assign entry_select   = modify_tag[21:14];
  assign is_merge       = modify_tag[13];
  assign is_setslot     = modify_tag[12];
  assign is_age         = modify_tag[11];
  assign is_clear       = modify_tag[10];
  assign operand        = modify_tag[9:0];

  assign done_valid = modify_valid;
  assign done_word  = modify_address;
  assign done_data  = modify_old;

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [9:0] filtered;
    logic [9:0] candidate;
    logic [2:0] run;
    logic       seen;
    logic       known;
    logic [6:0] slot;
    logic [9:0] merged;
    logic [2:0] run_next;

    assign filtered  = modify_old[32*entry + 22 +: 10];
    assign candidate = modify_old[32*entry + 12 +: 10];
    assign run       = modify_old[32*entry + 9 +: 3];
    assign seen      = modify_old[32*entry + 8];
    assign known     = modify_old[32*entry + 7];
    assign slot      = modify_old[32*entry +: 7];

    assign merged   = (seen && candidate >= operand) ? candidate : operand;
    assign run_next = (run == 3'd7) ? 3'd7 : run + 3'd1;

    always_comb begin
      modify_new[32*entry +: 32] = modify_old[32*entry +: 32];
      if (is_clear) begin
        modify_new[32*entry +: 32] = 32'd0;
      end else if (is_age) begin
        if (seen) begin
          modify_new[32*entry +: 32] = {candidate, candidate, run_next, 1'b0, 1'b1, slot};
        end else begin
          modify_new[32*entry +: 32] = {filtered, candidate, 3'd0, 1'b0, known, slot};
        end
      end else if (is_merge && entry_select[entry]) begin
        modify_new[32*entry +: 32] = {filtered, merged, run, 1'b1, known, slot};
      end else if (is_setslot && entry_select[entry]) begin
        modify_new[32*entry +: 32] = {filtered, candidate, run, seen, known, operand[6:0]};
      end
    end
  end

endmodule
