// ============================================================================
// re_buffer.sv : double-buffered resource elements of three symbols
// ============================================================================
module re_buffer
  import ssbm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        cp_start,
  input  cp_hdr_t                     cp_hdr,
  input  logic                        cp_sequence,
  input  logic                        cp_abort,
  output logic                        cp_assign,
  output logic                        assign_half,
  input  logic                        parser_drop,
  output logic                        cp_drop,

  input  logic                        re_wr_en,
  input  logic [2:0]                  re_wr_tag,
  input  logic [5:0]                  re_wr_word,
  input  logic [1:0]                  re_wr_lane,
  input  logic [15:0]                 re_wr_data,
  input  logic                        sym_done,
  input  logic [2:0]                  sym_done_tag,
  input  logic [4:0]                  sym_shift,

  output logic                        cp_ready,
  output logic                        cp_ready_half,
  output cp_hdr_t [1:0]               half_hdr,
  output logic [1:0][2:0][4:0]        half_shift,
  output logic [1:0]                  half_writing,
  input  logic                        half_release,
  input  logic                        release_half,

  input  logic [LANES-1:0][2:0]       rd_req,
  input  logic [LANES-1:0][2:0][6:0]  rd_addr,
  output logic [LANES-1:0][2:0]       rd_gnt,
  output logic [LANES-1:0][2:0]       rd_valid,
  output logic [2:0][63:0]            rd_data
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    WRITING = 2'd1,
    READY   = 2'd2
  } half_state_t;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Carrier-port waiting for its first RE
  // --------------------------------------------------------------------------

  // One entry is enough. A carrier-port's first RE leaves the transform 27
  // cycles after the last sample of its symbol 1, long before its framing
  // can end, and a carrier-port cut earlier is removed by its abort, so the
  // next cp_start always finds the entry empty.
  logic    waiting;
  logic    waiting_sequence;
  cp_hdr_t waiting_hdr;
  logic    remove_waiting;

  assign remove_waiting = cp_abort & waiting;

  // --------------------------------------------------------------------------
  // Open carrier-port and half states
  // --------------------------------------------------------------------------

  // The open carrier-port is the one whose REs arrive. It writes its half, or
  // none when it was dropped for want of a free half.
  half_state_t [1:0] state;
  logic              last_taken;
  logic              open_valid;
  logic              open_sequence;
  logic              open_half;
  logic              open_dropped;
  logic [1:0]        open_symbol;
  logic              open_writing;
  logic              drop_waiting;

  assign open_writing = open_valid & ~open_dropped;

  // A half released in this cycle can be taken at once
  logic [1:0] is_free;
  logic       any_free;
  logic       take_half;

  for (genvar half = 0; half < 2; half++) begin : g_free
    assign is_free[half] = (state[half] == FREE)
                         | (half_release & (release_half == 1'(half)) & (state[half] == READY));
  end

  // Alternate when both halves are free, so that a half just aborted is the
  // last one taken again
  assign any_free  = |is_free;
  assign take_half = (&is_free) ? ~last_taken : is_free[1];

  // First RE of the waiting carrier-port
  logic wr_sequence;
  logic wr_open;
  logic first_write;
  logic take;
  logic drop;

  assign wr_sequence = re_wr_tag[2];
  assign wr_open     = open_valid & (open_sequence == wr_sequence);
  assign first_write = re_wr_en & ~wr_open & waiting & ~remove_waiting
                     & (waiting_sequence == wr_sequence);
  assign take        = first_write & any_free;
  assign drop        = first_write & ~any_free;

  // Symbols count in order 1, 2, 3. A symbol of an aborted carrier-port that
  // leaves the transform after the next carrier-port of the same sequence bit
  // opened only leaves stale REs and a shift, which the real symbol
  // overwrites later, and it never completes the count.
  logic       done_accept;
  logic [1:0] done_symbol;
  logic       done_final;

  assign done_symbol = sym_done_tag[1:0];
  assign done_accept = sym_done & open_valid & (open_sequence == sym_done_tag[2])
                     & (done_symbol != 2'd3);
  assign done_final  = done_accept & (done_symbol == 2'd2) & (open_symbol == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting      <= 1'b0;
      state        <= {FREE, FREE};
      last_taken   <= 1'b1;
      open_valid   <= 1'b0;
      open_dropped <= 1'b0;
      open_symbol  <= 2'd0;
      cp_ready     <= 1'b0;
      cp_assign    <= 1'b0;
      drop_waiting <= 1'b0;
    end else begin
      cp_ready  <= 1'b0;
      cp_assign <= 1'b0;

      // Completion of a symbol
      if (done_accept & (done_symbol == open_symbol) & ~done_final) begin
        open_symbol <= open_symbol + 2'd1;
      end
      if (done_final & ~open_dropped) begin
        state[open_half] <= READY;
        cp_ready         <= 1'b1;
      end
      if (done_final) begin
        open_valid <= 1'b0;
      end

      // A dropped carrier-port that completes is counted here, in a cycle
      // without a drop from the parser. One that breaks is counted there.
      if (cp_drop) begin
        drop_waiting <= 1'b0;
      end
      if (done_final & open_dropped) begin
        drop_waiting <= 1'b1;
      end

      // Abort of the youngest carrier-port, waiting or open
      if (remove_waiting) begin
        waiting <= 1'b0;
      end else if (cp_abort & open_valid) begin
        open_valid <= 1'b0;
        if (~open_dropped) begin
          state[open_half] <= FREE;
        end
      end

      // Release by the scheduler
      if (half_release & (state[release_half] == READY)) begin
        state[release_half] <= FREE;
      end

      // First RE: the half is taken, or the carrier-port is dropped
      if (first_write) begin
        waiting       <= 1'b0;
        open_valid    <= 1'b1;
        open_dropped  <= drop;
        open_symbol   <= 2'd0;
      end
      if (take) begin
        state[take_half] <= WRITING;
        last_taken       <= take_half;
        cp_assign        <= 1'b1;
      end

      // Start of a carrier-port
      if (cp_start) begin
        waiting <= 1'b1;
      end
    end
  end

  assign cp_drop = drop_waiting & ~parser_drop;

  for (genvar half = 0; half < 2; half++) begin : g_writing
    assign half_writing[half] = (state[half] == WRITING);
  end

  always_ff @(posedge clk) begin
    if (cp_start) begin
      waiting_sequence <= cp_sequence;
      waiting_hdr      <= cp_hdr;
    end
    if (first_write) begin
      open_sequence <= wr_sequence;
    end
    if (take) begin
      open_half           <= take_half;
      assign_half         <= take_half;
      half_hdr[take_half] <= waiting_hdr;
    end
    if (done_accept & open_writing) begin
      half_shift[open_half][done_symbol] <= sym_shift;
    end
    if (done_final) begin
      cp_ready_half <= open_half;
    end
  end

  // --------------------------------------------------------------------------
  // Write port, one RE through the lane mask
  // --------------------------------------------------------------------------

  logic [2:0]  wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic [63:0] wr_data_n;
  logic [63:0] wr_mask_n;
  logic        wr_take;
  logic        wr_half;

  assign wr_take = re_wr_en & ((wr_open & open_writing) | take) & (re_wr_tag[1:0] != 2'd3);
  assign wr_half = take ? take_half : open_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en <= 3'd0;
    end else begin
      wr_en <= {3{wr_take}} & (3'd1 << re_wr_tag[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    wr_addr   <= {wr_half, re_wr_word};
    wr_data_n <= ~{4{re_wr_data}};
    wr_mask_n <= ~(64'hFFFF << (16 * re_wr_lane));
  end

  // Stored inverted, so that the macros take the flops' inverted outputs
  assign wr_data = ~wr_data_n;
  assign wr_mask = ~wr_mask_n;

  // --------------------------------------------------------------------------
  // Read ports, round robin over the lanes on each macro
  // --------------------------------------------------------------------------

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro

    logic [LANES-1:0] request;
    logic [LANES-1:0] grant;
    logic [LANES-1:0] grant_d1;
    logic [LANES-1:0] grant_d2;
    logic [LANES-1:0] grant_d3;
    logic [LANES-1:0] priority_lane;
    logic [LANES-1:0] next_priority;
    logic             rd_en;
    logic [6:0]       rd_word;
    logic [6:0]       granted_addr;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign request[lane] = rd_req[lane][macro];
    end

    // First requester at or after the priority lane, wrapping around
    always_comb begin
      grant = '0;
      for (int step = LANES - 1; step >= 0; step--) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (priority_lane[lane] && request[(lane + step) % LANES]) begin
            grant = '0;
            grant[(lane + step) % LANES] = 1'b1;
          end
        end
      end
    end

    // The lane after the one granted goes first next time
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        next_priority[(lane + 1) % LANES] = grant[lane];
      end
    end

    always_comb begin
      granted_addr = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          granted_addr = rd_addr[lane][macro];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        priority_lane <= LANES'(1);
        rd_en         <= 1'b0;
        grant_d1      <= '0;
        grant_d2      <= '0;
        grant_d3      <= '0;
      end else begin
        if (|grant) begin
          priority_lane <= next_priority;
        end
        rd_en    <= |grant;
        grant_d1 <= grant;
        grant_d2 <= grant_d1;
        grant_d3 <= grant_d2;
      end
    end

    always_ff @(posedge clk) begin
      rd_word <= granted_addr;
    end

    ram_2p_128x64 u_ram (
      .clk     (clk),
      .wr_en   (wr_en[macro]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask),
      .rd_en   (rd_en),
      .rd_addr (rd_word),
      .rd_data (rd_data[macro])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign rd_gnt[lane][macro]   = grant[lane];
      assign rd_valid[lane][macro] = grant_d3[lane];
    end

  end

endmodule
