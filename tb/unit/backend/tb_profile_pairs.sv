// ============================================================================
// tb_profile_pairs.sv : profile loop, every operation pair at distance 1-4
// ============================================================================
module tb_profile_pairs;

  localparam int ADD     = 0;
  localparam int CLEAR   = 1;
  localparam int READOUT = 2;
  localparam int READ    = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         update_valid = 1'b0;
  logic         update_ready;
  logic         update_clear = 1'b0;
  logic [6:0]   update_slot = '0;
  logic [2:0]   update_word = '0;
  logic [255:0] update_data;
  logic [255:0] update_operand = '0;
  logic         readout_valid = 1'b0;
  logic         readout_ready;
  logic         readout_keep = 1'b0;
  logic         lock_valid = 1'b0;
  logic [6:0]   lock_slot = '0;
  logic [6:0]   readout_slot = '0;
  logic [2:0]   readout_word = '0;
  logic         readout_data_valid;
  logic [255:0] readout_data;

  always #1 clk = !clk;

  // The operand of an add is presented in its compare and modify cycles, two
  // and three cycles after its grant (backend datasheet, section 5.3), x
  // otherwise
  logic [2:0][255:0] operand_line = '0;
  logic [2:0]        operand_valid = '0;

  always @(posedge clk) begin
    operand_valid <= {operand_valid[1:0], update_valid && update_ready && !update_clear};
    operand_line  <= {operand_line[1:0], update_operand};
  end

  assign update_data = operand_valid[1] ? operand_line[1] : (operand_valid[2] ? operand_line[2] : 'x);

  profile_accum dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  logic [255:0] model [1024];
  logic [255:0] expected_returns [$];
  int           errors = 0;
  int           checks = 0;
  longint       cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Add of two bin words, backend datasheet Table 5.2: a has the larger
  // base max(E, 1), b is shifted to it, and a sum of 2^26 or more is halved
  function automatic logic [31:0] word_add(logic [31:0] x, logic [31:0] y);
    logic [31:0] a;
    logic [31:0] b;
    int          base_a;
    int          base_b;
    int          shift;
    logic [26:0] sum;
    a = x;
    b = y;
    if ((y[31:26] > 6'd1 ? int'(y[31:26]) : 1) > (x[31:26] > 6'd1 ? int'(x[31:26]) : 1)) begin
      a = y;
      b = x;
    end
    base_a = a[31:26] > 6'd1 ? int'(a[31:26]) : 1;
    base_b = b[31:26] > 6'd1 ? int'(b[31:26]) : 1;
    shift  = base_a - base_b;
    sum    = {1'b0, a[25:0]} + ((shift >= 26) ? 27'd0 : ({1'b0, b[25:0]} >> shift));
    if (sum[26]) begin
      sum    = sum >> 1;
      base_a = base_a + 1;
    end
    if (base_a == 1 && !sum[25]) begin
      return {6'd0, sum[25:0]};
    end
    if (base_a > 63) begin
      return {6'd63, 26'h3FF_FFFF};
    end
    return {6'(base_a), sum[25:0]};
  endfunction

  function automatic logic [255:0] word_add_8(logic [255:0] a, logic [255:0] b);
    logic [255:0] result;
    for (int bin = 0; bin < 8; bin++) begin
      result[32*bin +: 32] = word_add(a[32*bin +: 32], b[32*bin +: 32]);
    end
    return result;
  endfunction

  function automatic int word_index(logic [6:0] slot, logic [2:0] word);
    return {slot[6:5], slot[4:0], word};
  endfunction

  // Operand of bin words (section 5.2): small, plain below 2^25, around the
  // change to E = 1, any exponent, and near the top word, which saturates
  function automatic logic [31:0] random_word();
    case ($urandom_range(0, 5))
      0:       return 32'($urandom_range(0, 255));
      1:       return {6'd0, 1'b0, 25'($urandom)};
      2:       return $urandom_range(0, 1) ? {6'd0, 26'h1FF_FFFF - 26'($urandom_range(0, 255))}
                                           : {6'd1, 26'h200_0000 + 26'($urandom_range(0, 255))};
      3:       return {6'd63, 26'h3FF_FF00 + 26'($urandom_range(0, 255))};
      default: return {6'($urandom_range(1, 63)), 1'b1, 25'($urandom)};
    endcase
  endfunction

  function automatic logic [255:0] random_operand();
    logic [255:0] value;
    for (int bin = 0; bin < 8; bin++) begin
      value[32*bin +: 32] = random_word();
    end
    return value;
  endfunction

  // Readout returns are checked in order against the model
  always @(posedge clk) begin
    if (readout_data_valid) begin
      checks++;
      if (expected_returns.size() == 0) begin
        $display("FAIL unexpected readout at cycle %0d", cycle);
        errors++;
      end else begin
        logic [255:0] expected;
        expected = expected_returns.pop_front();
        if (readout_data !== expected) begin
          $display("FAIL readout at cycle %0d: got %h expected %h", cycle, readout_data, expected);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue one operation, returning the cycle of its grant
  // --------------------------------------------------------------------------

  // Requests are driven and ready is sampled at the falling edge, the grant
  // happens at the next rising edge, and the task returns at the falling edge
  // after it
  task automatic issue(input int operation, input logic [6:0] slot, input logic [2:0] word,
                       input logic [255:0] operand, output longint granted);
    if (operation == READOUT || operation == READ) begin
      readout_valid = 1'b1;
      readout_keep  = operation == READ;
      readout_slot  = slot;
      readout_word  = word;
      #0;
      while (!readout_ready) begin
        @(negedge clk);
      end
      granted = cycle;
      expected_returns.push_back(model[word_index(slot, word)]);
      if (operation == READOUT) begin
        model[word_index(slot, word)] = '0;
      end
      @(negedge clk);
      readout_valid = 1'b0;
    end else begin
      update_valid = 1'b1;
      update_clear = operation == CLEAR;
      update_slot  = slot;
      update_word  = word;
      update_operand = operand;
      #0;
      while (!update_ready) begin
        @(negedge clk);
      end
      granted = cycle;
      if (operation == CLEAR) begin
        model[word_index(slot, word)] = '0;
      end else begin
        model[word_index(slot, word)] = word_add_8(model[word_index(slot, word)], operand);
      end
      @(negedge clk);
      update_valid = 1'b0;
    end
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Pairs
  // --------------------------------------------------------------------------

  string names [4] = '{"update", "clear", "read-and-clear", "read"};

  task automatic run_pair(input int first, input int second, input int distance, input bit same_word);
    logic [6:0] slot_a;
    logic [2:0] word_a;
    logic [6:0] slot_b;
    logic [2:0] word_b;
    longint     granted_a;
    longint     granted_b;
    longint     final_a;
    longint     final_b;

    slot_a = 7'($urandom_range(0, 127));
    word_a = 3'($urandom_range(0, 7));
    slot_b = slot_a;
    word_b = same_word ? word_a : word_a + 3'd1;

    // Known starting contents
    issue(ADD, slot_a, word_a, random_operand(), granted_a);
    issue(ADD, slot_b, word_b, random_operand(), granted_b);
    settle();

    issue(first, slot_a, word_a, random_operand(), granted_a);
    repeat (distance - 1) @(negedge clk);
    issue(second, slot_b, word_b, random_operand(), granted_b);
    settle();

    // Final contents
    issue(READOUT, slot_a, word_a, '0, final_a);
    if (!same_word) begin
      issue(READOUT, slot_b, word_b, '0, final_b);
    end
    settle();
    $display("pair %s then %s, distance %0d, %s: issued %0d cycles apart",
             names[first], names[second], distance, same_word ? "same word" : "same macro",
             granted_b - granted_a);
  endtask

  initial begin
    for (int index = 0; index < 1024; index++) begin
      model[index] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    // Nothing is taken during the reset sweep
    for (int index = 0; index < 256; index++) begin
      if (update_ready || readout_ready) begin
        $display("FAIL request taken during the reset sweep");
        errors++;
      end
      @(negedge clk);
    end
    while (!update_ready) @(negedge clk);

    for (int same = 1; same >= 0; same--) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          for (int distance = 1; distance <= 4; distance++) begin
            run_pair(first, second, distance, same == 1);
          end
        end
      end
    end

    // Back-to-back traffic over all four macros
    for (int index = 0; index < 2000; index++) begin
      longint granted;
      int     operation;
      operation = ($urandom_range(0, 9) < 7) ? ADD : $urandom_range(1, 3);
      issue(operation, 7'($urandom_range(0, 127) & 7'h61), 3'($urandom_range(0, 1)), random_operand(), granted);
    end
    settle();

    // A locked slot holds its updates and nothing else
    begin
      longint granted;
      lock_valid   = 1'b1;
      lock_slot    = 7'd9;
      update_valid = 1'b1;
      update_clear = 1'b0;
      update_slot  = 7'd9;
      update_word  = 3'd2;
      repeat (20) begin
        @(negedge clk);
        if (update_ready) begin
          $display("FAIL update of the locked slot would be granted");
          errors++;
        end
      end
      update_valid = 1'b0;
      issue(ADD, 7'd10, 3'd2, random_operand(), granted);
      lock_valid = 1'b0;
      issue(ADD, 7'd9, 3'd2, random_operand(), granted);
      issue(READOUT, 7'd9, 3'd2, '0, granted);
      issue(READOUT, 7'd10, 3'd2, '0, granted);
      settle();
    end

    if (errors == 0 && expected_returns.size() == 0) begin
      $display("PASS profile pairs: %0d returns checked", checks);
    end else begin
      $display("FAIL profile pairs: %0d errors, %0d returns missing", errors, expected_returns.size());
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL profile pairs: watchdog");
    $finish;
  end

endmodule
