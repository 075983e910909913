// ============================================================================
// rmw_loop.sv : read-modify-write loop over single-port 256x256 SRAMs
// ============================================================================
module rmw_loop #(
  parameter int                   MACROS        = 4,
  parameter int                   TAG_WIDTH     = 8,
  parameter bit                   IDLE_ZERO     = 1'b0,
  // Operations whose tag matches under the mask: NO_READ ones do not use the
  // old word, KEEP ones leave it unchanged. The defaults match no tag.
  parameter logic [TAG_WIDTH-1:0] NO_READ_MASK  = '0,
  parameter logic [TAG_WIDTH-1:0] NO_READ_VALUE = '1,
  parameter logic [TAG_WIDTH-1:0] KEEP_MASK     = '0,
  parameter logic [TAG_WIDTH-1:0] KEEP_VALUE    = '1,
  // With FINISH_STAGE the user takes two cycles, modify and finish, for the
  // new word, and the write-back follows one cycle later. There is no
  // bypass then: the user holds any access to a word in flight.
  parameter bit                   FINISH_STAGE  = 1'b0
) (
  input  logic                 clk,
  input  logic                 reset,

  output logic                 sweeping,
  output logic [MACROS-1:0]    macro_blocked,

  input  logic                 issue_valid,
  input  logic [1:0]           issue_macro,
  input  logic [7:0]           issue_address,
  input  logic [TAG_WIDTH-1:0] issue_tag,

  output logic                 compare_valid,
  output logic [TAG_WIDTH-1:0] compare_tag,

  output logic                 modify_valid,
  output logic [1:0]           modify_macro,
  output logic [7:0]           modify_address,
  output logic [TAG_WIDTH-1:0] modify_tag,
  output logic [255:0]         modify_old,
  input  logic [255:0]         modify_new,

  output logic [2:0]           flight_valid,
  output logic [2:0][9:0]      flight_word,
  output logic [255:0]         compare_old
);

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------

  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic                 read_valid;
  logic [1:0]           read_macro;
  logic [7:0]           read_address;
  logic [TAG_WIDTH-1:0] read_tag;

  logic [1:0]           compare_macro;
  logic [7:0]           compare_address;

  logic [255:0]         write_data;

  // The stage whose word goes to the macro next cycle
  logic                 back_valid;
  logic [1:0]           back_macro;
  logic [7:0]           back_address;
  logic [TAG_WIDTH-1:0] back_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
      modify_valid  <= 1'b0;
    end else begin
      read_valid    <= issue_valid;
      compare_valid <= read_valid;
      modify_valid  <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro      <= issue_macro;
    read_address    <= issue_address;
    read_tag        <= issue_tag;
    compare_macro   <= read_macro;
    compare_address <= read_address;
    compare_tag     <= read_tag;
    modify_macro    <= compare_macro;
    modify_address  <= compare_address;
    modify_tag      <= compare_tag;
  end

  assign flight_valid = {modify_valid, compare_valid, read_valid};
  assign flight_word  = {{modify_macro, modify_address}, {compare_macro, compare_address},
                         {read_macro, read_address}};

  if (FINISH_STAGE) begin : g_finish
    logic                 finish_valid;
    logic [1:0]           finish_macro;
    logic [7:0]           finish_address;
    logic [TAG_WIDTH-1:0] finish_tag;

    always_ff @(posedge clk) begin
      if (reset) begin
        finish_valid <= 1'b0;
      end else begin
        finish_valid <= modify_valid;
      end
    end

    always_ff @(posedge clk) begin
      finish_macro   <= modify_macro;
      finish_address <= modify_address;
      finish_tag     <= modify_tag;
    end

    assign back_valid   = finish_valid;
    assign back_macro   = finish_macro;
    assign back_address = finish_address;
    assign back_tag     = finish_tag;
  end else begin : g_modify
    assign back_valid   = modify_valid;
    assign back_macro   = modify_macro;
    assign back_address = modify_address;
    assign back_tag     = modify_tag;
  end

  // A read may not reach a macro in the cycle of its write-back
  for (genvar m = 0; m < MACROS; m++) begin : g_blocked
    assign macro_blocked[m] = sweeping || (back_valid && back_macro == 2'(m));
  end

  // With IDLE_ZERO the user returns zero whenever modify_valid is low, which
  // covers the sweep and keeps the mask off the modify cycle
  if (IDLE_ZERO) begin : g_user_zero
    always_ff @(posedge clk) begin
      write_data <= modify_new;
    end
  end else begin : g_loop_zero
    always_ff @(posedge clk) begin
      if (sweeping) begin
        write_data <= 256'd0;
      end else begin
        write_data <= modify_new;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]        ram_enable;
  logic [MACROS-1:0]        ram_write;
  logic [MACROS-1:0][7:0]   ram_address;
  logic [MACROS-1:0][255:0] ram_data;
  logic                     issue_reads;
  logic                     back_writes;

  // An operation that does not use its old word does not read it, and one
  // that leaves the word unchanged does not write it back (the bypass still
  // forwards it). macro_blocked is as before, so the ports keep their timing.
  assign issue_reads = (issue_tag & NO_READ_MASK) != NO_READ_VALUE;
  assign back_writes = (back_tag & KEEP_MASK) != KEEP_VALUE;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic write_back;
    logic read_request;
    logic write_word;
    logic read_word;

    assign write_back   = back_valid && back_macro == 2'(m);
    assign read_request = issue_valid && issue_macro == 2'(m);
    assign write_word   = write_back && back_writes;
    assign read_word    = read_request && issue_reads;

    always_ff @(posedge clk) begin
      if (reset) begin
        ram_enable[m] <= 1'b0;
        ram_write[m]  <= 1'b0;
      end else begin
        ram_enable[m] <= sweeping || write_word || read_word;
        ram_write[m]  <= sweeping || write_word;
      end
    end

    always_ff @(posedge clk) begin
      if (sweeping) begin
        ram_address[m] <= sweep_address;
      end else if (write_back) begin
        ram_address[m] <= back_address;
      end else begin
        ram_address[m] <= issue_address;
      end
    end

    ram_1p_256x256 #(
      .READ_REGISTER (!FINISH_STAGE)
    ) u_ram (
      .clk     (clk),
      .enable  (ram_enable[m]),
      .wr_en   (ram_write[m]),
      .addr    (ram_address[m]),
      .wr_data (write_data),
      .rd_data (ram_data[m])
    );
  end

  logic [3:0]              blocked_any;
  logic [MACROS-1:0][31:0] from_ram;

  assign blocked_any = 4'(macro_blocked);

  if (FINISH_STAGE) begin : g_memory_only
    // ------------------------------------------------------------------------
    // Old value from the macro alone, selected in the compare cycle
    // ------------------------------------------------------------------------

    // The macros give their words unregistered. The word of the access is
    // selected from the macro outputs in the compare cycle, where the user
    // may take part of it early, and registered once for the modify cycle.
    logic issue_in_flight;

    always_ff @(posedge clk) begin
      for (int m = 0; m < MACROS; m++) begin
        from_ram[m] <= {32{read_macro == 2'(m)}};
      end
    end

    always_comb begin
      for (int part = 0; part < 32; part++) begin
        compare_old[8*part +: 8] = 8'd0;
        for (int m = 0; m < MACROS; m++) begin
          compare_old[8*part +: 8] = compare_old[8*part +: 8]
                                   | ({8{from_ram[m][part]}} & ram_data[m][8*part +: 8]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (compare_valid) begin
        modify_old <= compare_old;
      end
    end

    always_comb begin
      issue_in_flight = 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        issue_in_flight = issue_in_flight
                       || (flight_valid[stage] && flight_word[stage] == {issue_macro, issue_address});
      end
    end

    // Checked every cycle: a read never meets a write-back, and no access
    // is granted while its word is still on the way to the macro
    always_ff @(posedge clk) begin
      if (!reset && issue_valid) begin
        a_no_read_at_write_back : assert (!blocked_any[issue_macro]);
        a_word_settled : assert (!issue_in_flight);
      end
    end
  end else begin : g_bypass
    // ------------------------------------------------------------------------
    // Bypass match, registered one-hot
    // ------------------------------------------------------------------------

    assign compare_old = '0;

    logic                           write_valid;
    logic [1:0]                     write_macro;
    logic [7:0]                     write_address;
    logic                           last_valid;
    logic [1:0]                     last_macro;
    logic [7:0]                     last_address;
    logic [255:0]                   last_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid <= 1'b0;
        last_valid  <= 1'b0;
      end else begin
        write_valid <= modify_valid;
        last_valid  <= write_valid;
      end
    end

    always_ff @(posedge clk) begin
      write_macro   <= modify_macro;
      write_address <= modify_address;
      last_macro    <= write_macro;
      last_address  <= write_address;
    end

    // One copy of each select per 8 bits keeps the fanout off the add cycle
    logic                           match_modify;
    logic                           match_write;
    logic [31:0]                    from_write;
    logic [31:0]                    from_last;

    assign match_modify = modify_valid && {modify_macro, modify_address} == {compare_macro, compare_address};
    assign match_write  = write_valid && {write_macro, write_address} == {compare_macro, compare_address};

    always_ff @(posedge clk) begin
      last_data  <= write_data;
      from_write <= {32{compare_valid && match_modify}};
      from_last  <= {32{compare_valid && !match_modify && match_write}};
      for (int m = 0; m < MACROS; m++) begin
        from_ram[m] <= {32{compare_valid && !match_modify && !match_write && compare_macro == 2'(m)}};
      end
    end

    always_comb begin
      for (int part = 0; part < 32; part++) begin
        modify_old[8*part +: 8] = ({8{from_write[part]}} & write_data[8*part +: 8])
                                | ({8{from_last[part]}} & last_data[8*part +: 8]);
        for (int m = 0; m < MACROS; m++) begin
          modify_old[8*part +: 8] = modify_old[8*part +: 8]
                                  | ({8{from_ram[m][part]}} & ram_data[m][8*part +: 8]);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Bypass rule
    // ------------------------------------------------------------------------

    logic [MACROS-1:0] from_ram_lane0;
    logic              same_as_write;
    logic              same_as_last;

    for (genvar m = 0; m < MACROS; m++) begin : g_lane0
      assign from_ram_lane0[m] = from_ram[m][0];
    end

    assign same_as_write = write_valid && {write_macro, write_address} == {modify_macro, modify_address};
    assign same_as_last  = last_valid && {last_macro, last_address} == {modify_macro, modify_address};

    // Checked every cycle: a read never meets a write-back, and the youngest
    // older write of the same word is the source
    always_ff @(posedge clk) begin
      if (!reset && issue_valid) begin
        a_no_read_at_write_back : assert (!blocked_any[issue_macro]);
      end
      if (!reset && modify_valid && same_as_write) begin
        a_youngest_first : assert (from_write[0] && !from_last[0] && from_ram_lane0 == '0);
      end
      if (!reset && modify_valid && !same_as_write && same_as_last) begin
        a_last_written_second : assert (from_last[0] && !from_write[0] && from_ram_lane0 == '0);
      end
      if (!reset && modify_valid && !same_as_write && !same_as_last) begin
        a_memory_otherwise : assert (!from_write[0] && !from_last[0]
                                     && from_ram_lane0 == (MACROS'(1) << modify_macro));
      end
    end
  end

endmodule
