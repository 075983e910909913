// ============================================================================
// ssbm_pkg.sv : shared sizes, tag fields and job descriptors
// ============================================================================
package ssbm_pkg;

  // rx_tag fields
  localparam int TAG_CFG       = 0;
  localparam int TAG_SYM_START = 1;
  localparam int TAG_CARRIER   = 2;   // [3:2]
  localparam int TAG_PORT      = 4;   // [6:4]
  localparam int TAG_SYMBOL    = 7;   // [8:7], 1 to 3
  localparam int TAG_BURST_POS = 9;   // [11:9]
  localparam int TAG_PARITY    = 12;
  localparam int TAG_TRUNC     = 15;  // FIFO word only

  // Sizes
  localparam int CARRIERS      = 4;
  localparam int CELLS         = 8;
  localparam int PORTS         = 8;
  localparam int SLOTS         = 128;
  localparam int BINS          = 64;
  localparam int BEATS_PER_SYM = 128;
  localparam int FIFO_DEPTH    = 16;
  localparam int PROFILE_SHIFT = 12;

  // OCC waits after synchronized scan_en falls, in functional cycles. Each
  // must last longer than one clk_shift period (10 ns) at the shortest period
  // of its clock: 20 x 606 ps = 12.1 ns, 6 x 2034.5 ps = 12.2 ns.
  localparam int CORE_OCC_WAIT = 20;
  localparam int RX_OCC_WAIT   = 6;

  // Configuration opcodes, rx_data[63:60]
  localparam logic [3:0] OP_CELL   = 4'h1;
  localparam logic [3:0] OP_DETECT = 4'h2;
  localparam logic [3:0] OP_REPORT = 4'h3;
  localparam logic [3:0] OP_COMMIT = 4'hF;

  // Carrier-port header
  typedef struct packed {
    logic [1:0] carrier;
    logic [2:0] port;
    logic [2:0] burst_pos;
    logic       parity;
  } cp_hdr_t;

  // Settings that judge a carrier-port's results, from its first beat
  typedef struct packed {
    logic [9:0] det_threshold;
    logic [2:0] filter_shift;
    logic [9:0] first_threshold;
  } cp_settings_t;

  // Lane job
  typedef struct packed {
    logic              half;
    cp_hdr_t           hdr;
    logic [2:0]        cell_index;
    logic [9:0]        n_id;
    logic signed [7:0] origin;
    logic [4:0]        shift1;
    logic [4:0]        shift2;
    logic [4:0]        shift3;
  } job_t;

  // Lane result header, first beat of a lane's output stream
  typedef struct packed {
    cp_hdr_t           hdr;
    logic [2:0]        cell_index;
    logic [9:0]        n_id;
    logic signed [7:0] origin;
    logic [2:0]        hyp;
    logic [9:0]        metric;
    logic [9:0]        rsrp;
    logic [9:0]        noise;
    logic [5:0]        bin_exp;
    logic              first_valid;
    logic signed [7:0] first_bin;
    logic signed [7:0] delay_est;
  } lane_result_t;

endpackage
