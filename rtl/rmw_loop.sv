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
  parameter logic [TAG_WIDTH-1:0] KEEP_VALUE    = '1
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
  input  logic [255:0]         modify_new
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

  // A read may not reach a macro in the cycle of its write-back
  for (genvar m = 0; m < MACROS; m++) begin : g_blocked
    assign macro_blocked[m] = sweeping || (modify_valid && modify_macro == 2'(m));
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

  logic                 write_valid;
  logic [1:0]           write_macro;
  logic [7:0]           write_address;
  logic [255:0]         write_data;

  logic                 last_valid;
  logic [1:0]           last_macro;
  logic [7:0]           last_address;
  logic [255:0]         last_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
      modify_valid  <= 1'b0;
      write_valid   <= 1'b0;
      last_valid    <= 1'b0;
    end else begin
      read_valid    <= issue_valid;
      compare_valid <= read_valid;
      modify_valid  <= compare_valid;
      write_valid   <= modify_valid;
      last_valid    <= write_valid;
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
    write_macro     <= modify_macro;
    write_address   <= modify_address;
    last_macro      <= write_macro;
    last_address    <= write_address;
    last_data       <= write_data;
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
  logic                     modify_writes;

  // An operation that does not use its old word does not read it, and one
  // that leaves the word unchanged does not write it back (the bypass still
  // forwards it). macro_blocked is as before, so the ports keep their timing.
  assign issue_reads   = (issue_tag & NO_READ_MASK) != NO_READ_VALUE;
  assign modify_writes = (modify_tag & KEEP_MASK) != KEEP_VALUE;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic write_back;
    logic read_request;
    logic write_word;
    logic read_word;

    assign write_back   = modify_valid && modify_macro == 2'(m);
    assign read_request = issue_valid && issue_macro == 2'(m);
    assign write_word   = write_back && modify_writes;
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
        ram_address[m] <= modify_address;
      end else begin
        ram_address[m] <= issue_address;
      end
    end

    ram_1p_256x256 u_ram (
      .clk     (clk),
      .enable  (ram_enable[m]),
      .wr_en   (ram_write[m]),
      .addr    (ram_address[m]),
      .wr_data (write_data),
      .rd_data (ram_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Bypass match, registered one-hot
  // --------------------------------------------------------------------------

  // One copy of each select per 8 bits keeps the fanout off the add cycle
  logic                           match_modify;
  logic                           match_write;
  logic [31:0]                    from_write;
  logic [31:0]                    from_last;
  logic [MACROS-1:0][31:0]        from_ram;

  assign match_modify = modify_valid && {modify_macro, modify_address} == {compare_macro, compare_address};
  assign match_write  = write_valid && {write_macro, write_address} == {compare_macro, compare_address};

  always_ff @(posedge clk) begin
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

  // --------------------------------------------------------------------------
  // Bypass rule
  // --------------------------------------------------------------------------

  logic [MACROS-1:0] from_ram_lane0;
  logic              same_as_write;
  logic              same_as_last;

  for (genvar m = 0; m < MACROS; m++) begin : g_lane0
    assign from_ram_lane0[m] = from_ram[m][0];
  end

  assign same_as_write = write_valid && {write_macro, write_address} == {modify_macro, modify_address};
  assign same_as_last  = last_valid && {last_macro, last_address} == {modify_macro, modify_address};

  logic [3:0] blocked_any;

  assign blocked_any = 4'(macro_blocked);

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

endmodule
