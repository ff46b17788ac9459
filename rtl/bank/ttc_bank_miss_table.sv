// =============================================================================
// ttc_bank_miss_table.sv  Miss entries, joined requests and replay order
// =============================================================================

module ttc_bank_miss_table
  import ttc_pkg::*;
  import ttc_bank_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // allocate station
  input  logic                                    allocate,
  input  request_t                                allocate_request,
  input  logic [1:0]                              allocate_way,
  input  logic                                    allocate_victim,
  output logic [ENTRY_BITS-1:0]                   free_entry,
  input  logic                                    join_valid,
  input  logic [ENTRY_BITS-1:0]                   join_entry,
  input  request_t                                join_request,
  input  logic                                    replay_passed,
  input  logic [ENTRY_BITS-1:0]                   replay_passed_entry,
  input  logic [JOIN_INDEX_BITS-1:0]              replay_passed_index,

  // DRAM read headers
  output logic                                    header_valid,
  output logic [ENTRY_BITS-1:0]                   header_entry,
  output logic [LINE_BITS-1:0]                    header_line,
  input  logic                                    header_sent,

  // fills
  input  logic                                    fill_done,
  input  logic [ENTRY_BITS-1:0]                   fill_done_entry,
  input  logic [BUFFER_BITS-1:0]                  fill_done_buffer,

  // victim read-out
  output logic                                    evict_valid,
  output logic [ENTRY_BITS-1:0]                   evict_entry,
  output logic [LINE_BITS-1:0]                    evict_line,
  output logic [1:0]                              evict_way,
  input  logic                                    evict_picked,
  input  logic                                    evict_issued,

  // line install
  output logic                                    install_valid,
  output logic [ENTRY_BITS-1:0]                   install_entry,
  output logic [LINE_BITS-1:0]                    install_line,
  output logic [1:0]                              install_way,
  output logic                                    install_zero,
  output logic [BUFFER_BITS-1:0]                  install_buffer,
  input  logic                                    install_picked,
  input  logic                                    install_issued,
  input  logic                                    install_passed,
  input  logic [ENTRY_BITS-1:0]                   install_passed_entry,
  input  logic [ENTRY_BITS-1:0]                   install_next_entry,
  output logic                                    install_alone,

  // replays
  output logic                                    replay_valid,
  output request_t                                replay_request,
  output logic [ENTRY_BITS-1:0]                   replay_entry,
  output logic [JOIN_INDEX_BITS-1:0]              replay_index,
  input  logic                                    replay_issued,

  // state for matching, reservation and admission
  output logic [ENTRY_COUNT-1:0]                  entry_busy,
  output logic [ENTRY_COUNT-1:0][LINE_BITS-1:0]   entry_line,
  output request_t [ENTRY_COUNT-1:0]              entry_request,
  output logic [ENTRY_COUNT-1:0][1:0]             entry_way,
  output logic [ENTRY_BITS:0]                     free_entries,
  output logic [PLACE_BITS:0]                     free_places
);

  logic [ENTRY_COUNT-1:0]                           entry_header;
  logic [ENTRY_COUNT-1:0]                           entry_evict;
  logic [ENTRY_COUNT-1:0]                           entry_zero;
  logic [ENTRY_COUNT-1:0]                           entry_filled;
  logic [ENTRY_COUNT-1:0][BUFFER_BITS-1:0]          entry_buffer;
  logic [ENTRY_COUNT-1:0]                           entry_install_issued;
  logic [ENTRY_COUNT-1:0]                           entry_installed;
  logic [ENTRY_COUNT-1:0][JOIN_INDEX_BITS-1:0]      entry_joins;

  request_t [JOIN_PLACES-1:0]                       place_request;
  logic [JOIN_PLACES-1:0][ENTRY_BITS-1:0]           place_entry;
  logic [JOIN_PLACES-1:0][JOIN_INDEX_BITS-1:0]      place_index;

  logic [JOIN_PLACES-1:0]                           place_valid;
  logic [PLACE_BITS-1:0]                            free_place;
  logic                                             replaying;
  logic [ENTRY_BITS-1:0]                            replay_current;
  logic [JOIN_INDEX_BITS-1:0]                       replay_next;
  logic                                             replay_place_found;
  logic [PLACE_BITS-1:0]                            replay_place;
  logic                                             start_valid;
  logic [ENTRY_BITS-1:0]                            start_entry;
  logic                                             entry_release;

  // ---------------------------------------------------------------------------
  // Free entry and free place
  // ---------------------------------------------------------------------------
  always_comb begin
    free_entry = '0;
    for (int index = ENTRY_COUNT - 1; index >= 0; index--) begin
      if (!entry_busy[index]) begin
        free_entry = ENTRY_BITS'(index);
      end
    end
    free_place = '0;
    for (int index = JOIN_PLACES - 1; index >= 0; index--) begin
      if (!place_valid[index]) begin
        free_place = PLACE_BITS'(index);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine choices, lowest entry first, one cycle ahead
  // ---------------------------------------------------------------------------
  // The read header waits until the victim has been read out, so a fill never
  // sits in a fill buffer behind an eviction that waits for a write-back grant.
  // Each choice is registered for the read station, leaving out the entry
  // that is served in this cycle. An eviction or install that the read
  // station picks is left out even when it is refused, because a refused
  // pick sits out the next cycle anyway.
  logic                  header_found;
  logic [ENTRY_BITS-1:0] header_next;
  logic                  evict_found;
  logic [ENTRY_BITS-1:0] evict_next;
  logic                  install_found;
  logic [ENTRY_BITS-1:0] install_next;
  logic                  start_found;
  logic [ENTRY_BITS-1:0] start_next;

  always_comb begin
    header_found  = 1'b0;
    header_next   = '0;
    evict_found   = 1'b0;
    evict_next    = '0;
    install_found = 1'b0;
    install_next  = '0;
    start_found   = 1'b0;
    start_next    = '0;
    for (int index = ENTRY_COUNT - 1; index >= 0; index--) begin
      if (entry_busy[index] && entry_header[index] && !entry_evict[index]
          && !(header_sent && (header_entry == ENTRY_BITS'(index)))) begin
        header_found = 1'b1;
        header_next  = ENTRY_BITS'(index);
      end
      if (entry_busy[index] && entry_evict[index] && !(evict_picked && (evict_entry == ENTRY_BITS'(index)))) begin
        evict_found = 1'b1;
        evict_next  = ENTRY_BITS'(index);
      end
      if (entry_busy[index] && !entry_evict[index] && !entry_install_issued[index]
          && (entry_zero[index] || entry_filled[index])
          && !(install_picked && (install_entry == ENTRY_BITS'(index)))) begin
        install_found = 1'b1;
        install_next  = ENTRY_BITS'(index);
      end
      if (entry_busy[index] && entry_installed[index]
          && !(entry_release && (replay_passed_entry == ENTRY_BITS'(index)))) begin
        start_found = 1'b1;
        start_next  = ENTRY_BITS'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid  <= 1'b0;
      evict_valid   <= 1'b0;
      install_valid <= 1'b0;
      start_valid   <= 1'b0;
    end else begin
      start_valid   <= start_found;
      header_valid  <= header_found;
      evict_valid   <= evict_found;
      install_valid <= install_found;
    end
  end

  always_ff @(posedge clk) begin
    start_entry    <= start_next;
    header_entry   <= header_next;
    header_line    <= entry_request[header_next].line;
    evict_entry    <= evict_next;
    evict_line     <= entry_request[evict_next].line;
    evict_way      <= entry_way[evict_next];
    install_entry  <= install_next;
    install_line   <= entry_request[install_next].line;
    install_way    <= entry_way[install_next];
    install_zero   <= entry_zero[install_next];
    install_buffer <= entry_buffer[install_next];
  end

  // ---------------------------------------------------------------------------
  // Replay of one entry at a time, in join order
  // ---------------------------------------------------------------------------
  // The request to replay next is looked up from the state after this cycle
  // and registered. A request that joins in this cycle is found a cycle later.
  // Place indices count joins modulo 2^JOIN_INDEX_BITS, which stays exact
  // because an entry never holds more joined requests than there are places.
  logic                       replaying_next;
  logic [ENTRY_BITS-1:0]      current_next;
  logic [JOIN_INDEX_BITS-1:0] index_next;
  logic                       own_next;
  logic                       replay_own;
  logic                       start_own;
  logic                       replay_own_held;
  logic [PLACE_BITS-1:0]      replay_place_held;

  // A read that allocated the entry was answered by the install, so only
  // a write replays as the entry's own request.
  assign start_own = entry_request[start_entry].write;

  always_comb begin
    replaying_next = replaying;
    current_next   = replay_current;
    index_next     = replay_next + JOIN_INDEX_BITS'(replay_issued);
    own_next       = replay_own && !replay_issued;
    if (!replaying && start_valid) begin
      replaying_next = 1'b1;
      current_next   = start_entry;
      index_next     = start_own ? JOIN_INDEX_BITS'(0) : JOIN_INDEX_BITS'(1);
      own_next       = start_own;
    end else if (replaying && entry_release) begin
      replaying_next = 1'b0;
    end
  end

  // Places for the current index and the one after it are both looked up
  // from registers, and the issue of this cycle only chooses between them.
  logic [1:0]                  step_found;
  logic [1:0][PLACE_BITS-1:0]  step_place;
  request_t                    own_request;
  request_t                    current_request;
  request_t [1:0]              step_request;

  always_comb begin
    step_found = '0;
    step_place = '0;
    for (int step = 0; step < 2; step++) begin
      for (int index = 0; index < JOIN_PLACES; index++) begin
        if (place_valid[index] && (place_entry[index] == replay_current)
            && (place_index[index] == replay_next + JOIN_INDEX_BITS'(step))) begin
          step_found[step] = 1'b1;
          step_place[step] = PLACE_BITS'(index);
        end
      end
    end
  end

  assign replay_place_found = step_found[replay_issued];
  assign replay_place       = step_place[replay_issued];
  assign own_request        = entry_request[start_entry];
  assign step_request[0]    = place_request[step_place[0]];
  assign step_request[1]    = place_request[step_place[1]];
  assign current_request    = entry_request[replay_current];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replaying_next && !(replaying && entry_release)
                   && (own_next || (replaying && replay_place_found));
    end
  end

  always_ff @(posedge clk) begin
    replay_entry      <= current_next;
    replay_index      <= index_next;
    replay_place_held <= replay_place;
    replay_own_held   <= own_next;
    if (!replaying) begin
      replay_request <= own_request;
    end else if (own_next) begin
      replay_request <= current_request;
    end else begin
      replay_request      <= step_request[replay_issued];
      replay_request.line <= current_request.line;
    end
  end

  // The entry stays busy until its last replay has passed the allocate
  // station. An entry that only holds the read answered by the install is
  // released as the install passes.
  logic                  install_release;
  logic                  release_valid;
  logic [ENTRY_BITS-1:0] release_entry;

  assign entry_release   = replay_passed && (replay_passed_index == entry_joins[replay_passed_entry]);
  assign install_release = install_passed && !entry_request[install_passed_entry].write
                        && (entry_joins[install_passed_entry] == '0);
  assign release_valid   = entry_release || install_release;
  assign release_entry   = install_passed ? install_passed_entry : replay_passed_entry;

  // Registered a station ahead of the install for the macro write path, so
  // a request that joins the entry in that cycle is counted as well.
  always_ff @(posedge clk) begin
    install_alone <= !entry_request[install_next_entry].write
                  && (entry_joins[install_next_entry] == '0)
                  && !(join_valid && (join_entry == install_next_entry));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaying      <= 1'b0;
      replay_current <= '0;
      replay_next    <= '0;
      replay_own     <= 1'b0;
    end else begin
      replaying      <= replaying_next;
      replay_own     <= own_next;
      replay_current <= current_next;
      replay_next    <= index_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy      <= '0;
      entry_installed <= '0;
    end else begin
      if (allocate) begin
        entry_busy[free_entry]      <= 1'b1;
        entry_installed[free_entry] <= 1'b0;
      end
      if (install_passed) begin
        entry_installed[install_passed_entry] <= 1'b1;
      end
      if (release_valid) begin
        entry_busy[release_entry]      <= 1'b0;
        entry_installed[release_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_request[free_entry]        <= allocate_request;
      entry_way[free_entry]            <= allocate_way;
      entry_zero[free_entry]           <= allocate_request.zero_fill;
      entry_header[free_entry]         <= !allocate_request.zero_fill;
      entry_evict[free_entry]          <= allocate_victim;
      entry_filled[free_entry]         <= 1'b0;
      entry_install_issued[free_entry] <= 1'b0;
      entry_joins[free_entry]          <= '0;
    end
    if (join_valid) begin
      entry_joins[join_entry] <= entry_joins[join_entry] + JOIN_INDEX_BITS'(1);
    end
    if (header_sent) begin
      entry_header[header_entry] <= 1'b0;
    end
    if (evict_issued) begin
      entry_evict[evict_entry] <= 1'b0;
    end
    if (fill_done) begin
      entry_filled[fill_done_entry] <= 1'b1;
      entry_buffer[fill_done_entry] <= fill_done_buffer;
    end
    if (install_issued) begin
      entry_install_issued[install_entry] <= 1'b1;
    end
  end

  for (genvar index = 0; index < ENTRY_COUNT; index++) begin : g_entry_line
    assign entry_line[index] = entry_request[index].line;
  end

  // ---------------------------------------------------------------------------
  // Free counts for admission
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= (ENTRY_BITS+1)'(ENTRY_COUNT);
      free_places  <= (PLACE_BITS+1)'(JOIN_PLACES);
    end else begin
      free_entries <= free_entries - (ENTRY_BITS+1)'(allocate) + (ENTRY_BITS+1)'(release_valid);
      free_places  <= free_places - (PLACE_BITS+1)'(join_valid)
                    + (PLACE_BITS+1)'(replay_issued && !replay_own_held);
    end
  end

  // ---------------------------------------------------------------------------
  // Joined-request places
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else begin
      if (join_valid) begin
        place_valid[free_place] <= 1'b1;
      end
      if (replay_issued && !replay_own_held) begin
        place_valid[replay_place_held] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_valid) begin
      place_request[free_place] <= join_request;
      place_entry[free_place]   <= join_entry;
      place_index[free_place]   <= entry_joins[join_entry] + JOIN_INDEX_BITS'(1);
    end
  end

endmodule
