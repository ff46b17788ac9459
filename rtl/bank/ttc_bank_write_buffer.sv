// =============================================================================
// ttc_bank_write_buffer.sv  Two-entry macro write buffer with bypass
// =============================================================================

module ttc_bank_write_buffer
  import ttc_pkg::*;
  import ttc_bank_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // new write or merge
  input  logic                             enter,
  input  logic [SET_BITS-1:0]              enter_set,
  input  logic [1:0]                       enter_way,
  input  logic [1:0]                       enter_halves,
  input  logic [SET_TAG_BITS-1:0]          enter_key,
  input  logic [1:0][WORD_BITS-1:0]        enter_data,
  input  logic [7:0]                       enter_poison,
  input  logic                             enter_check_write,
  input  logic [WORD_BITS-1:0]             enter_check,
  input  logic                             enter_tag_write,
  input  logic [BANK_TAG_DATA-1:0]         enter_tag,
  input  logic                             enter_tag_change,

  // drain of the oldest entry
  output logic                             drain_ready,
  input  logic                             drain,
  output logic [SET_BITS-1:0]              drain_set,
  output logic [1:0]                       drain_way,
  output logic [1:0]                       drain_halves,
  output logic [1:0][WORD_BITS-1:0]        drain_data,
  output logic                             drain_check_write,
  output logic [WORD_BITS-1:0]             drain_check,
  output logic                             drain_tag_write,
  output logic [BANK_TAG_WORD-1:0]         drain_tag_word,

  // newest words of one way of a set; the set of the next cycle's query
  // and entry is given a cycle ahead
  input  logic [SET_BITS-1:0]              next_set,
  input  logic [1:0]                       query_way,
  output logic [1:0]                       query_found,
  output logic [1:0][WORD_BITS-1:0]        query_data,
  output logic [7:0]                       query_poison,
  output logic                             query_check_found,
  output logic [WORD_BITS-1:0]             query_check,
  output logic                             query_tag_found,
  output logic [BANK_TAG_DATA-1:0]         query_tag,

  // state for admission and drain ordering
  output logic [1:0]                       entry_valid,
  output logic [1:0][SET_BITS-1:0]         entry_set,
  output logic [1:0][1:0]                  entry_halves,
  output logic [1:0][SET_TAG_BITS-1:0]     entry_key,
  output logic [1:0]                       entry_tag_change
);

  logic [1:0][1:0]                  entry_way;
  logic [1:0][1:0][WORD_BITS-1:0]   entry_data;
  logic [1:0][7:0]                  entry_poison;
  logic [1:0]                       entry_check_write;
  logic [1:0][WORD_BITS-1:0]        entry_check;
  logic [1:0]                       entry_tag_write;
  logic [1:0][BANK_TAG_DATA-1:0]    entry_tag;
  logic                             older;

  logic [1:0]                       merge_hit;
  logic                             merging;
  logic                             merge_index;
  logic                             new_index;
  logic [1:0]                       write_entry;
  logic [1:0]                       drained;
  logic [1:0]                       valid_next;
  logic [1:0]                       set_match;
  logic [1:0][SET_BITS-1:0]         set_next;

  // ---------------------------------------------------------------------------
  // Merge target and new slot
  // ---------------------------------------------------------------------------
  // Only write hits merge. Evictions and other tag changes always
  // take a slot of their own, and no younger write of their set is admitted
  // until they have drained.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      merge_hit[index] = entry_valid[index]
                       && !entry_tag_change[index]
                       && !enter_tag_change
                       && (entry_set[index] == enter_set)
                       && (entry_way[index] == enter_way)
                       && ((entry_halves[index] & enter_halves) == enter_halves);
    end
  end

  assign merging     = enter && (merge_hit != 2'b00);
  assign merge_index = merge_hit[1];

  // a full buffer always drains its older entry in the cycle that a new one arrives
  always_comb begin
    if (!entry_valid[0]) begin
      new_index = 1'b0;
    end else if (!entry_valid[1]) begin
      new_index = 1'b1;
    end else begin
      new_index = older;
    end
  end

  always_comb begin
    write_entry = 2'b00;
    if (merging) begin
      write_entry[merge_index] = 1'b1;
    end else if (enter) begin
      write_entry[new_index] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid bits and age
  // ---------------------------------------------------------------------------
  assign drain_ready = entry_valid[older];

  always_comb begin
    drained = 2'b00;
    if (drain) begin
      drained[older] = 1'b1;
    end
    for (int index = 0; index < 2; index++) begin
      valid_next[index] = (entry_valid[index] && !drained[index]) || write_entry[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      older       <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (enter && !merging && valid_next[!new_index]) begin
        older <= !new_index;
      end else if (enter && !merging) begin
        older <= new_index;
      end else if (!valid_next[older]) begin
        older <= !older;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Set match for the query at the allocate station, a cycle ahead
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      set_next[index] = (write_entry[index] && !merging) ? enter_set : entry_set[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_match <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        set_match[index] <= valid_next[index] && (set_next[index] == next_set);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry contents
  // ---------------------------------------------------------------------------
  // Every entry of the set takes the new check word, so the check macro ends
  // with the newest bytes whichever entry drains last.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (write_entry[index] && !merging) begin
        entry_set[index]         <= enter_set;
        entry_way[index]         <= enter_way;
        entry_halves[index]      <= enter_halves;
        entry_key[index]         <= enter_key;
        entry_tag_change[index]  <= enter_tag_change;
        entry_check_write[index] <= enter_check_write;
        entry_tag_write[index]   <= enter_tag_write;
      end
      if (write_entry[index]) begin
        for (int half = 0; half < 2; half++) begin
          if (enter_halves[half]) begin
            entry_data[index][half]            <= enter_data[half];
            entry_poison[index][4*half +: 4]   <= enter_poison[4*half +: 4];
          end
        end
        entry_tag[index] <= enter_tag;
      end
      if (enter && enter_check_write
          && (write_entry[index]
              || (entry_valid[index] && entry_check_write[index] && (entry_set[index] == enter_set)))) begin
        entry_check[index] <= enter_check;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain port
  // ---------------------------------------------------------------------------
  logic [BANK_TAG_CHECK-1:0] drain_tag_check;

  assign drain_set         = entry_set[older];
  assign drain_way         = entry_way[older];
  assign drain_halves      = entry_halves[older];
  assign drain_data        = entry_data[older];
  assign drain_check_write = entry_check_write[older];
  assign drain_check       = entry_check[older];
  assign drain_tag_write   = entry_tag_write[older];

  ttc_secded_encode #(
    .DATA_BITS  (BANK_TAG_DATA),
    .CHECK_BITS (BANK_TAG_CHECK)
  ) u_tag_encode (
    .data  (entry_tag[older]),
    .check (drain_tag_check)
  );

  assign drain_tag_word = {5'b0, drain_tag_check, entry_tag[older]};

`ifndef SYNTHESIS
  // Admission must keep a new entry from meeting a full buffer that does not
  // drain in the same cycle, which would overwrite the older entry. The
  // check waits for the first reset, since the state before it is random.
  // From a random start the synchronizer and distribution registers ahead of
  // this reset may themselves hold a short low pulse, which ends before the
  // senders are reset (specification, section 7.2). Up to six such registers
  // precede a partition's units and five a top unit's, so a pulse lasts at
  // most five edges, while the shortest core reset holds a unit's reset low
  // for at least seven. The check therefore starts after a reset seen low at
  // six edges in a row.
  localparam int unsigned RESET_SEEN_EDGES = 6;

  logic        reset_seen;
  int unsigned reset_low_edges;

  initial begin
    reset_seen      = 1'b0;
    reset_low_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_low_edges < RESET_SEEN_EDGES) begin
        reset_low_edges <= reset_low_edges + 1;
      end
      if (reset_low_edges + 1 >= RESET_SEEN_EDGES) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_low_edges <= 0;
    end
  end

  no_third_entry : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
                                    !(enter && !merging && (entry_valid == 2'b11) && !drain));
`endif

  // ---------------------------------------------------------------------------
  // Bypass query
  // ---------------------------------------------------------------------------
  // At most one entry holds a given way and half of a set, and every entry
  // of a set holds the same check word.
  logic [1:0] query_way_hit;
  logic [1:0] query_set_hit;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      query_set_hit[index] = entry_valid[index] && set_match[index];
      query_way_hit[index] = query_set_hit[index] && (entry_way[index] == query_way);
    end

    query_found  = '0;
    query_data   = '0;
    query_poison = '0;
    for (int index = 0; index < 2; index++) begin
      for (int half = 0; half < 2; half++) begin
        if (query_way_hit[index] && entry_halves[index][half]) begin
          query_found[half]           = 1'b1;
          query_data[half]            = query_data[half] | entry_data[index][half];
          query_poison[4*half +: 4]   = query_poison[4*half +: 4] | entry_poison[index][4*half +: 4];
        end
      end
    end

    query_check_found = 1'b0;
    query_check       = entry_check[0];
    if (query_set_hit[0] && entry_check_write[0]) begin
      query_check_found = 1'b1;
    end else if (query_set_hit[1] && entry_check_write[1]) begin
      query_check_found = 1'b1;
      query_check       = entry_check[1];
    end

    query_tag_found = 1'b0;
    query_tag       = entry_tag[0];
    if (query_way_hit[0] && entry_tag_write[0]) begin
      query_tag_found = 1'b1;
    end else if (query_way_hit[1] && entry_tag_write[1]) begin
      query_tag_found = 1'b1;
      query_tag       = entry_tag[1];
    end
  end

endmodule
