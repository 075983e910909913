// ============================================================================
// tb_beam_pairs.sv : beam-table loop, operation pairs at distance 1-4
// ============================================================================
module tb_beam_pairs;

  localparam logic [2:0] BEAM_READ    = 3'd0;
  localparam logic [2:0] BEAM_MERGE   = 3'd1;
  localparam logic [2:0] BEAM_SETSLOT = 3'd2;
  localparam logic [2:0] BEAM_AGE     = 3'd3;
  localparam logic [2:0] BEAM_CLEAR   = 3'd4;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         sweeping;
  logic         request_valid = 1'b0;
  logic         request_ready;
  logic [2:0]   request_operation = '0;
  logic [7:0]   request_word = '0;
  logic [2:0]   request_entry = '0;
  logic [9:0]   request_operand = '0;
  logic         done_valid;
  logic [2:0]   done_operation;
  logic [7:0]   done_word;
  logic [2:0]   done_entry;
  logic [1:0]   done_source;
  logic [255:0] done_data;

  always #1 clk = !clk;

  beam_table dut (
    .clk               (clk),
    .reset             (reset),
    .sweeping          (sweeping),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_operation (request_operation),
    .request_word      (request_word),
    .request_entry     (request_entry),
    .request_operand   (request_operand),
    .request_source    (2'd0),
    .done_valid        (done_valid),
    .done_operation    (done_operation),
    .done_word         (done_word),
    .done_entry        (done_entry),
    .done_source       (done_source),
    .done_data         (done_data)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  logic [255:0] model [256];
  logic [255:0] expected_old [$];
  logic [7:0]   expected_word [$];
  int           errors = 0;
  int           checks = 0;

  function automatic logic [255:0] apply(logic [255:0] word, logic [2:0] operation,
                                         logic [2:0] entry, logic [9:0] operand);
    logic [255:0] result;
    result = word;
    for (int index = 0; index < 8; index++) begin
      logic [9:0] filtered;
      logic [9:0] candidate;
      logic [2:0] run;
      logic       seen;
      logic       known;
      logic [6:0] slot;
      {filtered, candidate, run, seen, known, slot} = word[32*index +: 32];
      case (operation)
        BEAM_CLEAR: begin
          result[32*index +: 32] = '0;
        end
        BEAM_AGE: begin
          if (seen) begin
            result[32*index +: 32] = {candidate, candidate, (run == 3'd7) ? 3'd7 : run + 3'd1, 1'b0, 1'b1, slot};
          end else begin
            result[32*index +: 32] = {filtered, candidate, 3'd0, 1'b0, known, slot};
          end
        end
        BEAM_MERGE: begin
          if (index == int'(entry)) begin
            result[32*index +: 32] = {filtered, (seen && candidate >= operand) ? candidate : operand,
                                      run, 1'b1, known, slot};
          end
        end
        BEAM_SETSLOT: begin
          if (index == int'(entry)) begin
            result[32*index +: 32] = {filtered, candidate, run, seen, known, operand[6:0]};
          end
        end
        default: begin
        end
      endcase
    end
    return result;
  endfunction

  always @(negedge clk) begin
    if (done_valid) begin
      checks++;
      if (expected_old.size() == 0) begin
        $display("FAIL unexpected return");
        errors++;
      end else begin
        logic [255:0] old_value;
        logic [7:0]   word;
        old_value = expected_old.pop_front();
        word      = expected_word.pop_front();
        if (done_data !== old_value || done_word !== word) begin
          $display("FAIL word %0d: seen %h expected %h", done_word, done_data, old_value);
          errors++;
        end
      end
    end
  end

  task automatic issue(input logic [2:0] operation, input logic [7:0] word, input logic [2:0] entry,
                       input logic [9:0] operand, output longint granted);
    request_valid     = 1'b1;
    request_operation = operation;
    request_word      = word;
    request_entry     = entry;
    request_operand   = operand;
    #0;
    while (!request_ready) begin
      @(negedge clk);
    end
    granted = $time;
    expected_old.push_back(model[word]);
    expected_word.push_back(word);
    model[word] = apply(model[word], operation, entry, operand);
    @(negedge clk);
    request_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Pairs
  // --------------------------------------------------------------------------

  logic [2:0] kinds [3] = '{BEAM_MERGE, BEAM_CLEAR, BEAM_READ};
  string      names [3] = '{"update", "clear", "read"};

  initial begin
    longint first_grant;
    longint second_grant;
    longint other;

    for (int index = 0; index < 256; index++) begin
      model[index] = '0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    while (sweeping) @(negedge clk);

    for (int same = 1; same >= 0; same--) begin
      for (int first = 0; first < 3; first++) begin
        for (int second = 0; second < 3; second++) begin
          for (int distance = 1; distance <= 4; distance++) begin
            logic [7:0] word_a;
            logic [7:0] word_b;
            logic [2:0] entry;
            word_a = 8'($urandom_range(0, 255));
            word_b = same ? word_a : word_a + 8'd1;
            entry  = 3'($urandom_range(0, 7));

            // Seen entries with a burst candidate, then aged once
            issue(BEAM_MERGE, word_a, entry, 10'($urandom), other);
            issue(BEAM_MERGE, word_b, entry, 10'($urandom), other);
            issue(BEAM_AGE, word_a, 3'd0, 10'd0, other);
            issue(BEAM_MERGE, word_a, entry, 10'($urandom), other);
            settle();

            issue(kinds[first], word_a, entry, 10'($urandom), first_grant);
            repeat (distance - 1) @(negedge clk);
            issue(kinds[second], word_b, entry, 10'($urandom), second_grant);
            settle();
            issue(BEAM_READ, word_a, 3'd0, 10'd0, other);
            issue(BEAM_READ, word_b, 3'd0, 10'd0, other);
            settle();
            $display("pair %s then %s, distance %0d, %s: issued %0d cycles apart",
                     names[first], names[second], distance, same ? "same word" : "next word",
                     (second_grant - first_grant) / 2);
          end
        end
      end
    end

    // Back-to-back traffic of every operation on a few words
    for (int index = 0; index < 3000; index++) begin
      logic [2:0] operation;
      operation = 3'($urandom_range(0, 4));
      issue(operation, 8'($urandom_range(0, 3)), 3'($urandom_range(0, 7)), 10'($urandom), other);
    end
    settle();

    if (errors == 0 && expected_old.size() == 0) begin
      $display("PASS beam pairs: %0d accesses checked", checks);
    end else begin
      $display("FAIL beam pairs: %0d errors, %0d accesses missing", errors, expected_old.size());
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL beam pairs: watchdog");
    $finish;
  end

endmodule
