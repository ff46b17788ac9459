// =============================================================================
// ttc_root_write_buffer.sv  Root write buffer with merge and bypass
// =============================================================================

module ttc_root_write_buffer
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // write from the decision station, registered before it merges
  input  logic                        insert_valid,
  input  logic                        insert_enable,
  input  logic [SET_BITS-1:0]         insert_set,
  input  logic [1:0]                  insert_way,
  input  logic [1:0]                  insert_halves,
  input  logic [WORD_BITS-1:0]        insert_data [2],
  input  logic [WORD_BITS-1:0]        insert_check,
  input  logic [ROOT_TAG_WORD-1:0]    insert_tag,
  input  logic                        insert_fill,
  input  logic [ENTRY_INDEX_BITS-1:0] insert_fill_entry,

  // drain to the macros, or an install straight from the registered insert
  input  logic                        drain,
  output logic                        install_write,
  input  logic                        reading_valid,
  input  logic [SET_BITS-1:0]         reading_set,
  output logic                        drain_ready,
  output logic                        drain_possible,
  output logic [SET_BITS-1:0]         drain_set,
  output logic [1:0]                  drain_way,
  output logic [1:0]                  drain_halves,
  output logic [WORD_BITS-1:0]        drain_data [2],
  output logic [WORD_BITS-1:0]        drain_check,
  output logic [ROOT_TAG_WORD-1:0]    drain_tag,
  output logic [ENTRY_INDEX_BITS-1:0] install_entry,

  // state for the issue station
  output logic                        crowded,
  output logic                        empty,
  input  logic [SET_BITS-1:0]         probe_set,
  input  logic [1:0]                  probe_way,
  output logic                        probe_hit,

  // bypass for the read station, columns of every way of the set
  input  logic                        reading_half,
  input  logic [1:0]                  reading_column,
  input  logic [WAYS-1:0]             reading_ways,
  output logic [WAYS-1:0]             early_hit,
  output logic [COLUMN_BITS-1:0]      early_column [WAYS],
  output logic                        early_check_hit,
  output logic [CHECK_BITS-1:0]       early_check [WAYS],

  // bypass for the decision station
  input  logic [SET_BITS-1:0]         query_set,
  input  logic                        query_hit,
  input  logic [1:0]                  query_way,
  input  logic                        query_half,
  output logic                        query_data_hit,
  output logic [WORD_BITS-1:0]        query_data,
  output logic                        query_check_hit,
  output logic [WORD_BITS-1:0]        query_check,
  output logic                        query_newest_hit,
  output logic [WORD_BITS-1:0]        query_newest,
  output logic                        query_newest_check_hit,
  output logic [WORD_BITS-1:0]        query_newest_check
);

  // Source BUFFER_ENTRIES is the registered insert, the newest of all.
  localparam int SOURCES = BUFFER_ENTRIES + 1;
  localparam int PENDING = BUFFER_ENTRIES;

  logic                        valid [SOURCES];
  logic [SET_BITS-1:0]         set [SOURCES];
  logic [1:0]                  way [SOURCES];
  logic [1:0]                  halves [SOURCES];
  logic [WORD_BITS-1:0]        data [SOURCES][2];
  logic [WORD_BITS-1:0]        check [SOURCES];
  logic [ROOT_TAG_WORD-1:0]    tag [SOURCES];
  logic                        pending_fill;
  logic [ENTRY_INDEX_BITS-1:0] pending_fill_entry;

  // ---------------------------------------------------------------------------
  // Registered insert
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[PENDING] <= 1'b0;
      install_write  <= 1'b0;
    end else begin
      valid[PENDING] <= insert_valid;
      install_write  <= insert_valid & insert_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_enable) begin
      set[PENDING]        <= insert_set;
      way[PENDING]        <= insert_way;
      halves[PENDING]     <= insert_halves;
      tag[PENDING]        <= insert_tag;
      pending_fill        <= insert_fill;
      pending_fill_entry  <= insert_fill_entry;
    end
  end

  // The words load behind clock gates here and in the entries.
  logic                 pending_clock;
  logic [WORD_BITS-1:0] pending_data [2];
  logic [WORD_BITS-1:0] pending_check;

  ttc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (insert_enable),
    .test_enable (test_enable),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data[0] <= insert_data[0];
    pending_data[1] <= insert_data[1];
    pending_check   <= insert_check;
  end

  assign data[PENDING][0] = pending_data[0];
  assign data[PENDING][1] = pending_data[1];
  assign check[PENDING]   = pending_check;

  // ---------------------------------------------------------------------------
  // Drain selection
  // ---------------------------------------------------------------------------
  // An entry of the set that the read station holds stays until that pass has
  // reached the decision station, where it finds the entry as a bypass source.
  logic [BUFFER_ENTRIES-1:0] drainable;
  logic                      drain_slot;

  always_comb begin
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      drainable[slot] = valid[slot] & ~(reading_valid & (set[slot] == reading_set));
    end
  end

  // An install writes the macros in the cycle after its decision and takes
  // no entry. The issue station keeps that cycle free of passes and drains.
  assign drain_slot       = ~drainable[0];
  assign drain_ready      = valid[0] | valid[1];
  assign drain_possible   = |drainable;
  assign drain_set        = install_write ? set[PENDING] : set[drain_slot];
  assign drain_way        = install_write ? way[PENDING] : way[drain_slot];
  assign drain_halves     = install_write ? halves[PENDING] : halves[drain_slot];
  assign drain_data[0]    = install_write ? data[PENDING][0] : data[drain_slot][0];
  assign drain_data[1]    = install_write ? data[PENDING][1] : data[drain_slot][1];
  assign drain_check      = install_write ? check[PENDING] : check[drain_slot];
  assign drain_tag        = install_write ? tag[PENDING] : tag[drain_slot];
  assign install_entry    = pending_fill_entry;

  assign empty      = ~valid[0] & ~valid[1] & ~valid[PENDING];

  // ---------------------------------------------------------------------------
  // Merge of the registered insert: same word, else a free entry
  // ---------------------------------------------------------------------------
  logic [BUFFER_ENTRIES-1:0] merge_hit;
  logic [BUFFER_ENTRIES-1:0] draining;
  logic [BUFFER_ENTRIES-1:0] target;

  always_comb begin
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      draining[slot] = drain & (drain_slot == slot[0]);
    end
  end

  // The merge test is made a cycle ahead, between the insert and the entries
  // as they will stand, which keeps its compares off the drain decision. It
  // counts only while the registered insert is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_hit <= '0;
    end else begin
      for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
        if (valid[PENDING] & target[slot]) begin
          merge_hit[slot] <= (set[PENDING] == insert_set) & (way[PENDING] == insert_way);
        end else begin
          merge_hit[slot] <= valid[slot] & ~draining[slot] & (set[slot] == insert_set) & (way[slot] == insert_way);
        end
      end
    end
  end

  // Crowded means that the next insert might find no free entry.
  assign crowded = (valid[0] & valid[1]) | ((valid[0] | valid[1]) & valid[PENDING] & ~pending_fill & ~|merge_hit);

  always_comb begin
    target = '0;
    if (pending_fill) begin
      target = '0;
    end else if (|merge_hit) begin
      target = merge_hit;
    end else if (~valid[0] | draining[0]) begin
      target[0] = 1'b1;
    end else begin
      target[1] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  // An entry that drains while an insert merges into it stays valid with the
  // merged words. Every entry of the inserted set takes the new check word,
  // because the check word is shared by all ways and entries drain in any
  // order. An install takes no entry but updates the check words all the same.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
        valid[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
        if (valid[PENDING] & target[slot]) begin
          valid[slot] <= 1'b1;
        end else if (draining[slot]) begin
          valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      if (valid[PENDING] & target[slot]) begin
        set[slot]        <= set[PENDING];
        way[slot]        <= way[PENDING];
        tag[slot]        <= tag[PENDING];
        halves[slot]     <= halves[PENDING] | (merge_hit[slot] ? halves[slot] : 2'b00);
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_ENTRIES; slot++) begin : g_slot
    logic                 check_clock;
    logic [WORD_BITS-1:0] slot_check;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                 data_clock;
      logic [WORD_BITS-1:0] slot_data;

      ttc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (valid[PENDING] & target[slot] & halves[PENDING][half]),
        .test_enable (test_enable),
        .gated_clk   (data_clock)
      );

      always_ff @(posedge data_clock) begin
        slot_data <= data[PENDING][half];
      end

      assign data[slot][half] = slot_data;
    end

    ttc_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (valid[PENDING] & (target[slot] | (valid[slot] & (set[slot] == set[PENDING])))),
      .test_enable (test_enable),
      .gated_clk   (check_clock)
    );

    always_ff @(posedge check_clock) begin
      slot_check <= check[PENDING];
    end

    assign check[slot] = slot_check;
  end

  // ---------------------------------------------------------------------------
  // Probe of one way for an eviction read
  // ---------------------------------------------------------------------------
  always_comb begin
    probe_hit = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      probe_hit = probe_hit | (valid[source] & (set[source] == probe_set) & (way[source] == probe_way));
    end
  end

  // ---------------------------------------------------------------------------
  // Read station bypass
  // ---------------------------------------------------------------------------
  // The pass in the read station takes the newest column of its set from the
  // registered insert and the entries as they stand, for every way, so that
  // the decision station needs to look only at the next registered insert.
  logic [SOURCES-1:0]     early_set_hit;
  logic [WAYS-1:0]        early_word_hit [SOURCES];
  logic [WAYS-1:0]        early_select [SOURCES];
  logic [SOURCES-1:0]     early_check_select;
  logic [COLUMN_BITS-1:0] source_column [SOURCES];

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      early_set_hit[source] = valid[source] & (set[source] == reading_set);
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        early_word_hit[source][way_index] = early_set_hit[source] & halves[source][reading_half]
                                          & (way[source] == 2'(way_index));
      end
      source_column[source] = data[source][reading_half][COLUMN_BITS*reading_column +: COLUMN_BITS];
    end
  end

  // Entries never hold the same word twice, so only the insert goes first.
  always_comb begin
    early_select[PENDING] = early_word_hit[PENDING];
    for (int source = 0; source < BUFFER_ENTRIES; source++) begin
      early_select[source] = early_word_hit[source] & ~early_word_hit[PENDING];
    end
    early_check_select[PENDING] = early_set_hit[PENDING];
    early_check_select[0]       = early_set_hit[0] & ~early_set_hit[PENDING];
    early_check_select[1]       = early_set_hit[1] & ~early_set_hit[0] & ~early_set_hit[PENDING];
  end

  always_comb begin
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      early_hit[way_index]    = 1'b0;
      early_column[way_index] = '0;
      early_check[way_index]  = '0;
      for (int source = 0; source < SOURCES; source++) begin
        early_hit[way_index]    = early_hit[way_index] | early_select[source][way_index];
        early_column[way_index] = early_column[way_index]
                                | ({COLUMN_BITS{early_select[source][way_index]}} & source_column[source]);
        early_check[way_index]  = early_check[way_index]
                                | ({CHECK_BITS{early_check_select[source]}}
                                   & check[source][CHECK_BITS*{2'(way_index), reading_half, reading_column} +: CHECK_BITS]);
      end
    end
  end

  assign early_check_hit = |early_check_select;

  // ---------------------------------------------------------------------------
  // Bypass, the registered insert ahead of the entries
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0] set_hit;
  logic [SOURCES-1:0] word_hit;
  logic [SOURCES-1:0] data_select;
  logic [SOURCES-1:0] check_select;

  // The word under decision was compared with the word of the registered
  // insert while it was still in the read station.
  logic follows_set;
  logic follows_word;

  always_ff @(posedge clk) begin
    follows_set  <= (insert_set == reading_set);
    follows_word <= (insert_set == reading_set) & insert_halves[reading_half] & reading_ways[insert_way];
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      set_hit[source]  = valid[source] & ((source == PENDING) ? follows_set : (set[source] == query_set));
      word_hit[source] = set_hit[source] & halves[source][query_half] & query_hit & (way[source] == query_way);
    end
  end

  always_comb begin
    data_select  = '0;
    check_select = '0;
    if (word_hit[PENDING]) begin
      data_select[PENDING] = 1'b1;
    end else begin
      data_select[BUFFER_ENTRIES-1:0] = word_hit[BUFFER_ENTRIES-1:0];
    end
    if (set_hit[PENDING]) begin
      check_select[PENDING] = 1'b1;
    end else begin
      check_select[0] = set_hit[0];
      check_select[1] = set_hit[1] & ~set_hit[0];
    end
  end

  always_comb begin
    query_data  = '0;
    query_check = '0;
    for (int source = 0; source < SOURCES; source++) begin
      query_data  = query_data  | ({WORD_BITS{data_select[source]}} & data[source][query_half]);
      query_check = query_check | ({WORD_BITS{check_select[source]}} & check[source]);
    end
  end

  assign query_data_hit  = |data_select;
  assign query_check_hit = |check_select;

  // the registered insert alone, for the column and check byte under decision
  assign query_newest_hit       = valid[PENDING] & follows_word;
  assign query_newest           = data[PENDING][query_half];
  assign query_newest_check_hit = set_hit[PENDING];
  assign query_newest_check     = check[PENDING];

endmodule
