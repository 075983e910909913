// ============================================================================
// tb_profile_format.sv : profile loop adds in the bin format, access pairs
// ============================================================================
module tb_profile_format;

  `include "format.svh"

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
  logic [255:0] update_data = 'x;
  logic         readout_valid = 1'b0;
  logic         readout_ready;
  logic         readout_keep = 1'b0;
  logic [6:0]   readout_slot = '0;
  logic [2:0]   readout_word = '0;
  logic         readout_data_valid;
  logic [255:0] readout_data;

  always #1 clk = !clk;

  logic [3:0][255:0] operand_line;
  logic [3:0]        operand_valid = '0;

  always @(posedge clk) begin
    operand_valid <= {operand_valid[2:0], update_valid && update_ready && !update_clear};
    operand_line  <= {operand_line[2:0], update_data};
  end

  profile_accum dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_clear       (update_clear),
    .update_slot        (update_slot),
    .update_word        (update_word),
    .update_data        (operand_hold),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .readout_keep       (readout_keep),
    .readout_slot       (readout_slot),
    .readout_word       (readout_word),
    .lock_valid         (1'b0),
    .lock_slot          (7'd0),
    .readout_data_valid (readout_data_valid),
    .readout_data       (readout_data)
  );

  // The compare and modify cycles of an add, two and three cycles after
  // its grant, present its operand, x otherwise
  logic [255:0] operand_hold;

  always_comb begin
    operand_hold = 'x;
    for (int age = 1; age < 3; age++) begin
      if (operand_valid[age]) operand_hold = operand_line[age];
    end
  end

  logic [255:0] model [1024];
  logic [255:0] expected_returns [$];
  int           errors = 0;
  int           checks = 0;
  longint       cycle = 0;
  longint       last_grant [1024];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [255:0] word_add(logic [255:0] a, logic [255:0] b);
    for (int bin = 0; bin < 8; bin++) begin
      a[32*bin +: 32] = bin_add(a[32*bin +: 32], b[32*bin +: 32]);
    end
    return a;
  endfunction

  // Bins from the scaler's range: small, near 2^25 and far above it
  function automatic logic [255:0] random_operand();
    logic [255:0] value;
    for (int bin = 0; bin < 8; bin++) begin
      case ($urandom_range(0, 3))
        0:       value[32*bin +: 32] = bin_encode(16'($urandom), 6'($urandom_range(0, 20)));
        1:       value[32*bin +: 32] = bin_encode(16'($urandom), 6'($urandom_range(30, 40)));
        default: value[32*bin +: 32] = bin_encode(16'($urandom), 6'($urandom_range(0, 63)));
      endcase
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (readout_data_valid) begin
      logic [255:0] expected;
      checks++;
      expected = expected_returns.pop_front();
      if (readout_data !== expected) begin
        $display("FAIL readout at cycle %0d: got %h expected %h", cycle, readout_data, expected);
        errors++;
      end
    end
  end

  function automatic int word_index(logic [6:0] slot, logic [2:0] word);
    return {slot, word};
  endfunction

  // Requests at the falling edge, grant at the next rising edge
  task automatic issue(input int operation, input logic [6:0] slot, input logic [2:0] word,
                       input logic [255:0] operand);
    int index;
    index = word_index(slot, word);
    if (operation == READOUT || operation == READ) begin
      readout_valid = 1'b1;
      readout_keep  = operation == READ;
      readout_slot  = slot;
      readout_word  = word;
      #0;
      while (!readout_ready) @(negedge clk);
      expected_returns.push_back(model[index]);
      if (operation == READOUT) model[index] = '0;
    end else begin
      update_valid = 1'b1;
      update_clear = operation == CLEAR;
      update_slot  = slot;
      update_word  = word;
      update_data  = operand;
      #0;
      while (!update_ready) @(negedge clk);
      model[index] = (operation == CLEAR) ? '0 : word_add(model[index], operand);
    end
    if (cycle - last_grant[index] < 5) begin
      $display("FAIL word %0d granted %0d cycles after its last access", index, cycle - last_grant[index]);
      errors++;
    end
    last_grant[index] = cycle;
    @(negedge clk);
    readout_valid = 1'b0;
    update_valid  = 1'b0;
    update_data   = 'x;
  endtask

  task automatic run_pair(input int first, input int second, input int distance, input bit same_word);
    logic [6:0] slot;
    logic [2:0] word;
    slot = 7'($urandom_range(0, 127));
    word = 3'($urandom_range(0, 7));
    issue(ADD, slot, word, random_operand());
    issue(ADD, slot, word + 3'd1, random_operand());
    repeat (8) @(negedge clk);
    issue(first, slot, word, random_operand());
    repeat (distance - 1) @(negedge clk);
    issue(second, slot, same_word ? word : word + 3'd1, random_operand());
    repeat (8) @(negedge clk);
    issue(READOUT, slot, word, '0);
    issue(READOUT, slot, word + 3'd1, '0);
    repeat (8) @(negedge clk);
  endtask

  initial begin
    for (int index = 0; index < 1024; index++) begin
      model[index] = '0;
      last_grant[index] = -100;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (!update_ready) @(negedge clk);

    for (int same = 1; same >= 0; same--) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          for (int distance = 1; distance <= 6; distance++) begin
            run_pair(first, second, distance, same == 1);
          end
        end
      end
    end

    // Long sums on a few words of all four macros, then every word read out
    for (int index = 0; index < 4000; index++) begin
      int operation;
      operation = ($urandom_range(0, 19) < 17) ? ADD : $urandom_range(1, 3);
      issue(operation, 7'($urandom_range(0, 127) & 7'h61), 3'($urandom_range(0, 1)), random_operand());
    end
    for (int slot = 0; slot < 128; slot++) begin
      if ((slot & 7'h61) == slot) begin
        issue(READOUT, 7'(slot), 3'd0, '0);
        issue(READOUT, 7'(slot), 3'd1, '0);
      end
    end
    repeat (10) @(negedge clk);

    if (errors == 0 && expected_returns.size() == 0 && checks > 0) begin
      $display("PASS profile format: %0d returns checked", checks);
    end else begin
      $display("FAIL profile format: %0d errors, %0d returns missing", errors, expected_returns.size());
    end
    $finish;
  end

endmodule
