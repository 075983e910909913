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
  input  logic                        cp_abort,
  output logic                        wr_free,
  output logic                        wr_half,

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
  // Half states
  // --------------------------------------------------------------------------

  half_state_t [1:0] state;
  logic [1:0][1:0]   next_symbol;
  logic              last_taken;
  logic              open_half;
  logic              open_valid;
  logic [1:0]        is_free;
  logic              done_half;
  logic [1:0]        done_symbol;
  logic              done_accept;
  logic              done_final;

  assign is_free[0] = (state[0] == FREE);
  assign is_free[1] = (state[1] == FREE);
  assign wr_free    = |is_free;

  // Alternate when both halves are free, so that a half just aborted is the
  // last one taken again
  assign wr_half = (&is_free) ? ~last_taken : is_free[1];

  // Symbols count in order 1, 2, 3. A symbol of an aborted carrier-port that
  // leaves the transform after its half was taken again only leaves a shift,
  // which the real symbol overwrites later.
  assign done_half   = sym_done_tag[2];
  assign done_symbol = sym_done_tag[1:0];
  assign done_accept = sym_done & (state[done_half] == WRITING) & (done_symbol != 2'd3);
  assign done_final  = done_accept & (done_symbol == 2'd2)
                     & (next_symbol[done_half] == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= {FREE, FREE};
      next_symbol <= '0;
      last_taken  <= 1'b1;
      open_valid  <= 1'b0;
      open_half   <= 1'b0;
      cp_ready    <= 1'b0;
    end else begin
      cp_ready <= 1'b0;

      // Completion of a symbol
      if (done_accept & (done_symbol == next_symbol[done_half]) & ~done_final) begin
        next_symbol[done_half] <= next_symbol[done_half] + 2'd1;
      end
      if (done_final & ~(cp_abort & open_valid & (open_half == done_half))) begin
        state[done_half] <= READY;
        cp_ready         <= 1'b1;
        if (open_half == done_half) begin
          open_valid <= 1'b0;
        end
      end

      // Abort of the carrier-port being written
      if (cp_abort & open_valid & (state[open_half] == WRITING)) begin
        state[open_half] <= FREE;
        open_valid       <= 1'b0;
      end

      // Release by the scheduler
      if (half_release & (state[release_half] == READY)) begin
        state[release_half] <= FREE;
      end

      // Start of a carrier-port
      if (cp_start & wr_free) begin
        state[wr_half]       <= WRITING;
        next_symbol[wr_half] <= 2'd0;
        last_taken           <= wr_half;
        open_half            <= wr_half;
        open_valid           <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cp_ready_half <= done_half;
  end

  // --------------------------------------------------------------------------
  // Header and shifts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (cp_start & wr_free) begin
      half_hdr[wr_half] <= cp_hdr;
    end
    if (done_accept) begin
      half_shift[done_half][done_symbol] <= sym_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Write port, one RE through the lane mask
  // --------------------------------------------------------------------------

  logic [2:0]  wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic        wr_take;

  assign wr_take = re_wr_en & (state[re_wr_tag[2]] == WRITING) & (re_wr_tag[1:0] != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en <= 3'd0;
    end else begin
      wr_en <= {3{wr_take}} & (3'd1 << re_wr_tag[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= {re_wr_tag[2], re_wr_word};
    wr_data <= {4{re_wr_data}};
    wr_mask <= 64'hFFFF << (16 * re_wr_lane);
  end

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
