// ============================================================================
// config_regs.sv : shadow and active configuration
// ============================================================================
module config_regs
  import ssbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic [63:0]       cfg_data,
  input  logic              cfg_abort,
  input  logic              cp_boundary,

  output logic [31:0]       cell_en,
  output logic [31:0][9:0]  cell_nid,
  output logic [31:0]       cell_changed,
  output logic [9:0]        det_threshold,
  output logic [3:0]        confirm_count,
  output logic [2:0]        filter_shift,
  output logic [9:0]        margin,
  output logic [3:0]        report_period,
  output logic [3:0]        rel_threshold,
  output logic [9:0]        first_threshold
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [3:0] opcode;
  logic [4:0] cell_index;
  logic       write_cell;
  logic       write_detect;
  logic       write_report;
  logic       commit;

  assign opcode       = cfg_data[63:60];
  assign cell_index   = {cfg_data[57:56], cfg_data[54:52]};
  assign write_cell   = cfg_valid & (opcode == OP_CELL);
  assign write_detect = cfg_valid & (opcode == OP_DETECT);
  assign write_report = cfg_valid & (opcode == OP_REPORT);
  assign commit       = cfg_valid & (opcode == OP_COMMIT);

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  // pending: a committed shadow waits for the next carrier-port boundary.
  // A packet that starts while a commit is pending builds on that shadow, so
  // an abort of the later packet discards the pending commit too.
  logic packet_open;
  logic pending;
  logic discard;
  logic reload;
  logic apply;

  assign discard = cfg_abort & packet_open;
  assign reload  = cfg_valid & ~(packet_open & ~cfg_abort) & ~(pending & ~discard);
  assign apply   = cp_boundary & pending & ~discard;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      packet_open <= 1'b0;
    end else if (cfg_valid) begin
      packet_open <= ~commit;
    end else if (cfg_abort) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending <= 1'b0;
    end else if (commit) begin
      pending <= 1'b1;
    end else if (discard | apply) begin
      pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow set
  // --------------------------------------------------------------------------

  logic [31:0]       shadow_en;
  logic [31:0][9:0]  shadow_nid;
  logic [9:0]        shadow_det_threshold;
  logic [3:0]        shadow_confirm_count;
  logic [2:0]        shadow_filter_shift;
  logic [9:0]        shadow_margin;
  logic [3:0]        shadow_report_period;
  logic [3:0]        shadow_rel_threshold;
  logic [9:0]        shadow_first_threshold;

  for (genvar index = 0; index < 32; index++) begin : g_shadow_cell
    always_ff @(posedge clk) begin
      if (write_cell && cell_index == 5'(index)) begin
        shadow_en[index]  <= cfg_data[48];
        shadow_nid[index] <= cfg_data[9:0];
      end else if (reload) begin
        shadow_en[index]  <= cell_en[index];
        shadow_nid[index] <= cell_nid[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_detect) begin
      shadow_det_threshold <= cfg_data[9:0];
      shadow_confirm_count <= cfg_data[19:16];
      shadow_filter_shift  <= cfg_data[26:24];
      shadow_margin        <= cfg_data[41:32];
    end else if (reload) begin
      shadow_det_threshold <= det_threshold;
      shadow_confirm_count <= confirm_count;
      shadow_filter_shift  <= filter_shift;
      shadow_margin        <= margin;
    end
  end

  always_ff @(posedge clk) begin
    if (write_report) begin
      shadow_report_period   <= cfg_data[3:0];
      shadow_rel_threshold   <= cfg_data[11:8];
      shadow_first_threshold <= cfg_data[25:16];
    end else if (reload) begin
      shadow_report_period   <= report_period;
      shadow_rel_threshold   <= rel_threshold;
      shadow_first_threshold <= first_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Active set, taken at a carrier-port boundary
  // --------------------------------------------------------------------------

  logic [31:0]      cell_differs;
  logic [31:0]      cell_en_n;
  logic [31:0][9:0] cell_nid_n;

  // Cell enables and IDs are stored inverted, and the flops' inverted outputs
  // give the true values to their many readers
  assign cell_en  = ~cell_en_n;
  assign cell_nid = ~cell_nid_n;

  for (genvar index = 0; index < 32; index++) begin : g_differs
    assign cell_differs[index] = (shadow_en[index] != cell_en[index]) | (shadow_nid[index] != cell_nid[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cell_en_n       <= '1;
      cell_nid_n      <= '1;
      cell_changed    <= '0;
      det_threshold   <= 10'd64;
      confirm_count   <= 4'd2;
      filter_shift    <= 3'd2;
      margin          <= 10'd16;
      report_period   <= 4'd4;
      rel_threshold   <= 4'd5;
      first_threshold <= 10'd64;
    end else begin
      cell_changed <= apply ? cell_differs : '0;
      if (apply) begin
        cell_en_n       <= ~shadow_en;
        cell_nid_n      <= ~shadow_nid;
        det_threshold   <= shadow_det_threshold;
        confirm_count   <= shadow_confirm_count;
        filter_shift    <= shadow_filter_shift;
        margin          <= shadow_margin;
        report_period   <= shadow_report_period;
        rel_threshold   <= shadow_rel_threshold;
        first_threshold <= shadow_first_threshold;
      end
    end
  end

endmodule
