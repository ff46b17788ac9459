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
  input  logic                                    evict_issued,

  // line install
  output logic                                    install_valid,
  output logic [ENTRY_BITS-1:0]                   install_entry,
  output logic [LINE_BITS-1:0]                    install_line,
  output logic [1:0]                              install_way,
  output logic                                    install_zero,
  output logic [BUFFER_BITS-1:0]                  install_buffer,
  input  logic                                    install_issued,
  input  logic                                    install_passed,
  input  logic [ENTRY_BITS-1:0]                   install_passed_entry,

  // replays
  output logic                                    replay_valid,
  output request_t                                replay_request,
  output logic [ENTRY_BITS-1:0]                   replay_entry,
  output logic [JOIN_INDEX_BITS-1:0]              replay_index,
  input  logic                                    replay_issued,

  // state for matching, reservation and admission
  output logic [ENTRY_COUNT-1:0]                  entry_busy,
  output logic [ENTRY_COUNT-1:0][LINE_BITS-1:0]   entry_line,
  output logic [ENTRY_COUNT-1:0][1:0]             entry_way,
  output logic [JOIN_PLACES-1:0]                  place_valid,
  output logic [PLACE_BITS-1:0]                   free_place
);

  request_t [ENTRY_COUNT-1:0]                       entry_request;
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
  // Engine choices, lowest entry first
  // ---------------------------------------------------------------------------
  always_comb begin
    header_valid  = 1'b0;
    header_entry  = '0;
    evict_valid   = 1'b0;
    evict_entry   = '0;
    install_valid = 1'b0;
    install_entry = '0;
    start_valid   = 1'b0;
    start_entry   = '0;
    for (int index = ENTRY_COUNT - 1; index >= 0; index--) begin
      if (entry_busy[index] && entry_header[index]) begin
        header_valid = 1'b1;
        header_entry = ENTRY_BITS'(index);
      end
      if (entry_busy[index] && entry_evict[index]) begin
        evict_valid = 1'b1;
        evict_entry = ENTRY_BITS'(index);
      end
      if (entry_busy[index] && !entry_evict[index] && !entry_install_issued[index]
          && (entry_zero[index] || entry_filled[index])) begin
        install_valid = 1'b1;
        install_entry = ENTRY_BITS'(index);
      end
      if (entry_busy[index] && entry_installed[index]) begin
        start_valid = 1'b1;
        start_entry = ENTRY_BITS'(index);
      end
    end
  end

  assign header_line    = entry_request[header_entry].line;
  assign evict_line     = entry_request[evict_entry].line;
  assign evict_way      = entry_way[evict_entry];
  assign install_line   = entry_request[install_entry].line;
  assign install_way    = entry_way[install_entry];
  assign install_zero   = entry_zero[install_entry];
  assign install_buffer = entry_buffer[install_entry];

  // ---------------------------------------------------------------------------
  // Replay of one entry at a time, in join order
  // ---------------------------------------------------------------------------
  always_comb begin
    replay_place_found = 1'b0;
    replay_place       = '0;
    for (int index = 0; index < JOIN_PLACES; index++) begin
      if (place_valid[index] && (place_entry[index] == replay_current)
          && (place_index[index] == replay_next)) begin
        replay_place_found = 1'b1;
        replay_place       = PLACE_BITS'(index);
      end
    end
  end

  assign replay_valid = replaying && ((replay_next == '0) || replay_place_found);
  assign replay_entry = replay_current;
  assign replay_index = replay_next;

  always_comb begin
    replay_request      = place_request[replay_place];
    replay_request.line = entry_request[replay_current].line;
    if (replay_next == '0) begin
      replay_request = entry_request[replay_current];
    end
  end

  // the entry stays busy until its last replay has passed the allocate station
  assign entry_release = replay_passed && (replay_passed_index == entry_joins[replay_passed_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaying      <= 1'b0;
      replay_current <= '0;
      replay_next    <= '0;
    end else if (!replaying) begin
      if (start_valid) begin
        replaying      <= 1'b1;
        replay_current <= start_entry;
        replay_next    <= '0;
      end
    end else begin
      if (replay_issued) begin
        replay_next <= replay_next + JOIN_INDEX_BITS'(1);
      end
      if (entry_release) begin
        replaying <= 1'b0;
      end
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
      if (entry_release) begin
        entry_busy[replay_passed_entry]      <= 1'b0;
        entry_installed[replay_passed_entry] <= 1'b0;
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
  // Joined-request places
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else begin
      if (join_valid) begin
        place_valid[free_place] <= 1'b1;
      end
      if (replay_issued && (replay_next != '0)) begin
        place_valid[replay_place] <= 1'b0;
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
