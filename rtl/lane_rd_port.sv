// ============================================================================
// lane_rd_port.sv : one RE buffer read port shared by phases A and B
// ============================================================================
module lane_rd_port (
  input  logic       clk,
  input  logic       rst,

  input  logic       a_push,
  input  logic [6:0] a_addr,
  output logic       a_full,
  input  logic       b_want,
  input  logic [6:0] b_addr,
  output logic       b_take,

  output logic       rd_req,
  output logic [6:0] rd_addr,
  input  logic       rd_gnt,
  input  logic       data_valid,
  output logic       a_data,
  output logic       b_data
);

  // Phase A requests wait in a queue of two, so that rd_gnt reaches only
  // this port's registers and not the counters of phase A.
  logic [6:0] queue [2];
  logic [1:0] queue_count;
  logic       queue_wr;
  logic       queue_rd;
  logic       a_take;
  logic       load;
  logic       owner;
  logic [3:0] owner_fifo;
  logic [1:0] head;
  logic [1:0] tail;
  logic       push;

  assign a_full = (queue_count == 2'd2);

  // rd_gnt only picks between next values made from registers
  logic       queued;
  logic [1:0] count_kept;
  logic [1:0] count_taken;
  logic [6:0] next_addr;

  assign queued      = (queue_count != 2'd0);
  assign count_kept  = queue_count + 2'(a_push);
  assign count_taken = queue_count + 2'(a_push) - 2'd1;
  assign next_addr   = b_want ? b_addr : queue[queue_rd];
  assign load        = ~rd_req | rd_gnt;
  assign b_take      = load & b_want;
  assign a_take      = load & queued & ~b_want;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_wr    <= 1'b0;
      queue_rd    <= 1'b0;
    end else begin
      queue_count <= a_take ? count_taken : count_kept;
      queue_wr    <= queue_wr ^ a_push;
      queue_rd    <= queue_rd ^ a_take;
    end
  end

  always_ff @(posedge clk) begin
    if (a_push) begin
      queue[queue_wr] <= a_addr;
    end
  end

  // Request register, phase B first
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      owner  <= 1'b0;
    end else if (load) begin
      rd_req <= b_want | queued;
      owner  <= b_want;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rd_addr <= next_addr;
    end
  end

  // Owner of each granted read, in grant order
  assign push = rd_req & rd_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_fifo <= '0;
      head       <= '0;
      tail       <= '0;
    end else begin
      if (push) begin
        owner_fifo[tail] <= owner;
        tail             <= tail + 2'd1;
      end
      if (data_valid) begin
        head <= head + 2'd1;
      end
    end
  end

  assign a_data = data_valid & ~owner_fifo[head];
  assign b_data = data_valid & owner_fifo[head];

endmodule
