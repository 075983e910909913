// ============================================================================
// ssbm.sv : SSB beam measurement engine, top level
// ============================================================================
module ssbm
  import ssbm_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        clk_shift,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [15:0] rx_tag,

  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk;
  logic rx_clk;

  occ #(.WAIT_CYCLES(CORE_OCC_WAIT)) u_occ_core (
    .clk_func  (clk_core),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk)
  );

  occ #(.WAIT_CYCLES(RX_OCC_WAIT)) u_occ_rx (
    .clk_func  (clk_rx),
    .clk_shift (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (rx_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic rx_rst_n;
  logic either_rst_n;
  logic fifo_core_rst_n;
  logic fifo_rx_rst_n;

  assign either_rst_n = rst_core_n & rst_rx_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_rx (
    .clk       (rx_clk),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // The FIFO and the parser are reset as one unit by either reset. The rx
  // side releases at least two clk_rx edges after the raw reset, later than
  // the core side, which releases within two clk_core edges.
  reset_sync u_rst_fifo_core (
    .clk       (core_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  reset_sync u_rst_fifo_rx (
    .clk       (rx_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_rx_rst_n)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  for (genvar chain = 0; chain < 80; chain++) begin : g_scan_out
    scan_out_gate u_scan_out (
      .chain_tail (scan_in[chain]),
      .scan_en    (scan_en),
      .scan_out   (scan_out[chain])
    );
  end

  // --------------------------------------------------------------------------
  // Ingress and sample FIFO
  // --------------------------------------------------------------------------

  logic        fifo_wr_en;
  logic [79:0] fifo_wr_data;
  logic        fifo_full;
  logic        fifo_rd_en;
  logic [79:0] fifo_rd_data;
  logic        fifo_empty;
  logic        snap_req_tgl;
  logic        snap_ack_tgl;
  logic [15:0] snap_received;
  logic [15:0] snap_dropped;

  rx_ingress u_ingress (
    .clk           (rx_clk),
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
    .wr_clk   (rx_clk),
    .wr_rst_n (fifo_rx_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_core_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty)
  );

  // --------------------------------------------------------------------------
  // Parser and configuration
  // --------------------------------------------------------------------------

  logic             cfg_valid;
  logic [63:0]      cfg_data;
  logic             cfg_abort;
  logic             cp_boundary;
  logic             cp_start;
  cp_hdr_t          cp_hdr;
  logic             cp_sequence;
  logic             cp_abort;
  logic             parser_drop;
  logic             rebuf_drop;
  logic             cp_drop;
  logic             smp_valid;
  logic             smp_sof;
  logic [2:0]       smp_tag;
  logic [15:0]      smp_i;
  logic [15:0]      smp_q;

  logic [31:0]      cell_en;
  logic [31:0][9:0] cell_nid;
  logic [31:0]      cell_changed;
  logic [31:0][7:0] cell_origin;
  logic [9:0]       det_threshold;
  logic [3:0]       confirm_count;
  logic [2:0]       filter_shift;
  logic [9:0]       margin;
  logic [3:0]       report_period;
  logic [3:0]       rel_threshold;
  logic [9:0]       first_threshold;
  cp_settings_t     settings;

  ingress_parser u_parser (
    .clk          (core_clk),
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
    .cp_drop      (parser_drop),
    .smp_valid    (smp_valid),
    .smp_sof      (smp_sof),
    .smp_tag      (smp_tag),
    .smp_i        (smp_i),
    .smp_q        (smp_q)
  );

  config_regs u_config (
    .clk             (core_clk),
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

  assign settings.det_threshold   = det_threshold;
  assign settings.filter_shift    = filter_shift;
  assign settings.first_threshold = first_threshold;

  // --------------------------------------------------------------------------
  // Forward transform and RE buffer
  // --------------------------------------------------------------------------

  logic                       re_wr_en;
  logic [2:0]                 re_wr_tag;
  logic [5:0]                 re_wr_word;
  logic [1:0]                 re_wr_lane;
  logic [15:0]                re_wr_data;
  logic                       sym_done;
  logic [2:0]                 sym_done_tag;
  logic [4:0]                 sym_shift;
  logic [1:0]                 sat_inc;

  logic                       cp_ready;
  logic                       cp_ready_half;
  cp_hdr_t [1:0]              half_hdr;
  logic [1:0][2:0][4:0]       half_shift;
  logic [1:0]                 half_writing;
  logic                       half_release;
  logic                       release_half;
  logic                       cp_assign;
  logic                       assign_half;

  logic [LANES-1:0][2:0]      rd_req;
  logic [LANES-1:0][2:0][6:0] rd_addr;
  logic [LANES-1:0][2:0]      rd_gnt;
  logic [LANES-1:0][2:0]      rd_valid;
  logic [2:0][63:0]           rd_data;

  fft256 u_fft (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_sof      (smp_sof),
    .smp_tag      (smp_tag),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .re_wr_en     (re_wr_en),
    .re_wr_tag    (re_wr_tag),
    .re_wr_word   (re_wr_word),
    .re_wr_lane   (re_wr_lane),
    .re_wr_data   (re_wr_data),
    .sym_done     (sym_done),
    .sym_done_tag (sym_done_tag),
    .sym_shift    (sym_shift),
    .sat_inc      (sat_inc)
  );

  re_buffer #(.LANES(LANES)) u_rebuf (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cp_start      (cp_start),
    .cp_hdr        (cp_hdr),
    .cp_sequence   (cp_sequence),
    .cp_abort      (cp_abort),
    .cp_assign     (cp_assign),
    .assign_half   (assign_half),
    .parser_drop   (parser_drop),
    .cp_drop       (rebuf_drop),
    .re_wr_en      (re_wr_en),
    .re_wr_tag     (re_wr_tag),
    .re_wr_word    (re_wr_word),
    .re_wr_lane    (re_wr_lane),
    .re_wr_data    (re_wr_data),
    .sym_done      (sym_done),
    .sym_done_tag  (sym_done_tag),
    .sym_shift     (sym_shift),
    .cp_ready      (cp_ready),
    .cp_ready_half (cp_ready_half),
    .half_hdr      (half_hdr),
    .half_shift    (half_shift),
    .half_writing  (half_writing),
    .half_release  (half_release),
    .release_half  (release_half),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  // Each drop is counted by the parser or by the RE buffer, and the RE buffer
  // keeps its pulse out of the parser's cycles
  assign cp_drop = parser_drop | rebuf_drop;

  // --------------------------------------------------------------------------
  // Scheduler and lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]          job_valid;
  logic [LANES-1:0]          job_ready;
  job_t                      job;
  cp_settings_t              job_settings;
  logic [LANES-1:0]          b_done;
  logic [LANES-1:0]          b_done_half;
  logic [LANES-1:0]          lane_busy;
  logic                      job_expected;
  logic                      burst_done;
  logic [LANES-1:0]          res_valid;
  logic [LANES-1:0]          res_ready;
  logic [LANES-1:0]          res_last;
  logic [LANES-1:0][127:0]   res_data;
  cp_settings_t [LANES-1:0]  res_settings;

  lane_sched #(.LANES(LANES)) u_sched (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cp_assign     (cp_assign),
    .assign_half   (assign_half),
    .cell_en       (cell_en),
    .cell_nid      (cell_nid),
    .cell_origin   (cell_origin),
    .settings      (settings),
    .cp_ready      (cp_ready),
    .cp_ready_half (cp_ready_half),
    .half_hdr      (half_hdr),
    .half_shift    (half_shift),
    .half_writing  (half_writing),
    .half_release  (half_release),
    .release_half  (release_half),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .job_settings  (job_settings),
    .b_done        (b_done),
    .b_done_half   (b_done_half),
    .lane_busy     (lane_busy),
    .job_expected  (job_expected),
    .burst_done    (burst_done)
  );

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .job_valid   (job_valid[index]),
      .job_ready   (job_ready[index]),
      .job         (job),
      .job_settings (job_settings),
      .job_expected (job_expected),
      .rd_req      (rd_req[index]),
      .rd_addr     (rd_addr[index]),
      .rd_gnt      (rd_gnt[index]),
      .rd_valid    (rd_valid[index]),
      .rd_data     (rd_data),
      .b_done      (b_done[index]),
      .b_done_half (b_done_half[index]),
      .busy        (lane_busy[index]),
      .out_valid   (res_valid[index]),
      .out_ready   (res_ready[index]),
      .out_last    (res_last[index]),
      .out_data    (res_data[index]),
      .out_settings (res_settings[index])
    );
  end

  // --------------------------------------------------------------------------
  // Beam tracker, profile accumulator and report
  // --------------------------------------------------------------------------

  logic         profile_done;
  logic         update_valid;
  logic         update_ready;
  logic         update_clear;
  logic [6:0]   update_slot;
  logic [2:0]   update_word;
  logic [255:0] update_data;
  logic         readout_valid;
  logic         readout_ready;
  logic         readout_keep;
  logic [6:0]   readout_slot;
  logic [2:0]   readout_word;
  logic         readout_data_valid;
  logic [255:0] readout_data;
  logic         lock_valid;
  logic [6:0]   lock_slot;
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
  cp_settings_t taken_settings;

  // The tracker judges a result with the settings of its carrier-port. A
  // lane holds them from its result's header to its last beat, and the
  // tracker takes one result at a time, from the lane of the last transfer.
  if (LANES == 1) begin : g_one_lane
    assign taken_settings = res_settings[0];
  end else begin : g_lanes
    logic [LANES-1:0] taken_lane;

    always_ff @(posedge core_clk) begin
      if ((res_valid & res_ready) != '0) begin
        taken_lane <= res_valid & res_ready;
      end
    end

    always_comb begin
      taken_settings = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (taken_lane[lane]) begin
          taken_settings = res_settings[lane];
        end
      end
    end
  end

  beam_tracker #(.LANES(LANES)) u_tracker (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .burst_done      (burst_done),
    .cell_en         (cell_en),
    .cell_nid        (cell_nid),
    .cell_changed    (cell_changed),
    .det_threshold   (taken_settings.det_threshold),
    .confirm_count   (confirm_count),
    .filter_shift    (taken_settings.filter_shift),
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
    .slot_origin     (slot_origin),
    .lock_valid      (lock_valid),
    .lock_slot       (lock_slot)
  );

  profile_accum u_accum (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .rel_threshold      (rel_threshold),
    .snap_req_tgl       (snap_req_tgl),
    .snap_ack_tgl       (snap_ack_tgl),
    .snap_received      (snap_received),
    .snap_dropped       (snap_dropped),
    .cp_drop            (cp_drop),
    .sat_inc            (sat_inc),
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
    .readout_data_valid (readout_data_valid),
    .readout_data       (readout_data),
    .lock_valid         (lock_valid),
    .lock_slot          (lock_slot),
    .rpt_tdata          (rpt_tdata),
    .rpt_tvalid         (rpt_tvalid),
    .rpt_tlast          (rpt_tlast),
    .rpt_tready         (rpt_tready)
  );

endmodule
