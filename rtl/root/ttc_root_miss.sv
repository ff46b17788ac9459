// =============================================================================
// ttc_root_miss.sv  Root miss entries, joined requests and DRAM headers
// =============================================================================

module ttc_root_miss
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // read station
  input  logic [ROOT_LINE_BITS-1:0]   early_line,
  input  logic [WAYS-1:0]             early_reserved,
  output logic [WAYS-1:0]             early_reserved_other,

  // decision station
  output logic                        query_match,
  output logic [ENTRY_INDEX_BITS-1:0] query_entry,
  output logic [WAYS-1:0]             query_reserved,

  input  logic                        join_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] join_entry,
  input  logic                        allocate_valid,
  input  logic [ROOT_LINE_BITS-1:0]   allocate_line,
  input  logic [1:0]                  allocate_way,
  input  logic                        allocate_victim_valid,
  input  request_t                    stored_request,

  input  logic                        replay_done_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] replay_done_entry,
  input  logic                        replay_behind_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] replay_behind_entry,

  input  logic                        fill_written_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] fill_written_entry,
  input  logic                        fill_installed_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] fill_installed_entry,
  input  logic                        fill_settled_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] fill_settled_entry,

  // issue station: request queue head and input, clear queue head and input
  input  logic [ROOT_LINE_BITS-1:0]   candidate_line [4],
  output logic [2:0]                  candidate_unreserved [2],
  output logic [WAYS-1:0]             candidate_reserved_other [4],
  output logic [ENTRY_INDEX_BITS:0]   free_entries,
  output logic [PLACE_BITS:0]         free_places,

  output logic                        replay_valid,
  output logic [ENTRY_INDEX_BITS-1:0] replay_entry,
  output request_t                    replay_request,
  output logic [1:0]                  replay_way,
  input  logic                        replay_take,

  input  logic [ENTRY_INDEX_BITS-1:0] fill_entry,
  output logic                        fill_entry_waiting,
  output logic [ROOT_LINE_BITS-1:0]   fill_line,
  output logic [1:0]                  fill_way,
  output request_t                    fill_request,
  input  logic                        fill_answer,
  input  logic [ENTRY_INDEX_BITS-1:0] fill_answer_entry,

  output logic                        evict_valid,
  output logic [SET_BITS-1:0]         evict_set,
  output logic [1:0]                  evict_way,
  input  logic                        evict_take,
  input  logic                        evict_done,

  output logic                        busy_any,

  // DRAM headers
  input  logic                        writeback_pending,
  input  logic [ROOT_LINE_BITS-1:0]   writeback_line,
  output logic                        writeback_sent,
  output logic                        mq_valid,
  output logic                        mq_write,
  output logic [ROOT_LINE_BITS-1:0]   mq_line,
  output logic [ENTRY_BITS-1:0]       mq_entry,
  input  logic                        mq_credit
);

  localparam int ENTRIES = ROOT_ENTRIES;

  typedef enum logic [1:0] {
    STAGE_HEADER = 2'd0,
    STAGE_FILL   = 2'd1,
    STAGE_DRAIN  = 2'd2,
    STAGE_REPLAY = 2'd3
  } stage_t;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  logic                      busy [ENTRIES];
  logic [ROOT_LINE_BITS-1:0] line [ENTRIES];
  logic [1:0]                way [ENTRIES];
  logic                      victim_valid [ENTRIES];
  stage_t                    stage [ENTRIES];
  logic                      queued [ENTRIES];
  logic [PLACE_BITS-1:0]     head [ENTRIES];
  logic [PLACE_BITS-1:0]     tail [ENTRIES];

  request_t                  place_request [JOIN_PLACES];
  logic [PLACE_BITS-1:0]     place_next [JOIN_PLACES];
  logic [JOIN_PLACES-1:0]    place_free;

  // ---------------------------------------------------------------------------
  // Read station: entries of the set and of the line
  // ---------------------------------------------------------------------------
  // The decision station works from these vectors, corrected by the entry it
  // allocated or released in the previous cycle.
  logic [ENTRIES-1:0] early_set_hit;
  logic [ENTRIES-1:0] early_line_hit;
  logic [ENTRIES-1:0] way_hit [WAYS];
  logic [ENTRIES-1:0] set_hit;
  logic [ENTRIES-1:0] line_hit;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      early_set_hit[entry]  = busy[entry] & (line[entry][SET_BITS-1:0] == early_line[SET_BITS-1:0]);
      early_line_hit[entry] = early_set_hit[entry] & (line[entry][ROOT_LINE_BITS-1:SET_BITS] == early_line[ROOT_LINE_BITS-1:SET_BITS]);
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        way_hit[way_index][entry] = (way[entry] == 2'(way_index));
      end
    end
  end

  // Ways reserved by entries of other lines come from the issue station,
  // where they were found a cycle earlier, and miss only the entry allocated
  // since. An entry released since holds its own line in its way, which no
  // other line matches.
  logic                      allocated;
  logic [ROOT_LINE_BITS-1:0] allocated_line;
  logic [1:0]                allocated_way;

  always_comb begin
    early_reserved_other = early_reserved;
    if (allocated & (allocated_line[SET_BITS-1:0] == early_line[SET_BITS-1:0])
                  & (allocated_line[ROOT_LINE_BITS-1:SET_BITS] != early_line[ROOT_LINE_BITS-1:SET_BITS])) begin
      early_reserved_other[allocated_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    set_hit  <= early_set_hit;
    line_hit <= early_line_hit;
  end

  // ---------------------------------------------------------------------------
  // Decision station lookups
  // ---------------------------------------------------------------------------
  logic [ENTRY_INDEX_BITS-1:0] allocated_entry;
  logic                        released;
  logic                        follows_set;
  logic                        follows_line;
  logic [ENTRY_INDEX_BITS-1:0] released_entry;
  logic [ENTRIES-1:0]          query_sets;
  logic [ENTRIES-1:0]          query_lines;

  always_comb begin
    query_sets  = set_hit;
    query_lines = line_hit;
    if (released) begin
      query_sets[released_entry]  = 1'b0;
      query_lines[released_entry] = 1'b0;
    end
    if (allocated & follows_set) begin
      query_sets[allocated_entry] = 1'b1;
    end
    if (allocated & follows_line) begin
      query_lines[allocated_entry] = 1'b1;
    end
  end

  always_comb begin
    query_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      query_entry = query_entry | ({ENTRY_INDEX_BITS{query_lines[entry]}} & ENTRY_INDEX_BITS'(entry));
    end
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      query_reserved[way_index] = |(query_sets & way_hit[way_index]);
    end
  end

  assign query_match = |query_lines;

  // ---------------------------------------------------------------------------
  // Admission counts
  // ---------------------------------------------------------------------------
  // The free counts are registered, so they lag by the decision of the
  // previous cycle, and the issue station asks for one more than it needs.
  logic [ENTRY_INDEX_BITS:0] free_entry_count;
  logic [PLACE_BITS:0]       free_place_count;

  always_comb begin
    free_entry_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_entry_count = free_entry_count + (ENTRY_INDEX_BITS+1)'(~busy[entry]);
    end
  end

  // Unreserved ways of both possible lookups, the queue head and the input,
  // and ways reserved by other lines for them and for both possible clears.
  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
    logic [ENTRIES-1:0] entry_in_set;
    logic [ENTRIES-1:0] entry_of_line;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_in_set[entry]  = busy[entry] & (line[entry][SET_BITS-1:0] == candidate_line[candidate][SET_BITS-1:0]);
        entry_of_line[entry] = line[entry][ROOT_LINE_BITS-1:SET_BITS] == candidate_line[candidate][ROOT_LINE_BITS-1:SET_BITS];
      end
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        candidate_reserved_other[candidate][way_index] = |(entry_in_set & ~entry_of_line & way_hit[way_index]);
      end
    end

    if (candidate < 2) begin : g_count
      logic [WAYS-1:0] way_reserved;

      always_comb begin
        for (int way_index = 0; way_index < WAYS; way_index++) begin
          way_reserved[way_index] = |(entry_in_set & way_hit[way_index]);
        end
      end

      assign candidate_unreserved[candidate] = 3'(WAYS) - 3'($countones(way_reserved));
    end
  end

  always_comb begin
    free_place_count = '0;
    for (int place = 0; place < JOIN_PLACES; place++) begin
      free_place_count = free_place_count + (PLACE_BITS+1)'(place_free[place]);
    end
  end

  always_ff @(posedge clk) begin
    free_entries <= free_entry_count;
    free_places  <= free_place_count;
  end

  always_comb begin
    busy_any = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      busy_any = busy_any | busy[entry];
    end
  end

  // ---------------------------------------------------------------------------
  // Free entry and free place
  // ---------------------------------------------------------------------------
  logic [ENTRY_INDEX_BITS-1:0] new_entry;
  logic [PLACE_BITS-1:0]       new_place;

  always_comb begin
    new_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        new_entry = ENTRY_INDEX_BITS'(entry);
      end
    end
  end

  always_comb begin
    new_place = '0;
    for (int place = JOIN_PLACES - 1; place >= 0; place--) begin
      if (place_free[place]) begin
        new_place = PLACE_BITS'(place);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay candidate, lowest ready entry, staged one cycle ahead of issue
  // ---------------------------------------------------------------------------
  // Two stages, front and back, hold the next replays. A request leaves its
  // entry's queue only while the back stage is empty, which keeps the issue
  // choice off the queue update. A staged request has already left its
  // entry's queue, so an entry is not released while it waits in either stage.
  logic                        candidate_valid;
  logic [ENTRY_INDEX_BITS-1:0] candidate_entry;
  logic                        stage_load;
  logic                        stage_valid;
  logic                        front_free;
  logic                        back_valid;
  logic [ENTRY_INDEX_BITS-1:0] back_entry;
  request_t                    back_request;
  logic [1:0]                  back_way;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (busy[entry] & (stage[entry] == STAGE_REPLAY) & queued[entry]) begin
        candidate_valid = 1'b1;
        candidate_entry = ENTRY_INDEX_BITS'(entry);
      end
    end
  end

  assign stage_load = candidate_valid & ~back_valid;
  assign front_free = ~stage_valid | replay_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      if (front_free) begin
        stage_valid <= back_valid | stage_load;
      end
      back_valid <= (back_valid & ~front_free) | (stage_load & ~front_free);
    end
  end

  always_ff @(posedge clk) begin
    if (front_free) begin
      if (back_valid) begin
        replay_entry   <= back_entry;
        replay_request <= back_request;
        replay_way     <= back_way;
      end else begin
        replay_entry   <= candidate_entry;
        replay_request <= place_request[head[candidate_entry]];
        replay_way     <= way[candidate_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      back_entry   <= candidate_entry;
      back_request <= place_request[head[candidate_entry]];
      back_way     <= way[candidate_entry];
    end
  end

  assign replay_valid = stage_valid;

  // ---------------------------------------------------------------------------
  // Queue of joined requests per entry
  // ---------------------------------------------------------------------------
  logic                        append;
  logic [ENTRY_INDEX_BITS-1:0] append_entry;
  logic [PLACE_BITS-1:0]       popped_place;
  logic [PLACE_BITS-1:0]       answered_place;
  logic                        last_popped;

  assign append         = join_valid | allocate_valid;
  assign append_entry   = allocate_valid ? new_entry : join_entry;
  assign popped_place   = head[candidate_entry];
  assign answered_place = head[fill_answer_entry];

  // An install may empty the queue that a request joins in the same cycle.
  // The link then written from the freed place is never followed.
  assign last_popped    = stage_load & (candidate_entry == append_entry) & (head[append_entry] == tail[append_entry]);

  always_ff @(posedge clk) begin
    if (append) begin
      place_request[new_place] <= stored_request;
    end
    if (append & queued[append_entry] & ~last_popped) begin
      place_next[tail[append_entry]] <= new_place;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_free <= '1;
    end else begin
      for (int place = 0; place < JOIN_PLACES; place++) begin
        if (append & (new_place == PLACE_BITS'(place))) begin
          place_free[place] <= 1'b0;
        end else if ((stage_load & (popped_place == PLACE_BITS'(place)))
                     | (fill_answer & (answered_place == PLACE_BITS'(place)))) begin
          place_free[place] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  logic [ENTRY_INDEX_BITS-1:0] order_head;
  logic                        order_empty;
  logic                        order_pop;
  logic                        done_valid;
  logic [ENTRY_INDEX_BITS-1:0] done_entry;
  logic                        release_entry;

  // An install settles two cycles after its macro write, when the decision
  // station is empty, so it never meets a replay there. Until then a request
  // that read the old tags can still reach the decision station and must find
  // the entry to join.
  assign done_valid = replay_done_valid | fill_settled_valid;
  assign done_entry = replay_done_valid ? replay_done_entry : fill_settled_entry;

  assign release_entry = done_valid
                       & ~queued[done_entry]
                       & ~(append & (append_entry == done_entry))
                       & ~(replay_behind_valid & (replay_behind_entry == done_entry))
                       & ~(stage_valid & (replay_entry == done_entry))
                       & ~(back_valid & (back_entry == done_entry));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        busy[entry]   <= 1'b0;
        queued[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic popping;
        logic appending;
        popping   = (stage_load & (candidate_entry == ENTRY_INDEX_BITS'(entry)))
                  | (fill_answer & (fill_answer_entry == ENTRY_INDEX_BITS'(entry)));
        appending = append & (append_entry == ENTRY_INDEX_BITS'(entry));

        if (allocate_valid & (new_entry == ENTRY_INDEX_BITS'(entry))) begin
          busy[entry] <= 1'b1;
        end else if (release_entry & (done_entry == ENTRY_INDEX_BITS'(entry))) begin
          busy[entry] <= 1'b0;
        end

        if (appending) begin
          queued[entry] <= 1'b1;
        end else if (popping & (head[entry] == tail[entry])) begin
          queued[entry] <= 1'b0;
        end

        if (appending & (~queued[entry] | (popping & (head[entry] == tail[entry])))) begin
          head[entry] <= new_place;
        end else if (popping) begin
          head[entry] <= place_next[head[entry]];
        end
        if (appending) begin
          tail[entry] <= new_place;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      released  <= 1'b0;
    end else begin
      allocated <= allocate_valid;
      released  <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    allocated_entry <= new_entry;
    allocated_line  <= allocate_line;
    allocated_way   <= allocate_way;
    released_entry  <= done_entry;
  end

  // The line under decision is compared with the one before it while it is
  // still in the read station.
  always_ff @(posedge clk) begin
    follows_set  <= (allocate_line[SET_BITS-1:0] == early_line[SET_BITS-1:0]);
    follows_line <= (allocate_line == early_line);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_valid & (new_entry == ENTRY_INDEX_BITS'(entry))) begin
        line[entry]         <= allocate_line;
        way[entry]          <= allocate_way;
        victim_valid[entry] <= allocate_victim_valid;
        stage[entry]        <= STAGE_HEADER;
      end else if (order_pop & (order_head == ENTRY_INDEX_BITS'(entry))) begin
        stage[entry] <= STAGE_FILL;
      end else if (fill_written_valid & (fill_written_entry == ENTRY_INDEX_BITS'(entry))) begin
        stage[entry] <= STAGE_DRAIN;
      end else if (fill_installed_valid & (fill_installed_entry == ENTRY_INDEX_BITS'(entry))) begin
        stage[entry] <= STAGE_REPLAY;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill lookup
  // ---------------------------------------------------------------------------
  assign fill_entry_waiting = busy[fill_entry] & (stage[fill_entry] == STAGE_FILL);
  assign fill_line          = line[fill_entry];
  assign fill_way           = way[fill_entry];
  assign fill_request       = place_request[head[fill_entry]];

  // ---------------------------------------------------------------------------
  // Header order: each entry's eviction and read, in allocation order
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    HEADER_IDLE  = 2'd0,
    HEADER_EVICT = 2'd1,
    HEADER_WAIT  = 2'd2,
    HEADER_READ  = 2'd3
  } header_state_t;

  header_state_t header_state;

  ttc_root_fifo #(
    .WIDTH (ENTRY_INDEX_BITS),
    .DEPTH (ENTRIES)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (allocate_valid),
    .push_data (new_entry),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty)
  );

  assign evict_valid = (header_state == HEADER_EVICT);

  always_ff @(posedge clk) begin
    if (header_state == HEADER_IDLE) begin
      evict_set <= line[order_head][SET_BITS-1:0];
      evict_way <= way[order_head];
    end
  end

  // ---------------------------------------------------------------------------
  // DRAM credits and header register
  // ---------------------------------------------------------------------------
  logic       credit_returned;
  logic [2:0] credits;
  logic       send_write;
  logic       send_read;

  assign send_write     = writeback_pending & (credits != '0);
  assign send_read      = (header_state == HEADER_READ) & ~writeback_pending & (credits != '0);
  assign writeback_sent = send_write;
  assign order_pop      = send_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
    end else begin
      case (header_state)
        HEADER_IDLE: begin
          if (!order_empty) begin
            header_state <= victim_valid[order_head] ? HEADER_EVICT : HEADER_READ;
          end
        end
        HEADER_EVICT: begin
          if (evict_take) begin
            header_state <= HEADER_WAIT;
          end
        end
        HEADER_WAIT: begin
          if (evict_done) begin
            header_state <= HEADER_READ;
          end
        end
        default: begin
          if (send_read) begin
            header_state <= HEADER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    credit_returned <= mq_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= 3'(DRAM_CREDITS);
      mq_valid <= 1'b0;
    end else begin
      credits  <= credits + 3'(credit_returned) - 3'(send_write | send_read);
      mq_valid <= send_write | send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (send_write | send_read) begin
      mq_write <= send_write;
      mq_line  <= send_write ? writeback_line : line[order_head];
      mq_entry <= ENTRY_BITS'(order_head);
    end
  end

endmodule
