// ============================================================================
// profile_accum.sv : read-add-write of 64-bin profiles in four SRAMs
// ============================================================================
module profile_accum
  import ssbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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
  logic [257:0] issue_tag;

  assign readout_free  = !macro_blocked[readout_slot[6:5]];
  assign update_free   = !macro_blocked[update_slot[6:5]];
  assign readout_ready = readout_free && !sweeping;
  assign update_ready  = update_free && !sweeping && !(readout_valid && readout_free)
                      && !(lock_valid && update_slot == lock_slot);

  always_comb begin
    if (readout_valid && readout_ready) begin
      issue_valid   = 1'b1;
      issue_macro   = readout_slot[6:5];
      issue_address = {readout_slot[4:0], readout_word};
      issue_tag     = {readout_keep ? OPERATION_READ : OPERATION_READOUT, update_data};
    end else begin
      issue_valid   = update_valid && update_ready;
      issue_macro   = update_slot[6:5];
      issue_address = {update_slot[4:0], update_word};
      issue_tag     = {update_clear ? OPERATION_CLEAR : OPERATION_ADD, update_data};
    end
  end

  // --------------------------------------------------------------------------
  // Loop
  // --------------------------------------------------------------------------

  logic         modify_valid;
  logic [257:0] modify_tag;
  logic [255:0] modify_old;
  logic [255:0] modify_new;
  logic [1:0]   modify_operation;
  logic [255:0] modify_operand;

  rmw_loop #(
    .MACROS    (4),
    .TAG_WIDTH (258)
  ) u_loop (
    .clk            (clk),
    .reset          (reset),
    .sweeping       (sweeping),
    .macro_blocked  (macro_blocked),
    .issue_valid    (issue_valid),
    .issue_macro    (issue_macro),
    .issue_address  (issue_address),
    .issue_tag      (issue_tag),
    .modify_valid   (modify_valid),
    .modify_macro   (),
    .modify_address (),
    .modify_tag     (modify_tag),
    .modify_old     (modify_old),
    .modify_new     (modify_new)
  );

  assign modify_operation = modify_tag[257:256];
  assign modify_operand   = modify_tag[255:0];

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------

  for (genvar bin = 0; bin < 8; bin++) begin : g_bin
    logic [32:0] sum;

    assign sum = {1'b0, modify_old[32*bin +: 32]} + {1'b0, modify_operand[32*bin +: 32]};

    always_comb begin
      if (modify_operation == OPERATION_READ) begin
        modify_new[32*bin +: 32] = modify_old[32*bin +: 32];
      end else if (modify_operation != OPERATION_ADD) begin
        modify_new[32*bin +: 32] = 32'd0;
      end else if (sum[32]) begin
        modify_new[32*bin +: 32] = 32'hFFFF_FFFF;
      end else begin
        modify_new[32*bin +: 32] = sum[31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read and read-and-clear return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_data_valid <= 1'b0;
    end else begin
      readout_data_valid <= modify_valid && modify_operation[1];
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid && modify_operation[1]) begin
      readout_data <= modify_old;
    end
  end

endmodule
