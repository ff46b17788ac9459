// =============================================================================
// ttc_root_write_buffer.sv  Root write buffer with merge and bypass
// =============================================================================

module ttc_root_write_buffer
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // write from the decision station
  input  logic                        insert_valid,
  input  logic [SET_BITS-1:0]         insert_set,
  input  logic [1:0]                  insert_way,
  input  logic [1:0]                  insert_halves,
  input  logic [WORD_BITS-1:0]        insert_data [2],
  input  logic [WORD_BITS-1:0]        insert_check,
  input  logic                        insert_tag_valid,
  input  logic [ROOT_TAG_WORD-1:0]    insert_tag,
  input  logic                        insert_fill,
  input  logic [ENTRY_INDEX_BITS-1:0] insert_fill_entry,

  // drain to the macros
  input  logic                        drain,
  output logic                        drain_ready,
  output logic [SET_BITS-1:0]         drain_set,
  output logic [1:0]                  drain_way,
  output logic [1:0]                  drain_halves,
  output logic [WORD_BITS-1:0]        drain_data [2],
  output logic [WORD_BITS-1:0]        drain_check,
  output logic                        drain_tag_valid,
  output logic [ROOT_TAG_WORD-1:0]    drain_tag,
  output logic                        drain_fill,
  output logic [ENTRY_INDEX_BITS-1:0] drain_fill_entry,

  // state for the issue station
  output logic                        full,
  output logic                        holds_fill,
  input  logic [SET_BITS-1:0]         probe_set,
  input  logic [1:0]                  probe_way,
  output logic                        probe_hit,

  // bypass for the decision station
  input  logic [SET_BITS-1:0]         query_set,
  input  logic [WAYS-1:0]             query_ways,
  input  logic                        query_half,
  output logic                        query_data_hit,
  output logic [WORD_BITS-1:0]        query_data,
  output logic                        query_check_hit,
  output logic [WORD_BITS-1:0]        query_check
);

  localparam int SOURCES = BUFFER_ENTRIES + 1;

  // ---------------------------------------------------------------------------
  // Entries; the last source is the entry drained in the previous cycle
  // ---------------------------------------------------------------------------
  logic                        valid [SOURCES];
  logic [SET_BITS-1:0]         set [SOURCES];
  logic [1:0]                  way [SOURCES];
  logic [1:0]                  halves [SOURCES];
  logic [WORD_BITS-1:0]        data [SOURCES][2];
  logic [WORD_BITS-1:0]        check [SOURCES];
  logic                        tag_valid [BUFFER_ENTRIES];
  logic [ROOT_TAG_WORD-1:0]    tag [BUFFER_ENTRIES];
  logic                        fill [BUFFER_ENTRIES];
  logic [ENTRY_INDEX_BITS-1:0] fill_entry [BUFFER_ENTRIES];

  // ---------------------------------------------------------------------------
  // Drain selection
  // ---------------------------------------------------------------------------
  logic drain_slot;

  assign drain_slot       = ~valid[0];
  assign drain_ready      = valid[0] | valid[1];
  assign drain_set        = set[drain_slot];
  assign drain_way        = way[drain_slot];
  assign drain_halves     = halves[drain_slot];
  assign drain_data[0]    = data[drain_slot][0];
  assign drain_data[1]    = data[drain_slot][1];
  assign drain_check      = check[drain_slot];
  assign drain_tag_valid  = tag_valid[drain_slot];
  assign drain_tag        = tag[drain_slot];
  assign drain_fill       = fill[drain_slot];
  assign drain_fill_entry = fill_entry[drain_slot];

  assign full       = valid[0] & valid[1];
  assign holds_fill = (valid[0] & fill[0]) | (valid[1] & fill[1]);

  // ---------------------------------------------------------------------------
  // Insert slot: merge into the entry of the same word, else a free one
  // ---------------------------------------------------------------------------
  logic [BUFFER_ENTRIES-1:0] merge_hit;
  logic [BUFFER_ENTRIES-1:0] draining;
  logic [BUFFER_ENTRIES-1:0] target;

  always_comb begin
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      merge_hit[slot] = valid[slot] & (set[slot] == insert_set) & (way[slot] == insert_way);
      draining[slot]  = drain & (drain_slot == slot[0]);
    end
  end

  always_comb begin
    target = '0;
    if (|merge_hit) begin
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
  // Every entry of the inserted set takes the new check word, because the
  // check word is shared by all ways of a set and entries drain in any order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
        valid[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
        if (insert_valid & target[slot]) begin
          valid[slot] <= 1'b1;
        end else if (draining[slot]) begin
          valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      if (insert_valid & target[slot]) begin
        set[slot]        <= insert_set;
        way[slot]        <= insert_way;
        tag_valid[slot]  <= insert_tag_valid | (merge_hit[slot] & tag_valid[slot]);
        fill[slot]       <= insert_fill;
        fill_entry[slot] <= insert_fill_entry;
        halves[slot]     <= insert_halves | (merge_hit[slot] ? halves[slot] : 2'b00);
        for (int half = 0; half < 2; half++) begin
          if (insert_halves[half]) begin
            data[slot][half] <= insert_data[half];
          end
        end
        if (insert_tag_valid) begin
          tag[slot] <= insert_tag;
        end
      end
      if (insert_valid & (target[slot] | (valid[slot] & (set[slot] == insert_set)))) begin
        check[slot] <= insert_check;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drained entry, kept one cycle for a pass that read the macros before it
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[BUFFER_ENTRIES] <= 1'b0;
    end else begin
      valid[BUFFER_ENTRIES] <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      set[BUFFER_ENTRIES]     <= drain_set;
      way[BUFFER_ENTRIES]     <= drain_way;
      halves[BUFFER_ENTRIES]  <= drain_halves;
      data[BUFFER_ENTRIES][0] <= drain_data[0];
      data[BUFFER_ENTRIES][1] <= drain_data[1];
      check[BUFFER_ENTRIES]   <= drain_check;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe of one way for an eviction read
  // ---------------------------------------------------------------------------
  always_comb begin
    probe_hit = 1'b0;
    for (int slot = 0; slot < BUFFER_ENTRIES; slot++) begin
      probe_hit = probe_hit | (valid[slot] & (set[slot] == probe_set) & (way[slot] == probe_way));
    end
  end

  // ---------------------------------------------------------------------------
  // Bypass, buffered entries ahead of the drained one
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0] set_hit;
  logic [SOURCES-1:0] word_hit;
  logic [SOURCES-1:0] data_select;
  logic [SOURCES-1:0] check_select;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      set_hit[source]  = valid[source] & (set[source] == query_set);
      word_hit[source] = set_hit[source] & halves[source][query_half] & query_ways[way[source]];
    end
  end

  always_comb begin
    data_select  = '0;
    check_select = '0;
    if (|word_hit[BUFFER_ENTRIES-1:0]) begin
      data_select[BUFFER_ENTRIES-1:0] = word_hit[BUFFER_ENTRIES-1:0];
    end else begin
      data_select[BUFFER_ENTRIES] = word_hit[BUFFER_ENTRIES];
    end
    if (|set_hit[BUFFER_ENTRIES-1:0]) begin
      check_select[0] = set_hit[0];
      check_select[1] = set_hit[1] & ~set_hit[0];
    end else begin
      check_select[BUFFER_ENTRIES] = set_hit[BUFFER_ENTRIES];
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

endmodule
