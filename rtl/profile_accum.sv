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

  assign readout_free  = !macro_blocked[readout_slot[6:5]];
  assign update_free   = !macro_blocked[update_slot[6:5]];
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
    .KEEP_VALUE    (OPERATION_READ)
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
    .modify_new     (modify_new)
  );

  // --------------------------------------------------------------------------
  // Operation, decoded in the compare cycle
  // --------------------------------------------------------------------------

  // One copy of each decode per 8 bits, as for the bypass select. Both are
  // low without an access, so the write data is zero during the sweep.
  logic [31:0] add_select;
  logic [31:0] keep_select;
  logic        return_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_select    <= '0;
      keep_select   <= '0;
      return_select <= 1'b0;
    end else begin
      add_select    <= {32{compare_valid && compare_operation == OPERATION_ADD}};
      keep_select   <= {32{compare_valid && compare_operation == OPERATION_READ}};
      return_select <= compare_valid && compare_operation[1];
    end
  end

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------

  // update_data is the operand of the update granted three cycles earlier
  for (genvar bin = 0; bin < 8; bin++) begin : g_bin
    logic [32:0] sum;
    logic [31:0] saturated;
    logic [31:0] add_mask;
    logic [31:0] keep_mask;

    assign sum       = {1'b0, modify_old[32*bin +: 32]} + {1'b0, update_data[32*bin +: 32]};
    assign saturated = sum[31:0] | {32{sum[32]}};
    for (genvar part = 0; part < 4; part++) begin : g_part
      assign add_mask[8*part +: 8]  = {8{add_select[4*bin+part]}};
      assign keep_mask[8*part +: 8] = {8{keep_select[4*bin+part]}};
    end

    assign modify_new[32*bin +: 32] = (add_mask & saturated) | (keep_mask & modify_old[32*bin +: 32]);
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
