// =============================================================================
// ttc_dram_port.sv  DRAM scheduler port, write-back assembly, fill broadcast
// =============================================================================

module ttc_dram_port
  import ttc_pkg::*;
#(
  parameter int CACHES = BANKS + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // table bases
  input  logic [ADDR_BITS-LINE_BITS-1:0]      leaf_base,
  input  logic [ADDR_BITS-ROOT_LINE_BITS-1:0] root_base,

  // request headers, banks first and the root last
  input  logic [CACHES-1:0]                   mq_valid,
  input  logic [CACHES-1:0]                   mq_write,
  input  logic [CACHES-1:0][LINE_BITS-1:0]    mq_line,
  input  logic [CACHES-1:0][ENTRY_BITS-1:0]   mq_entry,
  output logic [CACHES-1:0]                   mq_credit,
  output logic [CACHES-1:0]                   mq_grant,

  // write-back beats from the west station, the east station and the root
  input  logic [2:0]                          wb_valid,
  input  logic [2:0][BEAT_BITS-1:0]           wb_data,

  // fill broadcast
  output logic [CACHES-1:0]                   mf_valid,
  output logic [CACHES-1:0][ENTRY_BITS-1:0]   mf_entry,
  output logic [CACHES-1:0][BEAT_BITS-1:0]    mf_data,
  input  logic [CACHES-1:0]                   mf_credit,

  // scheduler port
  output logic                                dram_req_valid,
  input  logic                                dram_req_ready,
  output logic                                dram_req_write,
  output logic [ADDR_BITS-1:0]                dram_req_addr,
  output logic [DRAM_TAG_BITS-1:0]            dram_req_tag,
  output logic [8*COLUMN_BITS-1:0]            dram_req_data,
  input  logic                                dram_rsp_valid,
  output logic                                dram_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]            dram_rsp_tag,
  input  logic [8*COLUMN_BITS-1:0]            dram_rsp_data,

  output logic                                idle
);

  localparam int LINE_DATA     = 8 * COLUMN_BITS;
  localparam int DEPTH         = DRAM_CREDITS;
  localparam int POINTER_BITS  = $clog2(DEPTH);
  localparam int CACHE_INDEX   = $clog2(CACHES);
  localparam int BEAT_INDEX    = (LINE_BEATS > 1) ? $clog2(LINE_BEATS) : 1;
  localparam int FILL_BITS     = $clog2(FILL_CREDITS + 1);
  localparam int HOLD_ENTRIES  = 2;
  localparam int SLOTS         = 3;
  localparam int SLOT_INDEX    = $clog2(SLOTS);
  localparam int SLOT_COUNT_BITS = $clog2(SLOTS + 1);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [CACHES-1:0][POINTER_BITS:0]   queue_head;
  logic [CACHES-1:0][POINTER_BITS:0]   queue_tail;
  logic                                queue_write [CACHES][DEPTH];
  logic [LINE_BITS-1:0]                queue_line  [CACHES][DEPTH];
  logic [ENTRY_BITS-1:0]               queue_entry [CACHES][DEPTH];
  logic [CACHES-1:0]                   queue_pop;
  logic [CACHES-1:0]                   head_valid;
  logic [CACHES-1:0]                   head_write;
  logic [LINE_BITS-1:0]                head_line  [CACHES];
  logic [ENTRY_BITS-1:0]               head_entry [CACHES];
  logic [ADDR_BITS-1:0]                head_addr  [CACHES];

  logic [CACHES-1:0]                   grant_request;
  logic [CACHES-1:0]                   read_request;
  logic [CACHES-1:0]                   grant_pointer;
  logic [CACHES-1:0]                   grant_choice;
  logic [CACHE_INDEX-1:0]              grant_cache;
  logic                                grant_valid;
  logic [CACHES-1:0]                   read_pointer;
  logic [CACHES-1:0]                   read_choice;
  logic                                read_valid;
  logic [ADDR_BITS-1:0]                grant_addr;
  logic [ADDR_BITS-1:0]                read_addr;
  logic [DRAM_TAG_BITS-1:0]            read_tag;

  logic [SLOT_INDEX-1:0]               slot_tail;
  logic [SLOT_INDEX-1:0]               slot_head;
  logic [SLOT_INDEX-1:0]               land_slot;
  logic                                land_beat;
  logic [SLOT_COUNT_BITS-1:0]          slot_count;
  logic [SLOTS-1:0]                    slot_valid;
  logic [CACHE_INDEX-1:0]              slot_cache [SLOTS];
  logic [ADDR_BITS-1:0]                slot_addr  [SLOTS];
  logic [SLOTS-1:0]                    slot_first;
  logic [SLOTS-1:0]                    slot_second;
  logic [BEAT_BITS-1:0]                slot_data  [SLOTS][LINE_BEATS];
  logic [CACHES-1:0]                   write_pending;
  logic                                land_valid;
  logic [BEAT_BITS-1:0]                land_data;
  logic                                write_ready;
  logic                                write_bypass;

  logic                                slot_open;
  logic                                request_clk;
  logic                                request_data_clk;
  logic [CACHES-1:0]                   fill_clk;
  logic [CACHES-1:0]                   fill_load;
  logic                                issue_write;
  logic                                issue_read;

  logic                                return_valid;
  logic                                return_offered;
  logic                                return_clk;
  logic [DRAM_TAG_BITS-1:0]            return_tag;
  logic [LINE_DATA-1:0]                return_data;

  logic [DRAM_TAG_BITS-1:0]            hold_tag  [HOLD_ENTRIES];
  logic [LINE_DATA-1:0]                hold_data [HOLD_ENTRIES];
  logic                                hold_head;
  logic                                hold_tail;
  logic [1:0]                          hold_count;
  logic [1:0]                          hold_count_next;
  logic                                hold_accept;
  logic                                hold_pop;

  logic [CACHE_BITS-1:0]               fill_cache;
  logic                                fill_known;
  logic                                fill_credit_ok;
  logic                                fill_send;
  logic                                fill_drop;
  logic                                fill_last;
  logic [BEAT_INDEX-1:0]               fill_beat;
  logic [CACHES-1:0][FILL_BITS-1:0]    fill_credits;
  logic [CACHES-1:0]                   fill_credit_return;
  logic [CACHES-1:0]                   fill_start;
  logic [2**CACHE_BITS-1:0]            fill_credit_any;
  logic [BEAT_BITS-1:0]                fill_data;

  // Round-robin choice, one-hot, from the requester at the one-hot pointer
  function automatic logic [CACHES-1:0] round_robin(logic [CACHES-1:0] request,
                                                    logic [CACHES-1:0] pointer);
    logic [CACHES-1:0] upper;
    logic [CACHES-1:0] field;
    upper = request & ~(pointer - CACHES'(1));
    field = (|upper) ? upper : request;
    return field & (~field + CACHES'(1));
  endfunction

  // The requester after a one-hot choice
  function automatic logic [CACHES-1:0] rotate(logic [CACHES-1:0] choice);
    return {choice[CACHES-2:0], choice[CACHES-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Header queues
  // ---------------------------------------------------------------------------
  // Each cache holds DRAM_CREDITS credits, so its queue never overflows.
  // Pointers carry a lap bit, so a pop only advances the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      mq_credit  <= '0;
    end else begin
      for (int cache = 0; cache < CACHES; cache++) begin
        if (mq_valid[cache]) begin
          queue_tail[cache] <= queue_tail[cache] + 1'b1;
        end
        if (queue_pop[cache]) begin
          queue_head[cache] <= queue_head[cache] + 1'b1;
        end
      end
      mq_credit <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int cache = 0; cache < CACHES; cache++) begin
      if (mq_valid[cache]) begin
        queue_write[cache][queue_tail[cache][POINTER_BITS-1:0]] <= mq_write[cache];
        queue_line[cache][queue_tail[cache][POINTER_BITS-1:0]]  <= mq_line[cache];
        queue_entry[cache][queue_tail[cache][POINTER_BITS-1:0]] <= mq_entry[cache];
      end
    end
  end

  // Table address: the base above the line number
  always_comb begin
    for (int cache = 0; cache < CACHES; cache++) begin
      head_valid[cache] = queue_head[cache] != queue_tail[cache];
      head_write[cache] = queue_write[cache][queue_head[cache][POINTER_BITS-1:0]];
      head_line[cache]  = queue_line[cache][queue_head[cache][POINTER_BITS-1:0]];
      head_entry[cache] = queue_entry[cache][queue_head[cache][POINTER_BITS-1:0]];
      if (cache == CACHES - 1) begin
        head_addr[cache] = {root_base, head_line[cache][ROOT_LINE_BITS-1:0]};
      end else begin
        head_addr[cache] = {leaf_base, head_line[cache]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back grant
  // ---------------------------------------------------------------------------
  // A write-back header leaves its queue with its grant and waits in a line
  // slot, in grant order, until its write issues. Grants are at least two
  // cycles apart and every cache returns its beats a fixed delay after its
  // grant, so the beats of successive grants arrive back to back and in
  // grant order. A slot is taken at the grant, which keeps the lines in
  // flight within the slots when the scheduler holds dram_req_ready low. A
  // read waits only while a granted write-back of its own line is in a slot,
  // so a cache's fills are not held behind its write-backs of other lines.
  function automatic logic [SLOT_INDEX-1:0] next_slot(logic [SLOT_INDEX-1:0] slot);
    return (slot == SLOT_INDEX'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_comb begin
    write_pending = '0;
    for (int cache = 0; cache < CACHES; cache++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] && slot_cache[slot] == CACHE_INDEX'(cache) && slot_addr[slot] == head_addr[cache]) begin
          write_pending[cache] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int cache = 0; cache < CACHES; cache++) begin
      grant_request[cache] = head_valid[cache] & head_write[cache]
                           & (slot_count != SLOT_COUNT_BITS'(SLOTS)) & (mq_grant == '0);
      read_request[cache]  = head_valid[cache] & !head_write[cache] & !write_pending[cache];
    end
  end

  assign grant_choice = round_robin(grant_request, grant_pointer);
  assign grant_valid  = |grant_request;

  always_comb begin
    grant_cache = '0;
    grant_addr  = '0;
    for (int cache = 0; cache < CACHES; cache++) begin
      grant_cache = grant_cache | (grant_choice[cache] ? CACHE_INDEX'(cache) : '0);
      grant_addr  = grant_addr | (grant_choice[cache] ? head_addr[cache] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_grant      <= '0;
      grant_pointer <= CACHES'(1);
    end else begin
      mq_grant <= grant_choice;
      if (grant_valid) begin
        grant_pointer <= rotate(grant_choice);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line slots
  // ---------------------------------------------------------------------------
  // Banks 0 and 1 arrive through the west station, banks 2 and 3 through the
  // east station, the root directly. At most one of them carries a beat in
  // any cycle.
  assign land_valid = |wb_valid;

  always_comb begin
    land_data = '0;
    for (int source = 0; source < 3; source++) begin
      land_data = land_data | (wb_valid[source] ? wb_data[source] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tail   <= '0;
      slot_head   <= '0;
      land_slot   <= '0;
      land_beat   <= 1'b0;
      slot_count  <= '0;
      slot_valid  <= '0;
      slot_first  <= '0;
      slot_second <= '0;
    end else begin
      slot_count <= slot_count + SLOT_COUNT_BITS'(grant_valid) - SLOT_COUNT_BITS'(issue_write);
      if (grant_valid) begin
        slot_tail             <= next_slot(slot_tail);
        slot_valid[slot_tail] <= 1'b1;
      end
      if (land_valid) begin
        land_beat <= !land_beat;
        if (land_beat) begin
          land_slot              <= next_slot(land_slot);
          slot_second[land_slot] <= 1'b1;
        end else begin
          slot_first[land_slot] <= 1'b1;
        end
      end
      if (issue_write) begin
        slot_head              <= next_slot(slot_head);
        slot_valid[slot_head]  <= 1'b0;
        slot_first[slot_head]  <= 1'b0;
        slot_second[slot_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      slot_cache[slot_tail] <= grant_cache;
      slot_addr[slot_tail]  <= grant_addr;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beat = 0; beat < LINE_BEATS; beat++) begin : g_beat
      logic beat_clk;

      ttc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (land_valid && land_slot == SLOT_INDEX'(slot) && land_beat == 1'(beat)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      logic [BEAT_BITS-1:0] stored;

      always_ff @(posedge beat_clk) begin
        stored <= land_data;
      end

      assign slot_data[slot][beat] = stored;
    end
  end

  // The oldest line issues with its last beat taken straight from the
  // arriving beat, or later from its slot.
  assign write_bypass = land_valid && land_beat && (land_slot == slot_head);
  assign write_ready  = slot_valid[slot_head] && slot_first[slot_head]
                      && (slot_second[slot_head] || write_bypass);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  // A complete write-back takes the register ahead of any read.
  // The choice is made from registers alone, and dram_req_ready only decides
  // whether it is taken.
  assign read_choice = round_robin(read_request, read_pointer);
  assign read_valid  = |read_request;

  always_comb begin
    read_addr = '0;
    read_tag  = '0;
    for (int cache = 0; cache < CACHES; cache++) begin
      if (read_choice[cache]) begin
        read_addr = read_addr | head_addr[cache];
        read_tag  = read_tag | {CACHE_BITS'(cache), head_entry[cache]};
      end
    end
  end

  assign slot_open   = !dram_req_valid | dram_req_ready;
  assign issue_write = slot_open & write_ready;
  assign issue_read  = slot_open & !write_ready & read_valid;
  assign queue_pop   = (grant_valid ? grant_choice : '0) | (issue_read ? read_choice : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_req_valid <= 1'b0;
      dram_req_write <= 1'b0;
      read_pointer   <= CACHES'(1);
    end else begin
      if (issue_write || issue_read) begin
        dram_req_valid <= 1'b1;
        dram_req_write <= issue_write;
      end else if (dram_req_ready) begin
        dram_req_valid <= 1'b0;
      end
      if (issue_read) begin
        read_pointer <= rotate(read_choice);
      end
    end
  end

  ttc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_write | issue_read),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  ttc_clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_clk) begin
    if (issue_write) begin
      dram_req_addr <= slot_addr[slot_head];
      dram_req_tag  <= {CACHE_BITS'(slot_cache[slot_head]), ENTRY_BITS'(0)};
    end else begin
      dram_req_addr <= read_addr;
      dram_req_tag  <= read_tag;
    end
  end

  always_ff @(posedge request_data_clk) begin
    dram_req_data[BEAT_BITS-1:0]         <= slot_data[slot_head][0];
    dram_req_data[LINE_DATA-1:BEAT_BITS] <= write_bypass ? land_data : slot_data[slot_head][1];
  end

  // ---------------------------------------------------------------------------
  // Response port registers
  // ---------------------------------------------------------------------------
  // The return is captured at the south edge before any decode, since its
  // port budget leaves too little of the cycle for the holding buffer's
  // count. The data registers load in every cycle in which dram_rsp_ready
  // is high, and return_offered remembers that ready, so the transfer is
  // known one cycle later from registers alone.
  always_ff @(posedge clk) begin
    return_valid <= dram_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_offered <= 1'b0;
    end else begin
      return_offered <= dram_rsp_ready;
    end
  end

  ttc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (dram_rsp_ready),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_tag  <= dram_rsp_tag;
    return_data <= dram_rsp_data;
  end

  // ---------------------------------------------------------------------------
  // Response holding buffer
  // ---------------------------------------------------------------------------
  // A return enters the buffer in the cycle after its transfer. Ready is
  // computed a cycle ahead, so it leaves room for the return that the port
  // registers may hold and for one more transfer in the cycle it covers.
  assign hold_accept     = return_valid & return_offered;
  assign hold_count_next = hold_count + 2'(hold_accept) - 2'(hold_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_head      <= 1'b0;
      hold_tail      <= 1'b0;
      hold_count     <= 2'd0;
      dram_rsp_ready <= 1'b0;
    end else begin
      if (hold_accept) begin
        hold_tail <= !hold_tail;
      end
      if (hold_pop) begin
        hold_head <= !hold_head;
      end
      hold_count     <= hold_count_next;
      dram_rsp_ready <= (hold_count_next + 2'(dram_rsp_ready)) < 2'(HOLD_ENTRIES);
    end
  end

  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : g_hold
    logic                     hold_clk;
    logic [DRAM_TAG_BITS-1:0] tag;
    logic [LINE_DATA-1:0]     data;

    ttc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_accept && hold_tail == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      tag  <= return_tag;
      data <= return_data;
    end

    assign hold_tag[entry]  = tag;
    assign hold_data[entry] = data;
  end

  // ---------------------------------------------------------------------------
  // Fill broadcast
  // ---------------------------------------------------------------------------
  // A fill starts only with one of the cache's FILL_CREDITS credits and then
  // sends its LINE_BEATS beats on consecutive cycles. A response whose tag
  // names no cache is dropped.
  assign fill_cache     = hold_tag[hold_head][DRAM_TAG_BITS-1 -: CACHE_BITS];
  assign fill_known     = fill_cache < CACHE_BITS'(CACHES);
  always_comb begin
    fill_credit_any = '0;
    for (int cache = 0; cache < CACHES; cache++) begin
      fill_credit_any[cache] = fill_credits[cache] != '0;
    end
  end

  assign fill_credit_ok = fill_credit_any[fill_cache];
  assign fill_send      = (hold_count != 2'd0) & ((fill_beat != '0) | fill_credit_ok);
  assign fill_drop      = (hold_count != 2'd0) & !fill_known;
  assign fill_last      = fill_beat == BEAT_INDEX'(LINE_BEATS - 1);
  assign hold_pop       = fill_drop | (fill_send & fill_last);

  always_comb begin
    fill_data = '0;
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      if (fill_beat == BEAT_INDEX'(beat)) begin
        fill_data = hold_data[hold_head][beat*BEAT_BITS +: BEAT_BITS];
      end
    end
  end

  always_comb begin
    fill_start = '0;
    if (fill_send && fill_beat == '0) begin
      fill_start[CACHE_INDEX'(fill_cache)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat          <= '0;
      mf_valid           <= '0;
      fill_credit_return <= '0;
      fill_credits       <= {CACHES{FILL_BITS'(FILL_CREDITS)}};
    end else begin
      if (fill_send) begin
        fill_beat <= fill_last ? '0 : fill_beat + 1'b1;
      end
      mf_valid <= '0;
      if (fill_send) begin
        mf_valid[CACHE_INDEX'(fill_cache)] <= 1'b1;
      end
      fill_credit_return <= mf_credit;
      for (int cache = 0; cache < CACHES; cache++) begin
        fill_credits[cache] <= fill_credits[cache] - FILL_BITS'(fill_start[cache]) + FILL_BITS'(fill_credit_return[cache]);
      end
    end
  end

  // Fill registers, one copy a cache
  // A single broadcast register could not reach both end banks within the
  // cycle, so each cache has its own copy next to its pins, loaded only
  // with that cache's beats.
  always_comb begin
    fill_load = '0;
    if (fill_send) begin
      fill_load[CACHE_INDEX'(fill_cache)] = 1'b1;
    end
  end

  for (genvar cache = 0; cache < CACHES; cache++) begin : g_fill_copy
    ttc_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_load[cache]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[cache])
    );

    always_ff @(posedge fill_clk[cache]) begin
      mf_entry[cache] <= hold_tag[hold_head][ENTRY_BITS-1:0];
      mf_data[cache]  <= fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (queue_head == queue_tail)
            & (slot_count == '0)
            & !dram_req_valid
            & (hold_count == 2'd0)
            & !hold_accept
            & (mf_valid == '0)
            & (mq_valid == '0)
            & (wb_valid == '0);
    end
  end

endmodule
