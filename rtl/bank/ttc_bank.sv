// =============================================================================
// ttc_bank.sv  Leaf-line bank partition
// =============================================================================

module ttc_bank
  import ttc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lookup from the root, through the crossbar
  input  logic                   lk_valid,
  input  logic [LINE_BITS-1:0]   lk_line,
  input  logic [NIBBLE_BITS-1:0] lk_nibble,
  input  logic                   lk_write,
  input  logic [3:0]             lk_tags,
  input  logic [TICKET_BITS-1:0] lk_ticket,
  input  logic                   lk_zero_fill,
  input  logic [SEQ_BITS-1:0]    lk_seq,
  output logic                   lk_credit,

  // read response and write acknowledge
  output logic                   rs_valid,
  output logic [TICKET_BITS-1:0] rs_ticket,
  output logic [3:0]             rs_tags,
  output logic                   rs_error,
  output logic                   ak_valid,
  output logic [TICKET_BITS-1:0] ak_ticket,

  // clear toward the root
  output logic                   cl_valid,
  output logic [LINE_BITS-1:0]   cl_line,
  output logic [SEQ_BITS-1:0]    cl_seq,
  input  logic                   cl_credit,

  // DRAM request headers and write-back data
  output logic                   mq_valid,
  output logic                   mq_write,
  output logic [LINE_BITS-1:0]   mq_line,
  output logic [ENTRY_BITS-1:0]  mq_entry,
  input  logic                   mq_credit,
  input  logic                   mq_grant,
  output logic                   mq_data_valid,
  output logic [BEAT_BITS-1:0]   mq_data,

  // fill beats
  input  logic                   mf_valid,
  input  logic [ENTRY_BITS-1:0]  mf_entry,
  input  logic [BEAT_BITS-1:0]   mf_data,
  output logic                   mf_credit,

  // control
  input  logic                   ctl_flush,
  output logic                   init_done,
  output logic                   idle,

  // ECC
  input  logic                   ecc_inject,
  input  logic                   ecc_inject_double,
  input  logic [2:0]             ecc_inject_column,
  input  logic [5:0]             ecc_inject_bit,
  input  logic                   ecc_inject_tag,
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrectable,

  // scan
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  import ttc_bank_pkg::*;

  // ===========================================================================
  // Reset
  // ===========================================================================
  // The reset input is registered once more here, because the port budget
  // leaves no time for the reset tree behind it.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ===========================================================================
  // Declarations
  // ===========================================================================
  op_t                                 s1_op;
  op_t                                 s2_op;
  op_t                                 s3_op;
  op_t                                 issue_op;
  logic                                issue;
  logic [4:0]                          pick;

  logic                                init_busy;
  logic [SET_BITS-1:0]                 init_set;
  logic                                flushing;
  logic                                flush_issuing;
  logic [SET_BITS+1:0]                 flush_index;
  logic                                drain;
  logic                                flush_issued;
  logic [1:0]                          bank_bits;

  // edge 10 station
  logic                        s3_write_hit;
  logic                        s4_write_hit;
  logic                        s4_install;
  logic                        s4_evict;
  logic [SET_BITS-1:0]         s4_set;
  logic [SET_TAG_BITS-1:0]     s4_key;
  logic [BANK_TAG_BITS-1:0]    s4_tag;
  logic [1:0]                  s4_way;
  logic                        s4_half;
  logic [1:0]                  s4_column;
  logic [3:0]                  s4_nibble;
  logic [3:0]                  s4_tags;
  logic [3:0][COLUMN_BITS-1:0] s4_column_data;
  logic [3:0][CHECK_BITS-1:0]  s4_check;
  logic [3:0]                  s4_poison;
  logic [CHECK_BITS-1:0]       s4_poison_fix;
  logic [WORD_BITS-1:0]        s4_check_word;
  logic                        s4_needs_slot;
  logic                        keep4_enable;
  logic                        keep4_clk;

  // install written from edge 9
  logic [8*COLUMN_BITS-1:0]    direct_data;
  logic [WORD_BITS-1:0]        direct_check_word;
  logic [BANK_TAG_WORD-1:0]    direct_tag_word;

  logic [2*WAYS-1:0][WORD_BITS-1:0]    data_read_data;
  logic [WORD_BITS-1:0]                check_read_data;
  logic [WAYS-1:0][BANK_TAG_WORD-1:0]  tag_read_data;

  // ===========================================================================
  // Input register and queue
  // ===========================================================================
  request_t lookup_request;
  logic     candidate_valid;
  request_t candidate;
  logic     take_lookup;
  logic     queue_empty;
  logic     head_valid;
  request_t head;
  logic     arrival_valid;
  request_t arrival;

  assign lookup_request.line      = lk_line;
  assign lookup_request.nibble    = lk_nibble;
  assign lookup_request.write     = lk_write;
  assign lookup_request.tags      = lk_tags;
  assign lookup_request.ticket    = lk_ticket;
  assign lookup_request.zero_fill = lk_zero_fill;
  assign lookup_request.seq       = lk_seq;

  ttc_bank_input_queue u_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .lookup_valid    (lk_valid),
    .lookup_request  (lookup_request),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .head_valid      (head_valid),
    .head            (head),
    .arrival_valid   (arrival_valid),
    .arrival         (arrival),
    .take            (take_lookup),
    .credit          (lk_credit),
    .empty           (queue_empty)
  );

  // ===========================================================================
  // Miss table
  // ===========================================================================
  logic                                  allocate;
  logic [1:0]                            allocate_way;
  logic                                  allocate_victim;
  logic [ENTRY_BITS-1:0]                 free_entry;
  logic                                  join_valid;
  logic [ENTRY_BITS-1:0]                 join_entry;
  logic                                  replay_passed;
  logic                                  header_valid;
  logic [ENTRY_BITS-1:0]                 header_entry;
  logic [LINE_BITS-1:0]                  header_line;
  logic                                  header_sent;
  logic                                  fill_done;
  logic [ENTRY_BITS-1:0]                 fill_done_entry;
  logic [BUFFER_BITS-1:0]                fill_done_buffer;
  logic                                  evict_valid;
  logic [ENTRY_BITS-1:0]                 evict_entry;
  logic [LINE_BITS-1:0]                  evict_line;
  logic [1:0]                            evict_way;
  logic                                  evict_issued;
  logic                                  install_valid;
  logic [ENTRY_BITS-1:0]                 install_entry;
  logic [LINE_BITS-1:0]                  install_line;
  logic [1:0]                            install_way;
  logic                                  install_zero;
  logic [BUFFER_BITS-1:0]                install_buffer;
  logic                                  install_issued;
  logic                                  install_passed;
  logic                                  install_alone;
  logic                                  replay_valid;
  request_t                              replay_request;
  logic [ENTRY_BITS-1:0]                 replay_entry;
  logic [JOIN_INDEX_BITS-1:0]            replay_index;
  logic                                  replay_issued;
  logic [ENTRY_COUNT-1:0]                entry_busy;
  logic [ENTRY_COUNT-1:0][LINE_BITS-1:0] entry_line;
  request_t [ENTRY_COUNT-1:0]            entry_request;
  logic [ENTRY_COUNT-1:0][1:0]           entry_way;
  logic [ENTRY_BITS:0]                   free_entries;
  logic [PLACE_BITS:0]                   free_places;

  ttc_bank_miss_table u_miss (
    .clk                  (clk),
    .rst_n                (reset_n),
    .allocate             (allocate),
    .allocate_request     (s3_op.request),
    .allocate_way         (allocate_way),
    .allocate_victim      (allocate_victim),
    .free_entry           (free_entry),
    .join_valid           (join_valid),
    .join_entry           (join_entry),
    .join_request         (s3_op.request),
    .replay_passed        (replay_passed),
    .replay_passed_entry  (s3_op.entry),
    .replay_passed_index  (s3_op.index),
    .header_valid         (header_valid),
    .header_entry         (header_entry),
    .header_line          (header_line),
    .header_sent          (header_sent),
    .fill_done            (fill_done),
    .fill_done_entry      (fill_done_entry),
    .fill_done_buffer     (fill_done_buffer),
    .evict_valid          (evict_valid),
    .evict_entry          (evict_entry),
    .evict_line           (evict_line),
    .evict_way            (evict_way),
    .evict_picked         (pick[2]),
    .evict_issued         (evict_issued),
    .install_valid        (install_valid),
    .install_entry        (install_entry),
    .install_line         (install_line),
    .install_way          (install_way),
    .install_zero         (install_zero),
    .install_buffer       (install_buffer),
    .install_picked       (pick[1]),
    .install_issued       (install_issued),
    .install_passed       (install_passed),
    .install_passed_entry (s3_op.entry),
    .install_next_entry   (s2_op.entry),
    .install_alone        (install_alone),
    .replay_valid         (replay_valid),
    .replay_request       (replay_request),
    .replay_entry         (replay_entry),
    .replay_index         (replay_index),
    .replay_issued        (replay_issued),
    .entry_busy           (entry_busy),
    .entry_line           (entry_line),
    .entry_request        (entry_request),
    .entry_way            (entry_way),
    .free_entries         (free_entries),
    .free_places          (free_places)
  );

  // ===========================================================================
  // Fill buffers
  // ===========================================================================
  logic [FILL_CREDITS-1:0][8*COLUMN_BITS-1:0] fill_buffer_data;
  logic [FILL_CREDITS-1:0][8*CHECK_BITS-1:0]  fill_buffer_check;
  logic                                       fill_empty;

  ttc_bank_fill_buffers u_fill (
    .clk            (clk),
    .rst_n          (reset_n),
    .fill_valid     (mf_valid),
    .fill_entry     (mf_entry),
    .fill_data      (mf_data),
    .fill_credit    (mf_credit),
    .done           (fill_done),
    .done_entry     (fill_done_entry),
    .done_buffer    (fill_done_buffer),
    .buffer_data    (fill_buffer_data),
    .buffer_check   (fill_buffer_check),
    .release_valid  (s3_install && !s3_op.zero),
    .release_buffer (s3_op.buffer),
    .credit_return  (install_issued && !install_zero),
    .empty          (fill_empty)
  );

  // ===========================================================================
  // Write buffer
  // ===========================================================================
  logic                             wb_enter;
  logic [1:0]                       wb_enter_way;
  logic [1:0]                       wb_enter_halves;
  logic [1:0][WORD_BITS-1:0]        wb_enter_data;
  logic [7:0]                       wb_enter_poison;
  logic                             wb_enter_check_write;
  logic [WORD_BITS-1:0]             wb_enter_check;
  logic                             wb_enter_tag_write;
  logic [BANK_TAG_DATA-1:0]         wb_enter_tag;
  logic                             wb_enter_tag_change;
  logic                             wb_drain_ready;
  logic [SET_BITS-1:0]              wb_drain_set;
  logic [1:0]                       wb_drain_way;
  logic [1:0]                       wb_drain_halves;
  logic [1:0][WORD_BITS-1:0]        wb_drain_data;
  logic                             wb_drain_check_write;
  logic [WORD_BITS-1:0]             wb_drain_check;
  logic                             wb_drain_tag_write;
  logic [BANK_TAG_WORD-1:0]         wb_drain_tag_word;
  logic [1:0]                       wb_query_way;
  logic [1:0]                       wb_found;
  logic [1:0][WORD_BITS-1:0]        wb_data;
  logic [7:0]                       wb_poison;
  logic                             wb_check_found;
  logic [WORD_BITS-1:0]             wb_check;
  logic                             wb_tag_found;
  logic [BANK_TAG_DATA-1:0]         wb_tag;
  logic [1:0]                       wb_valid;
  logic [1:0][SET_BITS-1:0]         wb_set;
  logic [1:0][1:0]                  wb_halves;
  logic [1:0][SET_TAG_BITS-1:0]     wb_key;
  logic [1:0]                       wb_tag_change;

  ttc_bank_write_buffer u_write_buffer (
    .clk               (clk),
    .rst_n             (reset_n),
    .enter             (wb_enter),
    .enter_set         (s4_set),
    .enter_way         (wb_enter_way),
    .enter_halves      (wb_enter_halves),
    .enter_key         (s4_key),
    .enter_data        (wb_enter_data),
    .enter_poison      (wb_enter_poison),
    .enter_check_write (wb_enter_check_write),
    .enter_check       (wb_enter_check),
    .enter_tag_write   (wb_enter_tag_write),
    .enter_tag         (wb_enter_tag),
    .enter_tag_change  (wb_enter_tag_change),
    .drain_ready       (wb_drain_ready),
    .drain             (drain),
    .drain_set         (wb_drain_set),
    .drain_way         (wb_drain_way),
    .drain_halves      (wb_drain_halves),
    .drain_data        (wb_drain_data),
    .drain_check_write (wb_drain_check_write),
    .drain_check       (wb_drain_check),
    .drain_tag_write   (wb_drain_tag_write),
    .drain_tag_word    (wb_drain_tag_word),
    .next_set          (line_set(s2_op.request.line)),
    .query_way         (wb_query_way),
    .query_found       (wb_found),
    .query_data        (wb_data),
    .query_poison      (wb_poison),
    .query_check_found (wb_check_found),
    .query_check       (wb_check),
    .query_tag_found   (wb_tag_found),
    .query_tag         (wb_tag),
    .entry_valid       (wb_valid),
    .entry_set         (wb_set),
    .entry_halves      (wb_halves),
    .entry_key         (wb_key),
    .entry_tag_change  (wb_tag_change)
  );

  // ===========================================================================
  // Victim line buffer, DRAM headers and clears
  // ===========================================================================
  logic                        victim_load;
  logic [8*COLUMN_BITS-1:0]    victim_data;
  logic [8*CHECK_BITS-1:0]     victim_check;
  logic [7:0]                  victim_clean;
  logic [7:0]                  victim_poison;
  logic [LINE_BITS-1:0]        victim_line;
  logic                        victim_dirty;
  logic                        victim_zero_check;
  logic                        victim_busy;
  logic                        victim_released;
  logic                        victim_header;
  logic [LINE_BITS-1:0]        victim_header_line;
  logic                        victim_header_sent;
  logic                        early_header;
  logic [LINE_BITS-1:0]        early_line;
  logic                        early_sent;
  logic                        s3_early;
  logic                        writeback_sent;
  logic                        clear_push;
  logic [LINE_BITS-1:0]        clear_line;
  logic [SEQ_BITS-1:0]         clear_seq;
  logic                        victim_corrected;
  logic                        victim_uncorrectable;
  logic                        grant;
  logic [SEQ_BITS-1:0]         last_seq;
  logic                        request_empty;
  logic                        clear_empty;

  ttc_bank_writeback u_writeback (
    .clk             (clk),
    .rst_n           (reset_n),
    .load            (victim_load),
    .load_data       (victim_data),
    .load_check      (victim_check),
    .load_clean      (victim_clean),
    .load_poison     (victim_poison),
    .load_line       (victim_line),
    .load_dirty      (victim_dirty),
    .load_zero_check (victim_zero_check),
    .load_header_sent (s3_early),
    .load_seq        (last_seq),
    .busy            (victim_busy),
    .released_clean  (victim_released),
    .header_valid    (victim_header),
    .header_line     (victim_header_line),
    .header_sent     (victim_header_sent),
    .clear           (clear_push),
    .clear_line      (clear_line),
    .clear_seq       (clear_seq),
    .corrected       (victim_corrected),
    .uncorrectable   (victim_uncorrectable),
    .grant           (grant),
    .data_valid      (mq_data_valid),
    .data            (mq_data)
  );

  // Port registers here and below carry no reset, so that each input meets
  // its register alone. No unit drives them while the bank is in reset.
  always_ff @(posedge clk) begin
    grant <= mq_grant;
  end

  ttc_bank_dram_request u_request (
    .clk            (clk),
    .rst_n          (reset_n),
    .writeback_valid (victim_header || early_header),
    .writeback_line  (victim_header ? victim_header_line : early_line),
    .writeback_sent  (writeback_sent),
    .read_valid     (header_valid),
    .read_entry     (header_entry),
    .read_line      (header_line),
    .read_sent      (header_sent),
    .mq_valid       (mq_valid),
    .mq_write       (mq_write),
    .mq_line        (mq_line),
    .mq_entry       (mq_entry),
    .mq_credit      (mq_credit),
    .empty          (request_empty)
  );

  assign victim_header_sent = writeback_sent && victim_header;
  assign early_sent         = writeback_sent && !victim_header;

  ttc_bank_clear_queue u_clear (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (clear_push),
    .push_line (clear_line),
    .push_seq  (clear_seq),
    .cl_valid  (cl_valid),
    .cl_line   (cl_line),
    .cl_seq    (cl_seq),
    .cl_credit (cl_credit),
    .empty     (clear_empty)
  );

  // ===========================================================================
  // Admission to the read station
  // ===========================================================================
  function automatic logic is_kind(op_t op, op_kind_t kind);
    return op.valid && (op.kind == kind);
  endfunction

  function automatic logic changes_tags(op_t op);
    return op.valid && ((op.kind == OP_INSTALL) || (op.kind == OP_EVICT));
  endfunction

  function automatic logic reads_victim(op_t op);
    return op.valid && ((op.kind == OP_EVICT) || (op.kind == OP_FLUSH));
  endfunction

  // A lookup write in the stations is no merge target, because it may still
  // join a miss entry and then write nothing (finding R26).
  function automatic logic merges_into(op_t op, logic [LINE_BITS-1:0] line, logic half);
    return op.valid && (op.kind == OP_REPLAY) && op.request.write
           && (op.request.line[LINE_BITS-1:2] == line[LINE_BITS-1:2])
           && (op.request.nibble[6] == half);
  endfunction

  // in-flight counts
  logic [1:0] lookups_in_flight;
  logic [1:0] wb_count;
  logic [2:0] slots_in_flight;
  logic       wb_full;
  logic       slot_free;
  logic       victim_room;

  assign lookups_in_flight = 2'(is_kind(s1_op, OP_LOOKUP)) + 2'(is_kind(s2_op, OP_LOOKUP))
                           + 2'(is_kind(s3_op, OP_LOOKUP));
  assign wb_count          = 2'(wb_valid[0]) + 2'(wb_valid[1]);
  assign slots_in_flight   = 3'(s4_needs_slot)
                           + 3'(s1_op.valid && s1_op.needs_slot) + 3'(s2_op.valid && s2_op.needs_slot)
                           + 3'(s3_op.valid && s3_op.needs_slot);
  assign wb_full           = (wb_count == 2'd2);
  assign slot_free         = ({1'b0, wb_count} + slots_in_flight) < 3'd2;
  // Victim claims
  // Every eviction or flush pass claims a victim entry at its pick and keeps
  // the claim until its grant arrives, until its clean line leaves the buffer
  // or, when it loads nothing, until edge 9. An entry whose grant has
  // arrived is free before a pass picked in that cycle reaches the buffer.
  // The count is kept in a register so that the pick sees it early.
  logic [1:0] victim_claims;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_claims <= '0;
    end else begin
      victim_claims <= victim_claims + 2'(evict_issued || flush_issued) - 2'(grant) - 2'(victim_released)
                     - 2'(reads_victim(s3_op) && !victim_load);
    end
  end

  // The victim buffer's load register takes a line every other cycle, so
  // eviction and flush passes are picked at least 2 cycles apart.
  logic victim_picked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_picked <= 1'b0;
    end else begin
      victim_picked <= evict_issued || flush_issued;
    end
  end

  assign victim_room = ((victim_claims != 2'(VICTIM_ENTRIES)) || grant) && !victim_picked;

  // The write of the edge 10 station reaches the buffer only after the next
  // operation has looked there, so no operation follows a write of its set
  // directly. Such a write also counts as a tag change or a merge target.
  function automatic logic writes(op_t op);
    return op.valid && ((((op.kind == OP_LOOKUP) || (op.kind == OP_REPLAY)) && op.request.write)
                        || (op.kind == OP_INSTALL) || (op.kind == OP_EVICT));
  endfunction

  function automatic logic held_back(logic [SET_BITS-1:0] set, op_t first, logic tag_change,
                                     logic [SET_BITS-1:0] last_set);
    return (writes(first) && (line_set(first.request.line) == set))
        || (tag_change && (last_set == set));
  endfunction

  logic s4_tag_change;

  assign s4_tag_change = s4_install || s4_evict;

  // set blocked behind a tag change
  function automatic logic set_blocked(logic [SET_BITS-1:0] set,
                                       op_t first, op_t second, op_t third,
                                       logic [1:0] valid, logic [1:0][SET_BITS-1:0] wb_sets,
                                       logic [1:0] tag_change);
    logic blocked;
    blocked = (changes_tags(first) && (line_set(first.request.line) == set))
           || (changes_tags(second) && (line_set(second.request.line) == set))
           || (changes_tags(third) && (line_set(third.request.line) == set));
    for (int index = 0; index < 2; index++) begin
      blocked = blocked || (valid[index] && tag_change[index] && (wb_sets[index] == set));
    end
    return blocked;
  endfunction

  // An install takes the check word that it read at its pick, so no write
  // of its set may be buffered or on its way to the buffer.
  function automatic logic set_written(logic [SET_BITS-1:0] set);
    logic written;
    written = (writes(s2_op) && (line_set(s2_op.request.line) == set))
           || (writes(s3_op) && (line_set(s3_op.request.line) == set))
           || (s4_write_hit && (s4_set == set));
    for (int index = 0; index < 2; index++) begin
      written = written || (wb_valid[index] && (wb_set[index] == set));
    end
    return written;
  endfunction

  // a write to a line and half that a buffered write or an older replay already holds takes no new slot
  function automatic logic will_merge(logic [LINE_BITS-1:0] line, logic half,
                                      op_t first, op_t second, op_t third,
                                      logic [1:0] valid, logic [1:0][SET_TAG_BITS-1:0] keys,
                                      logic [1:0][1:0] halves, logic [1:0] tag_change);
    logic merge;
    merge = merges_into(first, line, half) || merges_into(second, line, half)
         || merges_into(third, line, half);
    for (int index = 0; index < 2; index++) begin
      merge = merge || (valid[index] && !tag_change[index] && (keys[index] == line[LINE_BITS-1:2])
                        && halves[index][half]);
    end
    return merge;
  endfunction

  // lookup conditions, worked out for the queue head and the new arrival alike
  logic [1:0]                source_ok;
  logic [1:0]                source_merges;
  logic                      candidate_merges;
  logic                      lookup_ok;
  logic                      replay_merges;
  logic                      replay_ok;
  logic                      install_ok;
  logic                      evict_ok;
  logic                      flush_ok;
  logic                      counts_ok;

  assign counts_ok = (free_entries > (ENTRY_BITS+1)'(lookups_in_flight))
                  && (free_places > (PLACE_BITS+1)'(lookups_in_flight));

  for (genvar source = 0; source < 2; source++) begin : g_source
    request_t        request;
    logic [WAYS-1:0] reserved;
    logic [2:0]      unreserved;

    assign request = (source == 0) ? head : arrival;

    always_comb begin
      reserved = '0;
      for (int index = 0; index < ENTRY_COUNT; index++) begin
        if (entry_busy[index] && (line_set(entry_line[index]) == line_set(request.line))) begin
          reserved[entry_way[index]] = 1'b1;
        end
      end
    end

    assign unreserved            = 3'(WAYS) - 3'($countones(reserved));
    assign source_merges[source] = will_merge(request.line, request.nibble[6], s1_op, s2_op, s3_op,
                                              wb_valid, wb_key, wb_halves, wb_tag_change)
                                || (s4_write_hit && (s4_key == request.line[LINE_BITS-1:2])
                                    && (s4_half == request.nibble[6]));
    assign source_ok[source]     = !set_blocked(line_set(request.line), s1_op, s2_op, s3_op, wb_valid,
                                                wb_set, wb_tag_change)
                                && !held_back(line_set(request.line), s1_op, s4_tag_change, s4_set)
                                && (unreserved > 3'(lookups_in_flight))
                                && (!request.write || source_merges[source] || slot_free);
  end

  assign candidate_merges = head_valid ? source_merges[0] : source_merges[1];
  assign replay_merges    = will_merge(replay_request.line, replay_request.nibble[6], s1_op, s2_op, s3_op,
                                       wb_valid, wb_key, wb_halves, wb_tag_change)
                         || (s4_write_hit && (s4_key == replay_request.line[LINE_BITS-1:2])
                             && (s4_half == replay_request.nibble[6]));
  assign lookup_ok        = (head_valid ? source_ok[0] : (arrival_valid && source_ok[1])) && counts_ok;

  assign replay_ok = replay_valid
                  && !set_blocked(line_set(replay_request.line), s1_op, s2_op, s3_op, wb_valid,
                                  wb_set, wb_tag_change)
                  && !held_back(line_set(replay_request.line), s1_op, s4_tag_change, s4_set)
                  && (!replay_request.write || replay_merges || slot_free);

  assign install_ok = install_valid && !set_written(line_set(install_line))
                   && !set_blocked(line_set(install_line), s1_op, s2_op, s3_op, wb_valid, wb_set,
                                   wb_tag_change)
                   && !held_back(line_set(install_line), s1_op, s4_tag_change, s4_set);

  assign evict_ok = evict_valid && slot_free && victim_room
                 && !set_blocked(line_set(evict_line), s1_op, s2_op, s3_op, wb_valid, wb_set,
                                 wb_tag_change)
                 && !held_back(line_set(evict_line), s1_op, s4_tag_change, s4_set);

  assign flush_ok = flush_issuing && victim_room
                 && !held_back(flush_index[SET_BITS+1:2], s1_op, s4_tag_change, s4_set);

  // ---------------------------------------------------------------------------
  // Choice: replays, installs, evictions, flushes, then new lookups
  // ---------------------------------------------------------------------------
  // The read station picks its operation from registered state alone and
  // reads the macros before the admission checks are known, because those
  // checks are too slow for the macro address pins. An operation that fails
  // them sits out the next cycle, and that cycle goes to a write buffer drain
  // when one is waiting, so a check that waits for a drain always gets it.
  logic       allow;
  logic       drain_ok;
  logic       drain_first;
  logic [4:0] hold;
  logic [4:0] want;
  logic [4:0] pass;
  logic       any_pick;

  assign allow    = !init_busy && !wb_full && !s3_install;
  assign drain_ok = wb_drain_ready
                 && !(s1_op.valid && (line_set(s1_op.request.line) == wb_drain_set))
                 && !(s2_op.valid && (line_set(s2_op.request.line) == wb_drain_set))
                 && !(s3_op.valid && s3_op.request.write && !s3_op.needs_slot
                      && (line_set(s3_op.request.line) == wb_drain_set));

  // the spacing behind a write of the same set is cheap to see, so it is
  // left out of the pick rather than refused
  assign want[0] = replay_valid
                && !(writes(s1_op) && (line_set(s1_op.request.line) == line_set(replay_request.line)));
  assign want[1] = install_valid;
  assign want[2] = evict_valid && victim_room;
  assign want[3] = flush_issuing && victim_room;
  assign want[4] = candidate_valid
                && !(writes(s1_op) && (line_set(s1_op.request.line) == line_set(candidate.line)));

  always_comb begin
    pick = '0;
    if (allow && !(drain_first && drain_ok)) begin
      for (int source = 4; source >= 0; source--) begin
        if (want[source] && !hold[source]) begin
          pick = '0;
          pick[source] = 1'b1;
        end
      end
    end
  end

  assign any_pick = (pick != '0);
  assign pass[0]  = replay_ok;
  assign pass[1]  = install_ok;
  assign pass[2]  = evict_ok;
  assign pass[3]  = flush_ok;
  assign pass[4]  = lookup_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold        <= '0;
      drain_first <= 1'b0;
    end else begin
      hold        <= pick & ~pass;
      drain_first <= ((pick & ~pass) != '0);
    end
  end

  always_comb begin
    issue_op       = '0;
    issue_op.kind  = OP_LOOKUP;
    issue_op.request = candidate;
    issue_op.needs_slot = candidate.write && !candidate_merges;
    if (pick[0]) begin
      issue_op.kind       = OP_REPLAY;
      issue_op.request    = replay_request;
      issue_op.entry      = replay_entry;
      issue_op.index      = replay_index;
      issue_op.needs_slot = replay_request.write && !replay_merges;
    end
    if (pick[1]) begin
      issue_op.kind         = OP_INSTALL;
      issue_op.request      = '0;
      issue_op.request.line = install_line;
      issue_op.way          = install_way;
      issue_op.entry        = install_entry;
      issue_op.buffer       = install_buffer;
      issue_op.zero         = install_zero;
      issue_op.needs_slot   = 1'b0;
    end
    if (pick[2]) begin
      issue_op.kind         = OP_EVICT;
      issue_op.request      = '0;
      issue_op.request.line = evict_line;
      issue_op.way          = evict_way;
      issue_op.entry        = evict_entry;
      issue_op.needs_slot   = 1'b1;
    end
    if (pick[3]) begin
      issue_op.kind         = OP_FLUSH;
      issue_op.request      = '0;
      issue_op.request.line = {15'd0, flush_index[SET_BITS+1:2], 2'd0};
      issue_op.way          = flush_index[1:0];
      issue_op.needs_slot   = 1'b0;
    end
    replay_issued  = pick[0] && pass[0];
    install_issued = pick[1] && pass[1];
    evict_issued   = pick[2] && pass[2];
    flush_issued   = pick[3] && pass[3];
    take_lookup    = pick[4] && pass[4];
    issue_op.valid = (pick & pass) != '0;
  end

  assign issue = issue_op.valid;

  // ---------------------------------------------------------------------------
  // Write buffer drain in a free cycle
  // ---------------------------------------------------------------------------
  // An entry never drains while an operation of its set is at edge 7 or 8,
  // because that operation looks for the newest words in the buffer, nor
  // while a write of its set that was admitted as a merge is at edge 9,
  // because that write must still find its entry at edge 10.
  assign drain = drain_ok && !any_pick && !init_busy && !s3_install;

  // ===========================================================================
  // Macros
  // ===========================================================================
  logic [SET_BITS-1:0]               macro_address;
  logic [2*WAYS-1:0]                 data_enable;
  logic [2*WAYS-1:0]                 data_write;
  logic [1:0][WORD_BITS-1:0]         data_write_data;
  logic                              check_enable;
  logic                              check_write;
  logic [WORD_BITS-1:0]              check_write_data;
  logic [WAYS-1:0]                   tag_enable;
  logic [WAYS-1:0]                   tag_write;
  logic [BANK_TAG_WORD-1:0]          tag_write_data;

  always_comb begin
    macro_address    = line_set(issue_op.request.line);
    data_enable      = '0;
    data_write       = '0;
    data_write_data  = wb_drain_data;
    check_enable     = 1'b0;
    check_write      = 1'b0;
    check_write_data = wb_drain_check;
    tag_enable       = '0;
    tag_write        = '0;
    tag_write_data   = wb_drain_tag_word;

    if (init_busy) begin
      macro_address    = init_set;
      tag_enable       = '1;
      tag_write        = '1;
      tag_write_data   = '0;
    end else if (s3_install) begin
      macro_address    = line_set(s3_op.request.line);
      data_write_data  = direct_data;
      check_enable     = 1'b1;
      check_write      = 1'b1;
      check_write_data = direct_check_word;
      tag_write_data   = direct_tag_word;
      for (int way = 0; way < WAYS; way++) begin
        if (s3_op.way == 2'(way)) begin
          data_enable[2*way]   = 1'b1;
          data_enable[2*way+1] = 1'b1;
          data_write[2*way]    = 1'b1;
          data_write[2*way+1]  = 1'b1;
          tag_enable[way]      = 1'b1;
          tag_write[way]       = 1'b1;
        end
      end
    end else if (drain) begin
      macro_address = wb_drain_set;
      for (int way = 0; way < WAYS; way++) begin
        for (int half = 0; half < 2; half++) begin
          if ((wb_drain_way == 2'(way)) && wb_drain_halves[half]) begin
            data_enable[2*way+half] = 1'b1;
            data_write[2*way+half]  = 1'b1;
          end
        end
        if ((wb_drain_way == 2'(way)) && wb_drain_tag_write) begin
          tag_enable[way] = 1'b1;
          tag_write[way]  = 1'b1;
        end
      end
      check_enable = wb_drain_check_write;
      check_write  = wb_drain_check_write;
    end else if (any_pick) begin
      check_enable = 1'b1;
      if (issue_op.kind != OP_INSTALL) begin
        tag_enable = '1;
      end
      for (int way = 0; way < WAYS; way++) begin
        if ((issue_op.kind == OP_LOOKUP) || (issue_op.kind == OP_REPLAY)) begin
          data_enable[2*way+issue_op.request.nibble[6]] = 1'b1;
        end else if ((issue_op.kind == OP_EVICT || issue_op.kind == OP_FLUSH) && (issue_op.way == 2'(way))) begin
          data_enable[2*way]   = 1'b1;
          data_enable[2*way+1] = 1'b1;
        end
      end
    end
  end

  ttc_bank_storage u_storage (
    .clk              (clk),
    .address          (macro_address),
    .data_enable      (data_enable),
    .data_write       (data_write),
    .data_write_data  (data_write_data),
    .data_read_data   (data_read_data),
    .check_enable     (check_enable),
    .check_write      (check_write),
    .check_write_data (check_write_data),
    .check_read_data  (check_read_data),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_write_data   (tag_write_data),
    .tag_read_data    (tag_read_data)
  );

  // ===========================================================================
  // Read station
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_op.valid <= 1'b0;
    end else begin
      s1_op.valid <= issue;
    end
  end

  // the fields follow the pick, so that only the valid bit waits for admission
  always_ff @(posedge clk) begin
    s1_op.kind       <= issue_op.kind;
    s1_op.request    <= issue_op.request;
    s1_op.way        <= issue_op.way;
    s1_op.entry      <= issue_op.entry;
    s1_op.index      <= issue_op.index;
    s1_op.buffer     <= issue_op.buffer;
    s1_op.zero       <= issue_op.zero;
    s1_op.needs_slot <= issue_op.needs_slot;
  end

  // ===========================================================================
  // Edge 7: tag syndromes, column select and syndromes per way
  // ===========================================================================
  logic                             s1_half;
  logic [1:0]                       s1_column;
  logic [WAYS-1:0][COLUMN_BITS-1:0] s1_column_data;
  logic [WAYS-1:0][CHECK_BITS-1:0]  s1_syndrome;
  logic [WAYS-1:0][BANK_TAG_CHECK-1:0] s1_tag_syndrome;

  assign s1_half   = s1_op.request.nibble[6];
  assign s1_column = s1_op.request.nibble[5:4];

  for (genvar way = 0; way < WAYS; way++) begin : g_way_read
    logic [CHECK_BITS-1:0] check_byte;

    logic [COLUMN_BITS-1:0] upper_column;
    logic [COLUMN_BITS-1:0] lower_column;

    // the column is picked in each macro before the half, so that the two
    // halves' macros, which stand apart, send a column each
    assign upper_column         = data_read_data[2*way][s1_column*COLUMN_BITS +: COLUMN_BITS];
    assign lower_column         = data_read_data[2*way + 1][s1_column*COLUMN_BITS +: COLUMN_BITS];
    assign s1_column_data[way]  = s1_half ? lower_column : upper_column;
    assign check_byte           = check_read_data[(8*way + int'({s1_half, s1_column}))*CHECK_BITS +: CHECK_BITS];

    ttc_secded_syndrome #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_column_syndrome (
      .data     (s1_column_data[way]),
      .check    (check_byte),
      .syndrome (s1_syndrome[way])
    );

    ttc_secded_syndrome #(
      .DATA_BITS  (BANK_TAG_DATA),
      .CHECK_BITS (BANK_TAG_CHECK)
    ) u_tag_syndrome (
      .data     (tag_read_data[way][BANK_TAG_DATA-1:0]),
      .check    (tag_read_data[way][BANK_TAG_DATA +: BANK_TAG_CHECK]),
      .syndrome (s1_tag_syndrome[way])
    );
  end

  logic [WAYS-1:0][COLUMN_BITS-1:0]    s2_column_data;
  logic [WAYS-1:0][CHECK_BITS-1:0]     s2_syndrome;
  logic [WAYS-1:0][BANK_TAG_DATA-1:0]  s2_tag;
  logic [WAYS-1:0][BANK_TAG_CHECK-1:0] s2_tag_syndrome;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_op.valid <= 1'b0;
    end else begin
      s2_op.valid <= s1_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_op.valid) begin
      s2_op.kind       <= s1_op.kind;
      s2_op.request    <= s1_op.request;
      // an install takes up the request that allocated its entry
      if (s1_op.kind == OP_INSTALL) begin
        s2_op.request <= entry_request[s1_op.entry];
      end
      s2_op.way        <= s1_op.way;
      s2_op.entry      <= s1_op.entry;
      s2_op.index      <= s1_op.index;
      s2_op.buffer     <= s1_op.buffer;
      s2_op.zero       <= s1_op.zero;
      s2_op.needs_slot <= s1_op.needs_slot;
    end
    for (int way = 0; way < WAYS; way++) begin
      s2_column_data[way]  <= s1_column_data[way];
      s2_syndrome[way]     <= s1_syndrome[way];
      s2_tag[way]          <= tag_read_data[way][BANK_TAG_DATA-1:0];
      s2_tag_syndrome[way] <= s1_tag_syndrome[way];
    end
  end

  // ---------------------------------------------------------------------------
  // Full words kept for writes and victims
  // ---------------------------------------------------------------------------
  // Every data macro has a word register of its own, index 2*way + half,
  // so that words are selected beside the macros of their half before they
  // meet.
  logic                               keep_enable;
  logic                               keep_clk;
  logic [2*WAYS-1:0][WORD_BITS-1:0]   s2_word;
  logic [WORD_BITS-1:0]               s2_check;

  assign keep_enable = s1_op.valid
                    && ((((s1_op.kind == OP_LOOKUP) || (s1_op.kind == OP_REPLAY)) && s1_op.request.write)
                        || (s1_op.kind == OP_INSTALL) || (s1_op.kind == OP_EVICT)
                        || (s1_op.kind == OP_FLUSH));

  ttc_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_enable),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    s2_word  <= data_read_data;
    s2_check <= check_read_data;
  end

  // ===========================================================================
  // Edge 8: tag correction and compare, way select
  // ===========================================================================
  logic [WAYS-1:0][BANK_TAG_DATA-1:0] s2_tag_fixed;
  logic [WAYS-1:0]                    s2_tag_single;
  logic [WAYS-1:0]                    s2_tag_double;
  logic [WAYS-1:0]                    s2_way_valid;
  logic [WAYS-1:0]                    s2_way_hit;
  logic                               s2_hit;
  logic [1:0]                         s2_hit_way;
  logic                               s2_half;

  assign s2_half = s2_op.request.nibble[6];

  for (genvar way = 0; way < WAYS; way++) begin : g_way_tag
    ttc_secded_correct #(
      .DATA_BITS  (BANK_TAG_DATA),
      .CHECK_BITS (BANK_TAG_CHECK)
    ) u_tag_correct (
      .data         (s2_tag[way]),
      .syndrome     (s2_tag_syndrome[way]),
      .corrected    (s2_tag_fixed[way]),
      .single_error (s2_tag_single[way]),
      .double_error (s2_tag_double[way])
    );

    // an uncorrectable tag counts as an invalid way
    assign s2_way_valid[way] = s2_tag_fixed[way][BANK_TAG_BITS] && !s2_tag_double[way];
    assign s2_way_hit[way]   = s2_way_valid[way]
                            && (s2_tag_fixed[way][BANK_TAG_BITS-1:0] == line_tag(s2_op.request.line));
  end

  always_comb begin
    s2_hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (s2_way_hit[way]) begin
        s2_hit_way = 2'(way);
      end
    end
  end

  assign s2_hit = (s2_way_hit != '0);

  // Write word syndromes are worked out for every macro word and selected after
  // the tag compare, which keeps the XOR trees beside the compare, not behind it.
  logic [WORD_BITS-1:0]                   s2_hit_word;
  logic [2*WAYS-1:0][3:0][CHECK_BITS-1:0] s2_macro_syndrome;
  logic [3:0][CHECK_BITS-1:0]             s2_word_syndrome;
  logic [1:0][WORD_BITS-1:0]              s2_hit_half_word;
  logic [1:0][3:0][CHECK_BITS-1:0]        s2_hit_half_syndrome;
  logic [2*WORD_BITS-1:0]                 s2_victim_word;

  // way first within each half, then the half
  for (genvar half = 0; half < 2; half++) begin : g_half_select
    assign s2_hit_half_word[half]     = s2_word[2*s2_hit_way + half];
    assign s2_hit_half_syndrome[half] = s2_macro_syndrome[2*s2_hit_way + half];
    assign s2_victim_word[WORD_BITS*half +: WORD_BITS] = s2_word[2*int'(s2_op.way) + half];
  end

  assign s2_hit_word      = s2_hit_half_word[s2_half];
  assign s2_word_syndrome = s2_hit_half_syndrome[s2_half];

  for (genvar index = 0; index < 2 * WAYS; index++) begin : g_macro_word
    for (genvar column = 0; column < 4; column++) begin : g_column
      ttc_secded_syndrome #(
        .DATA_BITS  (COLUMN_BITS),
        .CHECK_BITS (CHECK_BITS)
      ) u_syndrome (
        .data     (s2_word[index][column*COLUMN_BITS +: COLUMN_BITS]),
        .check    (s2_check[(4*index + column)*CHECK_BITS +: CHECK_BITS]),
        .syndrome (s2_macro_syndrome[index][column])
      );
    end
  end

  // miss entries of the line, and ways reserved in the set
  logic [ENTRY_COUNT-1:0] s2_match;
  logic [WAYS-1:0]        s2_reserved;

  always_comb begin
    s2_reserved = '0;
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      s2_match[index] = entry_busy[index] && (entry_line[index] == s2_op.request.line);
      if (entry_busy[index] && (line_set(entry_line[index]) == line_set(s2_op.request.line))) begin
        s2_reserved[entry_way[index]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 8 registers
  // ---------------------------------------------------------------------------
  logic                            s3_hit;
  logic [1:0]                      s3_hit_way;
  logic [COLUMN_BITS-1:0]          s3_column_data;
  logic [CHECK_BITS-1:0]           s3_syndrome;
  logic [WAYS-1:0]                 s3_way_valid;
  logic                            s3_tag_single;
  logic                            s3_tag_double;
  logic [BANK_TAG_DATA-1:0]        s3_victim_tag;
  logic                            s3_victim_double;
  logic                            s3_victim_single;
  logic [ENTRY_COUNT-1:0]          s3_match;
  logic [WAYS-1:0]                 s3_reserved;
  logic                            s3_same_line;
  logic                            s3_same_set;
  logic [3:0][CHECK_BITS-1:0]      s3_word_syndrome;
  logic [3:0][CHECK_BITS-1:0]      s3_check_bytes;
  logic [2*WORD_BITS-1:0]          s3_word;
  logic [WORD_BITS-1:0]            s3_check;
  logic                            s3_set_lost;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_op.valid <= 1'b0;
    end else begin
      s3_op.valid <= s2_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_op.valid) begin
      s3_op.kind       <= s2_op.kind;
      s3_op.request    <= s2_op.request;
      s3_op.way        <= s2_op.way;
      s3_op.entry      <= s2_op.entry;
      s3_op.index      <= s2_op.index;
      s3_op.buffer     <= s2_op.buffer;
      s3_op.zero       <= s2_op.zero;
      s3_op.needs_slot <= s2_op.needs_slot;
    end
    s3_hit           <= s2_hit;
    s3_hit_way       <= s2_hit_way;
    s3_column_data   <= s2_column_data[s2_hit_way];
    s3_syndrome      <= s2_syndrome[s2_hit_way];
    s3_way_valid     <= s2_way_valid;
    s3_tag_single    <= (s2_tag_single != '0);
    s3_tag_double    <= (s2_tag_double != '0);
    s3_victim_tag    <= s2_tag_fixed[s2_op.way];
    s3_victim_single <= s2_tag_single[s2_op.way];
    s3_victim_double <= s2_tag_double[s2_op.way];
    s3_match         <= s2_match;
    s3_reserved      <= s2_reserved;
    s3_same_line     <= (s2_op.request.line == s3_op.request.line);
    s3_same_set      <= (line_set(s2_op.request.line) == line_set(s3_op.request.line));
    s3_word_syndrome <= s2_word_syndrome;
    for (int column = 0; column < 4; column++) begin
      s3_check_bytes[column] <= s2_check[(8*int'(s2_hit_way) + 4*int'(s2_half) + column)*CHECK_BITS +: CHECK_BITS];
    end
  end

  // Early write-back header
  // A flush pass sends its header from the tag read at edge 8, a cycle
  // before its line reaches the victim buffer, so that the grant can come
  // back while the buffer's other entries are still in use. The write
  // buffer is empty during a flush, so the tag read is the victim's tag.
  logic s2_flush_dirty;
  logic s3_flush_unsent;

  assign s2_flush_dirty  = is_kind(s2_op, OP_FLUSH) && s2_tag_fixed[s2_op.way][BANK_TAG_BITS]
                        && s2_tag_fixed[s2_op.way][BANK_TAG_BITS+1] && !s2_tag_double[s2_op.way];
  assign s3_flush_unsent = is_kind(s3_op, OP_FLUSH) && s3_victim_tag[BANK_TAG_BITS]
                        && s3_victim_tag[BANK_TAG_BITS+1] && !s3_victim_double && !s3_early;
  assign early_header    = s2_flush_dirty && (wb_valid == '0) && !victim_header && !s3_flush_unsent
                        && !is_kind(s3_op, OP_EVICT);
  assign early_line      = {s2_tag_fixed[s2_op.way][BANK_TAG_BITS-1:0], line_set(s2_op.request.line), bank_bits};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_early <= 1'b0;
    end else begin
      s3_early <= early_sent;
    end
  end

  // a second gated stage for the way-selected word
  logic keep3_enable;
  logic keep3_clk;

  assign keep3_enable = s2_op.valid
                     && ((((s2_op.kind == OP_LOOKUP) || (s2_op.kind == OP_REPLAY)) && s2_op.request.write)
                         || (s2_op.kind == OP_INSTALL) || (s2_op.kind == OP_EVICT)
                         || (s2_op.kind == OP_FLUSH));

  ttc_clock_gate u_keep3_gate (
    .clk         (clk),
    .enable      (keep3_enable),
    .test_enable (scan_en),
    .gated_clk   (keep3_clk)
  );

  always_ff @(posedge keep3_clk) begin
    if ((s2_op.kind == OP_EVICT) || (s2_op.kind == OP_FLUSH)) begin
      s3_word <= s2_victim_word;
    end else begin
      s3_word <= {{WORD_BITS{1'b0}}, s2_hit_word};
    end
    s3_check <= s2_check;
  end

  // ===========================================================================
  // Edge 9: allocate station, correction, merge and outputs
  // ===========================================================================
  logic                   s3_lookup;
  logic                   s3_replay;
  logic                   s3_install;
  logic                   s3_evict;
  logic                   s3_flush;
  logic                   s3_half;
  logic [1:0]             s3_column;
  logic [3:0]             s3_nibble;
  logic                   last_allocate;
  logic [ENTRY_BITS-1:0]  last_allocate_entry;
  logic [1:0]             last_allocate_way;

  assign s3_lookup  = is_kind(s3_op, OP_LOOKUP);
  assign s3_replay  = is_kind(s3_op, OP_REPLAY);
  assign s3_install = is_kind(s3_op, OP_INSTALL);
  assign s3_evict   = is_kind(s3_op, OP_EVICT);
  assign s3_flush   = is_kind(s3_op, OP_FLUSH);
  assign s3_half    = s3_op.request.nibble[6];
  assign s3_column  = s3_op.request.nibble[5:4];
  assign s3_nibble  = s3_op.request.nibble[3:0];

  // ---------------------------------------------------------------------------
  // Miss entry match, join and allocation
  // ---------------------------------------------------------------------------
  logic [ENTRY_COUNT-1:0] match_now;
  logic [WAYS-1:0]        reserved_now;
  logic                   s3_joins;
  logic                   s3_hits;

  always_comb begin
    match_now    = s3_match & entry_busy;
    reserved_now = s3_reserved;
    if (last_allocate && s3_same_line) begin
      match_now[last_allocate_entry] = 1'b1;
    end
    if (last_allocate && s3_same_set) begin
      reserved_now[last_allocate_way] = 1'b1;
    end
    join_entry = '0;
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      if (match_now[index]) begin
        join_entry = ENTRY_BITS'(index);
      end
    end
  end

  // a line with a busy entry is joined even when it already hits
  assign s3_joins   = s3_lookup && (match_now != '0);
  assign s3_hits    = (s3_lookup && !s3_joins && s3_hit) || s3_replay;
  assign join_valid = s3_joins;
  assign allocate   = s3_lookup && !s3_joins && !s3_hit;

  // pseudo-LRU, one tree of three bits per set
  logic [SETS-1:0][2:0] lru;
  logic [2:0]           set_lru;
  logic [2:0]           lru_touched;
  logic                 s3_same_set_now;
  logic [1:0]           lru_way;
  logic [WAYS-1:0]      open_ways;
  logic [WAYS-1:0]      empty_ways;

  // the tree of the set is read at edge 8, with the update of the station ahead
  always_ff @(posedge clk) begin
    if (touch && s3_same_set_now) begin
      set_lru <= lru_touched;
    end else begin
      set_lru <= lru[line_set(s2_op.request.line)];
    end
  end
  assign lru_way    = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};
  assign open_ways  = ~reserved_now;
  assign empty_ways = open_ways & ~s3_way_valid;

  always_comb begin
    allocate_way = lru_way;
    if (empty_ways != '0) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (empty_ways[way]) begin
          allocate_way = 2'(way);
        end
      end
    end else if (!open_ways[lru_way]) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (open_ways[way]) begin
          allocate_way = 2'(way);
        end
      end
    end
  end

  assign allocate_victim = s3_way_valid[allocate_way];

  logic       touch;
  logic [1:0] touch_way;

  assign touch     = s3_hits || allocate;
  assign touch_way = allocate ? allocate_way : s3_hit_way;

  assign s3_same_set_now = s2_op.valid && (line_set(s2_op.request.line) == line_set(s3_op.request.line));

  always_comb begin
    lru_touched = set_lru;
    if (touch_way[1]) begin
      lru_touched[0] = 1'b0;
      lru_touched[2] = !touch_way[0];
    end else begin
      lru_touched[0] = 1'b1;
      lru_touched[1] = !touch_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lru <= '0;
    end else if (touch) begin
      lru[line_set(s3_op.request.line)] <= lru_touched;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_allocate <= 1'b0;
    end else begin
      last_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    last_allocate_entry <= free_entry;
    last_allocate_way   <= allocate_way;
  end

  assign replay_passed  = s3_replay;
  assign install_passed = s3_install;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_seq <= '0;
    end else if (s3_lookup) begin
      last_seq <= s3_op.request.seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Install at edge 9, with a pending ECC injection
  // ---------------------------------------------------------------------------
  // An install writes the macros straight from this station, in the cycle
  // between two picks, and takes no write buffer slot. Through the buffer it
  // would hold a slot from the pick until the drain, five cycles, which two
  // slots cannot cover at one line every two cycles.
  logic                      inject_armed;
  logic                      inject_double;
  logic [2:0]                inject_column;
  logic [5:0]                inject_bit;
  logic                      inject_tag;
  logic                      inject_data;
  logic                      inject_tag_word;
  logic [8*COLUMN_BITS-1:0]  inject_mask;
  logic [31:0]               tag_mask;
  logic [4:0]                tag_second;
  logic [8*COLUMN_BITS-1:0]  fill_data;
  logic [8*CHECK_BITS-1:0]   fill_check;
  logic [BANK_TAG_CHECK-1:0] direct_tag_check;

  always_comb begin
    inject_mask = '0;
    inject_mask[{inject_column, inject_bit}] = 1'b1;
    if (inject_double) begin
      inject_mask[{inject_column, inject_bit + 6'd1}] = 1'b1;
    end
    // The pair wraps within the coded bits of the tag word. Bits above them
    // are reserved and never reach a bank.
    tag_second = (inject_bit[4:0] == 5'(BANK_TAG_CODED - 1)) ? 5'd0 : inject_bit[4:0] + 5'd1;
    tag_mask   = '0;
    tag_mask[inject_bit[4:0]] = 1'b1;
    if (inject_double) begin
      tag_mask[tag_second] = 1'b1;
    end
  end

  // A tag word error waits for an install that nothing replays behind,
  // because a replay takes the way that its tag compare finds.
  assign inject_data     = inject_armed && !inject_tag;
  assign inject_tag_word = inject_armed && inject_tag && install_alone;

  always_comb begin
    if (s3_op.zero) begin
      fill_data  = '0;
      fill_check = '0;
    end else begin
      fill_data  = fill_buffer_data[s3_op.buffer];
      fill_check = fill_buffer_check[s3_op.buffer];
    end
    direct_data       = inject_data ? (fill_data ^ inject_mask) : fill_data;
    direct_check_word = s3_check;
    for (int way = 0; way < WAYS; way++) begin
      if (s3_op.way == 2'(way)) begin
        direct_check_word[64*way +: 64] = fill_check;
      end
    end
  end

  ttc_secded_encode #(
    .DATA_BITS  (BANK_TAG_DATA),
    .CHECK_BITS (BANK_TAG_CHECK)
  ) u_direct_tag_encode (
    .data  ({1'b0, 1'b1, line_tag(s3_op.request.line)}),
    .check (direct_tag_check)
  );

  assign direct_tag_word = {5'b0, direct_tag_check, 1'b0, 1'b1, line_tag(s3_op.request.line)}
                         ^ (inject_tag_word ? tag_mask[BANK_TAG_WORD-1:0] : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else if (ecc_inject) begin
      inject_armed <= 1'b1;
    end else if (s3_install && (!inject_tag || install_alone)) begin
      inject_armed <= 1'b0;
    end
  end

  // The injection ports load these registers through their enables, an
  // exception to the port rule. A port register ahead of them left the
  // bank's global route 1,815 gcell edges short.
  always_ff @(posedge clk) begin
    if (ecc_inject) begin
      inject_double <= ecc_inject_double;
      inject_column <= ecc_inject_column;
      inject_bit    <= ecc_inject_bit;
      inject_tag    <= ecc_inject_tag;
    end
  end

  // The read that allocated the entry is answered here from the fill. Its
  // column is clean unless the injection hit it, and a single injected error
  // is corrected on the way out. The column is taken from the buffer at edge
  // 8, off the response path.
  logic                   s3_serves;
  logic [COLUMN_BITS-1:0] fill_column;
  logic [COLUMN_BITS-1:0] column_mask;
  logic                   fill_injected;
  logic                   fill_single;
  logic                   fill_double;

  always_ff @(posedge clk) begin
    if (is_kind(s2_op, OP_INSTALL)) begin
      fill_column <= s2_op.zero ? '0
                   : fill_buffer_data[s2_op.buffer][s2_op.request.nibble[6:4]*COLUMN_BITS +: COLUMN_BITS];
    end
  end

  always_comb begin
    column_mask = '0;
    column_mask[inject_bit] = 1'b1;
    if (inject_double) begin
      column_mask[inject_bit + 6'd1] = 1'b1;
    end
  end

  assign s3_serves     = s3_install && !s3_op.request.write;
  assign fill_injected = inject_data && (inject_column == {s3_half, s3_column});
  assign fill_single   = fill_injected && !inject_double;
  assign fill_double   = fill_injected && inject_double;

  // ---------------------------------------------------------------------------
  // Read column: corrected macro data or the buffered word
  // ---------------------------------------------------------------------------
  logic [COLUMN_BITS-1:0] read_fixed;
  logic                   read_single;
  logic                   read_double;
  logic [COLUMN_BITS-1:0] read_column;
  logic                   read_error;
  logic [3:0]             read_tags;

  ttc_secded_correct #(
    .DATA_BITS  (COLUMN_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_read_correct (
    .data         (s3_column_data),
    .syndrome     (s3_syndrome),
    .corrected    (read_fixed),
    .single_error (read_single),
    .double_error (read_double)
  );

  assign wb_query_way = (s3_lookup || s3_replay) ? s3_hit_way : s3_op.way;

  always_comb begin
    if (s3_install) begin
      read_column = fill_double ? (fill_column ^ column_mask) : fill_column;
      read_error  = fill_double;
    end else if (wb_found[s3_half]) begin
      read_column = wb_data[s3_half][s3_column*COLUMN_BITS +: COLUMN_BITS];
      read_error  = wb_poison[{s3_half, s3_column}];
    end else begin
      read_column = read_double ? s3_column_data : read_fixed;
      read_error  = read_double;
    end
    read_tags = read_column[4*s3_nibble +: 4];
  end

  // ---------------------------------------------------------------------------
  // Write merge into the whole word
  // ---------------------------------------------------------------------------
  // Every column of the word is corrected on the way to the buffer, so a
  // buffered word is clean apart from the columns flagged as poisoned. The
  // newest words are chosen at edge 9 and merged into the buffer at edge 10.
  logic [3:0][COLUMN_BITS-1:0] word_fixed;
  logic [3:0]                  word_single;
  logic [3:0]                  word_double;
  logic [WORD_BITS-1:0]        base_check_word;
  logic [3:0][COLUMN_BITS-1:0] base_column;
  logic [3:0][CHECK_BITS-1:0]  base_check;
  logic [3:0]                  base_poison;

  for (genvar column = 0; column < 4; column++) begin : g_word_correct
    ttc_secded_correct #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_correct (
      .data         (s3_word[column*COLUMN_BITS +: COLUMN_BITS]),
      .syndrome     (s3_word_syndrome[column]),
      .corrected    (word_fixed[column]),
      .single_error (word_single[column]),
      .double_error (word_double[column])
    );
  end

  assign base_check_word = wb_check_found ? wb_check : s3_check;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (wb_check_found) begin
        base_check[column] = wb_check[(8*int'(s3_hit_way) + 4*int'(s3_half) + column)*CHECK_BITS +: CHECK_BITS];
      end else begin
        base_check[column] = s3_check_bytes[column];
      end
      if (wb_found[s3_half]) begin
        base_column[column] = wb_data[s3_half][column*COLUMN_BITS +: COLUMN_BITS];
        base_poison[column] = wb_poison[4*s3_half + column];
      end else begin
        base_column[column] = word_double[column] ? s3_word[column*COLUMN_BITS +: COLUMN_BITS]
                                                  : word_fixed[column];
        base_poison[column] = word_double[column];
        // a flipped check bit is repaired along with the data
        if (word_single[column] && ($countones(s3_word_syndrome[column]) == 1)) begin
          base_check[column] = base_check[column] ^ s3_word_syndrome[column];
        end
      end
    end
  end

  // For an uncorrectable column read from the macros the syndrome is added
  // to the new check byte, so that it becomes the code of the merged raw
  // bits with check bits 0 and 1 inverted.
  logic [CHECK_BITS-1:0] poison_fix;

  assign poison_fix = (!wb_found[s3_half] && word_double[s3_column])
                    ? (s3_word_syndrome[s3_column] ^ 8'h03) : '0;

  // ---------------------------------------------------------------------------
  // Edge 10 registers
  // ---------------------------------------------------------------------------
  assign s3_write_hit = s3_hits && s3_op.request.write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_write_hit  <= 1'b0;
      s4_install    <= 1'b0;
      s4_evict      <= 1'b0;
      s4_needs_slot <= 1'b0;
    end else begin
      s4_needs_slot <= s3_op.valid && s3_op.needs_slot;
      s4_write_hit <= s3_write_hit;
      s4_install   <= s3_install;
      s4_evict     <= s3_evict;
    end
  end

  always_ff @(posedge clk) begin
    s4_set    <= line_set(s3_op.request.line);
    s4_key    <= s3_op.request.line[LINE_BITS-1:2];
    s4_tag    <= line_tag(s3_op.request.line);
    s4_way    <= s3_write_hit ? s3_hit_way : s3_op.way;
    s4_half   <= s3_half;
    s4_column <= s3_column;
    s4_nibble <= s3_nibble;
    s4_tags   <= s3_op.request.tags;
  end

  assign keep4_enable = s3_write_hit;

  ttc_clock_gate u_keep4_gate (
    .clk         (clk),
    .enable      (keep4_enable),
    .test_enable (scan_en),
    .gated_clk   (keep4_clk)
  );

  always_ff @(posedge keep4_clk) begin
    s4_column_data <= base_column;
    s4_check       <= base_check;
    s4_poison      <= base_poison;
    s4_poison_fix  <= poison_fix;
    s4_check_word  <= base_check_word;
  end

  // ---------------------------------------------------------------------------
  // Edge 10: nibble merge and check update
  // ---------------------------------------------------------------------------
  // The new check byte is the old one plus the code of the changed nibble,
  // which keeps a full encoder off this path.
  function automatic logic [COLUMN_BITS-1:0][CHECK_BITS-1:0] column_codes();
    logic [COLUMN_BITS-1:0][CHECK_BITS-1:0] codes;
    for (int bit_index = 0; bit_index < COLUMN_BITS; bit_index++) begin
      codes[bit_index] = CHECK_BITS'(hsiao_column(CHECK_BITS, bit_index));
    end
    return codes;
  endfunction

  localparam logic [COLUMN_BITS-1:0][CHECK_BITS-1:0] COLUMN_CODES = column_codes();

  logic [COLUMN_BITS-1:0]      merged_column;
  logic [3:0]                  nibble_change;
  logic [CHECK_BITS-1:0]       change_code;
  logic [CHECK_BITS-1:0]       merged_check;
  logic [WORD_BITS-1:0]        merged_word;
  logic [WORD_BITS-1:0]        merged_check_word;

  always_comb begin
    merged_column                   = s4_column_data[s4_column];
    nibble_change                   = merged_column[4*s4_nibble +: 4] ^ s4_tags;
    for (int nibble = 0; nibble < 16; nibble++) begin
      if (s4_nibble == 4'(nibble)) begin
        merged_column[4*nibble +: 4] = s4_tags;
      end
    end
    change_code                     = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (nibble_change[bit_index]) begin
        change_code = change_code ^ COLUMN_CODES[4*s4_nibble + bit_index];
      end
    end
    merged_check = s4_check[s4_column] ^ change_code ^ s4_poison_fix;
  end

  always_comb begin
    merged_word       = s4_column_data;
    merged_check_word = s4_check_word;
    for (int column = 0; column < 4; column++) begin
      if (s4_column == 2'(column)) begin
        merged_word[column*COLUMN_BITS +: COLUMN_BITS] = merged_column;
      end
    end
    for (int slot = 0; slot < 2*WAYS; slot++) begin
      if ({s4_way, s4_half} == 3'(slot)) begin
        for (int column = 0; column < 4; column++) begin
          merged_check_word[(4*slot + column)*CHECK_BITS +: CHECK_BITS]
            = (s4_column == 2'(column)) ? merged_check : s4_check[column];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffer entry
  // ---------------------------------------------------------------------------
  always_comb begin
    wb_enter             = s4_write_hit || s4_evict;
    wb_enter_way         = s4_way;
    wb_enter_halves      = 2'b00;
    wb_enter_data        = {merged_word, merged_word};
    wb_enter_poison      = {s4_poison, s4_poison};
    wb_enter_check_write = 1'b0;
    wb_enter_check       = merged_check_word;
    wb_enter_tag_write   = 1'b1;
    wb_enter_tag         = {1'b1, 1'b1, s4_tag};
    wb_enter_tag_change  = 1'b0;
    if (s4_write_hit) begin
      wb_enter_halves[s4_half] = 1'b1;
      wb_enter_check_write     = 1'b1;
    end else if (s4_evict) begin
      wb_enter_tag         = '0;
      wb_enter_tag_change  = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Victim read-out
  // ---------------------------------------------------------------------------
  logic [BANK_TAG_DATA-1:0] victim_tag;
  logic                     victim_valid;

  // A victim in a lost set may be a stale copy fetched again after its line
  // was lost, so it is never taken as all-zero and its root bit stays set.
  always_comb begin
    victim_tag   = wb_tag_found ? wb_tag : s3_victim_tag;
    victim_valid = victim_tag[BANK_TAG_BITS] && (wb_tag_found || !s3_victim_double);
    victim_dirty = victim_tag[BANK_TAG_BITS+1];
    victim_line  = {victim_tag[BANK_TAG_BITS-1:0], line_set(s3_op.request.line), bank_bits};
    victim_load  = victim_valid && (s3_evict || (s3_flush && victim_dirty));
    victim_zero_check = s3_evict && !s3_set_lost;
    victim_check = base_check_word[64*s3_op.way +: 64];
    for (int half = 0; half < 2; half++) begin
      victim_data[WORD_BITS*half +: WORD_BITS] = wb_found[half] ? wb_data[half]
                                                                : s3_word[WORD_BITS*half +: WORD_BITS];
      victim_clean[4*half +: 4]  = {4{wb_found[half]}};
      victim_poison[4*half +: 4] = wb_found[half] ? wb_poison[4*half +: 4] : 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      bank_bits <= arrival.line[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Responses and acknowledges
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_valid <= 1'b0;
      ak_valid <= 1'b0;
    end else begin
      rs_valid <= (s3_hits || s3_serves) && !s3_op.request.write;
      ak_valid <= s3_lookup && s3_op.request.write;
    end
  end

  always_ff @(posedge clk) begin
    rs_ticket <= s3_op.request.ticket;
    rs_tags   <= read_tags;
    rs_error  <= read_error || s3_set_lost;
    ak_ticket <= s3_op.request.ticket;
  end

  // ---------------------------------------------------------------------------
  // Sets with a lost line
  // ---------------------------------------------------------------------------
  // An uncorrectable tag word hides which line its way held and whether it
  // was dirty, so every later read of the set answers with error 1 until
  // the next flush starts (finding R20). A loss that the flush itself finds
  // stays marked after it.
  logic [SETS-1:0] set_lost;
  logic            lost_found;
  logic            flush_request;

  assign lost_found = ((s3_lookup || s3_replay) && s3_tag_double)
                   || ((s3_evict || s3_flush) && s3_victim_double);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_lost <= '0;
    end else begin
      if (flush_request && !flushing && !init_busy) begin
        set_lost <= '0;
      end
      if (lost_found) begin
        set_lost[line_set(s3_op.request.line)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_set_lost <= 1'b0;
    end else begin
      s3_set_lost <= set_lost[line_set(s2_op.request.line)] || (lost_found && s3_same_set_now);
    end
  end

  // ---------------------------------------------------------------------------
  // ECC events
  // ---------------------------------------------------------------------------
  logic lookup_corrected;
  logic lookup_uncorrectable;

  always_comb begin
    lookup_corrected     = 1'b0;
    lookup_uncorrectable = 1'b0;
    if (s3_lookup || s3_replay) begin
      lookup_corrected     = s3_tag_single;
      lookup_uncorrectable = s3_tag_double;
      if (s3_hits && !wb_found[s3_half]) begin
        if (s3_op.request.write) begin
          lookup_corrected     = lookup_corrected || (word_single != '0);
          lookup_uncorrectable = lookup_uncorrectable || (word_double != '0);
        end else begin
          lookup_corrected     = lookup_corrected || read_single;
          lookup_uncorrectable = lookup_uncorrectable || read_double;
        end
      end
      if (s3_hits && wb_found[s3_half]) begin
        if (s3_op.request.write) begin
          lookup_uncorrectable = lookup_uncorrectable || (base_poison != '0);
        end else begin
          lookup_uncorrectable = lookup_uncorrectable || base_poison[s3_column];
        end
      end
    end else if (s3_serves) begin
      lookup_corrected     = fill_single;
      lookup_uncorrectable = fill_double;
    end else if (s3_evict || s3_flush) begin
      lookup_corrected     = s3_victim_single;
      lookup_uncorrectable = s3_victim_double;
    end
  end

  ttc_bank_ecc_events u_corrected (
    .clk          (clk),
    .rst_n        (reset_n),
    .lookup_event (lookup_corrected),
    .victim_event (victim_corrected),
    .pulse        (ecc_corrected)
  );

  ttc_bank_ecc_events u_uncorrectable (
    .clk          (clk),
    .rst_n        (reset_n),
    .lookup_event (lookup_uncorrectable),
    .victim_event (victim_uncorrectable),
    .pulse        (ecc_uncorrectable)
  );

  // ===========================================================================
  // Initialization and flush
  // ===========================================================================
  logic pipeline_empty;

  always_ff @(posedge clk) begin
    flush_request <= ctl_flush;
  end

  assign pipeline_empty = !s1_op.valid && !s2_op.valid && !s3_op.valid
                       && !s4_write_hit && !s4_install && !s4_evict;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_busy     <= 1'b1;
      init_set      <= '0;
      flushing      <= 1'b0;
      flush_issuing <= 1'b0;
      flush_index   <= '0;
    end else begin
      if (init_busy) begin
        init_set  <= init_set + SET_BITS'(1);
        init_busy <= (init_set != SET_BITS'(SETS - 1));
      end

      if (flush_request && !flushing && !init_busy) begin
        flushing      <= 1'b1;
        flush_issuing <= 1'b1;
        flush_index   <= '0;
      end else if (flush_issued) begin
        flush_index <= flush_index + 1'b1;
        if (flush_index == '1) begin
          flush_issuing <= 1'b0;
        end
      end

      // every line is invalidated by running the initialization again
      if (flushing && !flush_issuing && pipeline_empty && !victim_busy && request_empty
          && (wb_valid == '0) && !mq_data_valid) begin
        flushing  <= 1'b0;
        init_busy <= 1'b1;
        init_set  <= '0;
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
      idle      <= 1'b0;
    end else begin
      init_done <= !init_busy && !flushing;
      idle      <= queue_empty && pipeline_empty && (entry_busy == '0) && (wb_valid == '0)
                && !victim_busy && request_empty && clear_empty && fill_empty
                && !init_busy && !flushing;
    end
  end

  assign scan_out = '0;

endmodule
