// =============================================================================
// ttc_crossbar.sv  Lookup decode, lookup credits and bank clear queues
// =============================================================================

module ttc_crossbar
  import ttc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // lookups from the root
  input  logic                               fw_valid,
  input  logic [1:0]                         fw_bank,
  output logic [BANKS-1:0]                   fw_credit,
  output logic [BANKS-1:0]                   lk_valid,
  input  logic [BANKS-1:0]                   lk_credit,

  // clears from the banks
  input  logic [BANKS-1:0]                   bank_cl_valid,
  input  logic [BANKS-1:0][LINE_BITS-1:0]    bank_cl_line,
  input  logic [BANKS-1:0][SEQ_BITS-1:0]     bank_cl_seq,
  output logic [BANKS-1:0]                   bank_cl_credit,

  // clears toward the root
  output logic                               root_cl_valid,
  output logic [1:0]                         root_cl_bank,
  output logic [LINE_BITS-1:0]               root_cl_line,
  output logic [SEQ_BITS-1:0]                root_cl_seq,
  input  logic                               root_cl_credit,

  output logic                               idle
);

  localparam int DEPTH        = CLEAR_CREDITS;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(ROOT_CLEARS + 1);

  logic [BANKS-1:0]                   arrive_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]    arrive_line;
  logic [BANKS-1:0][SEQ_BITS-1:0]     arrive_seq;
  logic [BANKS-1:0][COUNT_BITS-1:0]   queue_count;
  logic [BANKS-1:0][POINTER_BITS-1:0] queue_head;
  logic [BANKS-1:0][POINTER_BITS-1:0] queue_tail;
  logic [LINE_BITS-1:0]               queue_line [BANKS][DEPTH];
  logic [SEQ_BITS-1:0]                queue_seq  [BANKS][DEPTH];
  logic [BANKS-1:0]                   queue_ready;
  logic [BANKS-1:0]                   queue_pop;

  logic [1:0]                         pick_pointer;
  logic [1:0]                         pick_bank;
  logic                               pick_valid;
  logic                               send;
  logic [CREDIT_BITS-1:0]             root_credits;
  logic                               root_credit_return;

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup decode, edge 4 to 5
  // ---------------------------------------------------------------------------
  // The bank is fw_line[1:0]. No register stands here, so the root's output
  // register feeds each bank's input register directly.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lk_valid[bank] = fw_valid & (fw_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_credit <= '0;
    end else begin
      fw_credit <= lk_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear queues
  // ---------------------------------------------------------------------------
  // Clears are registered as they arrive, since the queue counters missed
  // the clock after the wire from the far banks. A bank sends a clear only
  // with one of its CLEAR_CREDITS credits, and a clear in an arrival
  // register holds no queue entry, so a queue never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= bank_cl_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_line <= bank_cl_line;
    arrive_seq  <= bank_cl_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (arrive_valid[bank]) begin
          queue_tail[bank] <= next_pointer(queue_tail[bank]);
        end
        if (queue_pop[bank]) begin
          queue_head[bank] <= next_pointer(queue_head[bank]);
        end
        queue_count[bank] <= queue_count[bank] + COUNT_BITS'(arrive_valid[bank]) - COUNT_BITS'(queue_pop[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (arrive_valid[bank]) begin
        queue_line[bank][queue_tail[bank]] <= arrive_line[bank];
        queue_seq[bank][queue_tail[bank]]  <= arrive_seq[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin toward the root
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_ready[bank] = queue_count[bank] != '0;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_bank  = pick_pointer;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (queue_ready[2'(pick_pointer + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_bank  = 2'(pick_pointer + 2'(offset));
      end
    end
  end

  assign send = pick_valid & (root_credits != '0);

  always_comb begin
    queue_pop = '0;
    if (send) begin
      queue_pop[pick_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pointer       <= '0;
      root_cl_valid      <= 1'b0;
      bank_cl_credit     <= '0;
      root_credit_return <= 1'b0;
      root_credits       <= CREDIT_BITS'(ROOT_CLEARS);
    end else begin
      if (send) begin
        pick_pointer <= pick_bank + 1'b1;
      end
      root_cl_valid      <= send;
      bank_cl_credit     <= queue_pop;
      root_credit_return <= root_cl_credit;
      root_credits       <= root_credits - CREDIT_BITS'(send) + CREDIT_BITS'(root_credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      root_cl_bank <= pick_bank;
      root_cl_line <= queue_line[pick_bank][queue_head[pick_bank]];
      root_cl_seq  <= queue_seq[pick_bank][queue_head[pick_bank]];
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (queue_ready == '0) & !root_cl_valid & (bank_cl_valid == '0) & (arrive_valid == '0);
    end
  end

endmodule
