// =============================================================================
// ttc_root.sv  Root bitmap partition
// =============================================================================

module ttc_root
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // request from ingress
  input  logic                      rq_valid,
  input  logic                      rq_write,
  input  logic [ADDR_BITS-1:0]      rq_addr,
  input  logic [3:0]                rq_tags,
  input  logic [TICKET_BITS-1:0]    rq_ticket,
  output logic                      rq_credit,

  // forward to a bank; the bank is fw_line[1:0]
  output logic                      fw_valid,
  output logic [LINE_BITS-1:0]      fw_line,
  output logic [NIBBLE_BITS-1:0]    fw_nibble,
  output logic                      fw_write,
  output logic [3:0]                fw_tags,
  output logic [TICKET_BITS-1:0]    fw_ticket,
  output logic                      fw_zero_fill,
  output logic [SEQ_BITS-1:0]       fw_seq,
  input  logic [BANKS-1:0]          fw_credit,

  // zero-region read response and dropped-write acknowledge
  output logic                      rr_valid,
  output logic [TICKET_BITS-1:0]    rr_ticket,
  output logic                      ra_valid,
  output logic [TICKET_BITS-1:0]    ra_ticket,

  // clears from the banks, through the crossbar
  input  logic                      cl_valid,
  input  logic [1:0]                cl_bank,
  input  logic [LINE_BITS-1:0]      cl_line,
  input  logic [SEQ_BITS-1:0]       cl_seq,
  output logic                      cl_credit,

  // DRAM request headers and write-back data
  output logic                      mq_valid,
  output logic                      mq_write,
  output logic [ROOT_LINE_BITS-1:0] mq_line,
  output logic [ENTRY_BITS-1:0]     mq_entry,
  input  logic                      mq_credit,
  input  logic                      mq_grant,
  output logic                      mq_data_valid,
  output logic [BEAT_BITS-1:0]      mq_data,

  // fill beats
  input  logic                      mf_valid,
  input  logic [ENTRY_BITS-1:0]     mf_entry,
  input  logic [BEAT_BITS-1:0]      mf_data,
  output logic                      mf_credit,

  // control
  input  logic                      ctl_flush,
  output logic                      init_done,
  output logic                      idle,

  // ECC
  input  logic                      ecc_inject,
  input  logic                      ecc_inject_double,
  input  logic [2:0]                ecc_inject_column,
  input  logic [5:0]                ecc_inject_bit,
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable,

  // scan
  input  logic                      scan_en,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out
);

  typedef struct packed {
    pass_kind_t                  kind;
    logic                        write;
    logic [ADDR_BITS-1:0]        addr;
    logic [3:0]                  tags;
    logic [TICKET_BITS-1:0]      ticket;
    logic [ENTRY_INDEX_BITS-1:0] entry;
    logic [FILL_INDEX_BITS-1:0]  fill_index;
    logic                        answer;
    logic [1:0]                  way;
    logic [1:0]                  clear_bank;
    logic [SEQ_BITS-1:0]         clear_seq;
  } pass_t;

  // ===========================================================================
  // Partition inputs
  // ===========================================================================
  // The reset input is registered like every other port, and the copy resets
  // the partition.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic             request_valid;
  request_t         request_in;
  logic             clear_valid;
  clear_t           clear_in;
  logic [BANKS-1:0] credit_returned;
  logic             flush_request;
  logic             inject_request;
  logic             inject_double;
  logic [2:0]       inject_column;
  logic [5:0]       inject_bit;

  // The port registers have no reset, so that every input meets its register
  // alone. No unit sends to the root while it is in reset, and the logic
  // behind these registers is held in reset.
  always_ff @(posedge clk) begin
    request_valid     <= rq_valid;
    clear_valid       <= cl_valid;
    credit_returned   <= fw_credit;
    flush_request     <= ctl_flush;
    inject_request    <= ecc_inject;
    request_in.write  <= rq_write;
    request_in.addr   <= rq_addr;
    request_in.tags   <= rq_tags;
    request_in.ticket <= rq_ticket;
    clear_in.bank     <= cl_bank;
    clear_in.line     <= cl_line;
    clear_in.seq      <= cl_seq;
    inject_double     <= ecc_inject_double;
    inject_column     <= ecc_inject_column;
    inject_bit        <= ecc_inject_bit;
  end

  // ECC injection requests: one pulse arms a data error, two in a row a tag
  // word error, so each is known a cycle after the first pulse. The fields
  // are taken from that first cycle.
  logic       inject_first;
  logic       inject_data;
  logic       inject_tag;
  logic       held_double;
  logic [2:0] held_column;
  logic [5:0] held_bit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_first <= 1'b0;
    end else begin
      inject_first <= inject_request & ~inject_first;
    end
  end

  always_ff @(posedge clk) begin
    held_double <= inject_double;
    held_column <= inject_column;
    held_bit    <= inject_bit;
  end

  assign inject_data = inject_first & ~inject_request;
  assign inject_tag  = inject_first & inject_request;

  // ===========================================================================
  // Input queue and clear queue, bypassed when empty
  // ===========================================================================
  logic     request_queue_empty;
  request_t request_queue_head;
  logic     request_take;
  logic     request_candidate_valid;
  request_t request_candidate;

  ttc_root_fifo #(
    .WIDTH ($bits(request_t)),
    .DEPTH (REQUEST_CREDITS)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (request_valid & ~(request_queue_empty & request_take)),
    .push_data (request_in),
    .pop       (request_take & ~request_queue_empty),
    .head      (request_queue_head),
    .empty     (request_queue_empty)
  );

  assign request_candidate_valid = ~request_queue_empty | request_valid;
  assign request_candidate       = request_queue_empty ? request_in : request_queue_head;

  logic   clear_queue_empty;
  clear_t clear_queue_head;
  logic   clear_take;
  logic   clear_candidate_valid;
  clear_t clear_candidate;

  ttc_root_fifo #(
    .WIDTH ($bits(clear_t)),
    .DEPTH (ROOT_CLEARS)
  ) u_clear_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (clear_valid & ~(clear_queue_empty & clear_take)),
    .push_data (clear_in),
    .pop       (clear_take & ~clear_queue_empty),
    .head      (clear_queue_head),
    .empty     (clear_queue_empty)
  );

  assign clear_candidate_valid = ~clear_queue_empty | clear_valid;
  assign clear_candidate       = clear_queue_empty ? clear_in : clear_queue_head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq_credit <= 1'b0;
      cl_credit <= 1'b0;
    end else begin
      rq_credit <= request_take;
      cl_credit <= clear_take;
    end
  end

  // ===========================================================================
  // Initialization and flush
  // ===========================================================================
  typedef enum logic [2:0] {
    MAINTAIN_INIT  = 3'd0,
    MAINTAIN_IDLE  = 3'd1,
    MAINTAIN_DRAIN = 3'd2,
    MAINTAIN_READ  = 3'd3,
    MAINTAIN_CLEAR = 3'd4,
    MAINTAIN_END   = 3'd5
  } maintain_t;

  maintain_t                maintain_state;
  logic [SET_BITS+1:0]      maintain_position;
  logic                     maintain_last;
  logic                     maintain_tag_write;
  logic                     flush_read;
  logic                     pipeline_empty;
  logic                     buffer_empty;
  logic                     writeback_holding;
  logic                     writeback_pending;
  logic                     writeback_room;
  logic                     miss_busy;

  assign maintain_last = (maintain_position == '1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maintain_state    <= MAINTAIN_INIT;
      maintain_position <= '0;
      init_done         <= 1'b0;
    end else begin
      case (maintain_state)
        MAINTAIN_INIT: begin
          maintain_position <= maintain_position + (SET_BITS+2)'(4);
          if (maintain_position[SET_BITS+1:2] == '1) begin
            maintain_state <= MAINTAIN_IDLE;
            init_done      <= 1'b1;
          end
        end
        MAINTAIN_IDLE: begin
          if (flush_request) begin
            maintain_state <= MAINTAIN_DRAIN;
            init_done      <= 1'b0;
          end
        end
        MAINTAIN_DRAIN: begin
          if (pipeline_empty & buffer_empty & ~miss_busy) begin
            maintain_state <= MAINTAIN_READ;
          end
        end
        MAINTAIN_READ: begin
          if (flush_read) begin
            maintain_state <= MAINTAIN_CLEAR;
          end
        end
        MAINTAIN_CLEAR: begin
          maintain_position <= maintain_position + 1'b1;
          maintain_state    <= maintain_last ? MAINTAIN_END : MAINTAIN_READ;
        end
        default: begin
          if (~writeback_holding & ~writeback_pending) begin
            maintain_state <= MAINTAIN_IDLE;
            init_done      <= 1'b1;
          end
        end
      endcase
    end
  end

  assign maintain_tag_write = (maintain_state == MAINTAIN_INIT) | (maintain_state == MAINTAIN_CLEAR);

  // ===========================================================================
  // Pipeline registers
  // ===========================================================================
  logic  read_valid;
  pass_t read_pass;
  logic  decide_valid;
  pass_t decide_pass;
  logic  decide_request;
  logic  decide_answer;

  // ===========================================================================
  // Forward register
  // ===========================================================================
  logic             forward_now;
  logic [1:0]       forward_bank;
  logic [1:0]       record_bank;

  // Internal copies of the forward register keep the output flops at the port.
  logic                 record_valid;
  logic [LINE_BITS-1:0] record_line;
  logic                 record_set_write;
  logic [SEQ_BITS-1:0]  record_seq;

  assign forward_bank = decide_pass.addr[8:7];
  assign record_bank  = record_line[1:0];

  // ===========================================================================
  // Issue station
  // ===========================================================================
  // miss interface
  logic                        replay_valid;
  logic [ENTRY_INDEX_BITS-1:0] replay_entry;
  request_t                    replay_request;
  logic [1:0]                  replay_way;
  logic                        replay_take;
  logic [ENTRY_INDEX_BITS:0]   free_entries;
  logic [PLACE_BITS:0]         free_places;
  logic [2:0]                  candidate_unreserved [2];
  logic [ROOT_LINE_BITS-1:0]   candidate_line [4];
  logic [WAYS-1:0]             candidate_reserved_other [4];
  logic [2:0]                  lookup_unreserved;

  assign candidate_line[0] = request_queue_head.addr[29:16];
  assign candidate_line[1] = request_in.addr[29:16];
  assign candidate_line[2] = clear_queue_head.line[LINE_BITS-1:LINE_BITS-ROOT_LINE_BITS];
  assign candidate_line[3] = clear_in.line[LINE_BITS-1:LINE_BITS-ROOT_LINE_BITS];
  assign lookup_unreserved = request_queue_empty ? candidate_unreserved[1] : candidate_unreserved[0];
  logic                        fill_entry_waiting;
  logic [ROOT_LINE_BITS-1:0]   fill_line;
  logic [1:0]                  fill_way;
  request_t                    fill_request;
  logic                        evict_valid;
  logic [SET_BITS-1:0]         evict_set;
  logic [1:0]                  evict_way;
  logic                        evict_take;

  // fill interface
  logic                        fill_ready;
  logic [FILL_INDEX_BITS-1:0]  fill_ready_index;
  logic [ENTRY_INDEX_BITS-1:0] fill_ready_entry;
  logic                        fill_take;

  // The next fill pass is staged in registers. A staged fill that issues is
  // not staged again in the next cycle, so fill passes are at least two
  // cycles apart, and each install writes the macros in the free cycle
  // between two picks. A staged fill that waits stays staged.
  //
  // The install answers the read that allocated its entry, which is the head
  // of the entry's queue while the line is awaited. A write that allocated
  // the entry replays as before, and so does a read whose bank has no
  // forward credit when the install issues. The credit only sets the answer
  // and never holds the install back, which keeps it off the issue choice.
  logic                        fill_staged;
  logic [FILL_INDEX_BITS-1:0]  fill_staged_index;
  logic [ENTRY_INDEX_BITS-1:0] fill_staged_entry;
  logic [ROOT_LINE_BITS-1:0]   fill_staged_line;
  logic [1:0]                  fill_staged_way;
  request_t                    fill_staged_request;
  logic                        fill_answer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_staged <= 1'b0;
    end else begin
      fill_staged <= fill_ready & fill_entry_waiting & ~fill_take;
    end
  end

  always_ff @(posedge clk) begin
    fill_staged_index   <= fill_ready_index;
    fill_staged_entry   <= fill_ready_entry;
    fill_staged_line    <= fill_line;
    fill_staged_way     <= fill_way;
    fill_staged_request <= fill_request;
  end

  // write buffer interface
  logic                        drain;
  logic                        drain_ready;
  logic                        drain_possible;
  logic                        drain_needed;
  logic                        buffer_crowded;
  logic                        evict_blocked;
  logic [SET_BITS-1:0]         drain_set;
  logic [1:0]                  drain_way;
  logic [1:0]                  drain_halves;
  logic [WORD_BITS-1:0]        drain_data [2];
  logic [WORD_BITS-1:0]        drain_check;
  logic [ROOT_TAG_WORD-1:0]    drain_tag;
  logic                        install_write;
  logic [ENTRY_INDEX_BITS-1:0] install_entry;

  // passes already between the read and the decision station
  logic [1:0] lookups_ahead;

  assign lookups_ahead = 2'(read_valid & (read_pass.kind == PASS_LOOKUP))
                       + 2'(decide_valid & (decide_pass.kind == PASS_LOOKUP));

  // ---------------------------------------------------------------------------
  // Forward credits per bank
  // ---------------------------------------------------------------------------
  // The room of a bank is its credits less the passes on their way to it:
  // those in the read and decision stations and those that left the decision
  // station in the previous cycle, forwarded or not. The last are settled
  // against the output register here, which keeps the counting off the
  // issue choice. The room is -1 at least.
  logic signed [4:0] room [BANKS];
  logic [BANKS-1:0]  decide_to_bank;
  logic [BANKS-1:0]  decided_to_bank;
  logic [BANKS-1:0]  output_to_bank;
  logic [BANKS-1:0]  issue_to_bank;
  logic [BANKS-1:0]  credit_ok;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      decide_to_bank[bank] = (decide_request | decide_answer) & (decide_pass.addr[8:7] == 2'(bank));
      output_to_bank[bank] = record_valid & (record_bank == 2'(bank));
      credit_ok[bank]      = (room[bank] > 5'sd0)
                           | ((room[bank] == 5'sd0) & decided_to_bank[bank] & ~output_to_bank[bank]);
    end
  end

  // candidates
  logic serving;
  logic issue_clear;
  logic issue_fill;
  logic issue_evict;
  logic issue_replay;
  logic issue_lookup;
  logic issue_flush;
  logic lookup_admitted;
  logic replay_credit;
  logic lookup_credit;
  logic probe_blocked;

  assign serving = (maintain_state == MAINTAIN_IDLE);

  assign lookup_admitted = (free_entries > (ENTRY_INDEX_BITS+1)'(lookups_ahead) + 1'b1)
                         & (lookup_unreserved > 3'(lookups_ahead))
                         & (free_places > (PLACE_BITS+1)'(lookups_ahead) + 1'b1);
  assign lookup_credit   = credit_ok[request_candidate.addr[8:7]];
  assign replay_credit   = credit_ok[replay_request.addr[8:7]];
  assign fill_answer     = ~fill_staged_request.write & credit_ok[fill_staged_request.addr[8:7]];
  assign evict_blocked   = evict_valid & probe_blocked;

  assign issue_flush  = (maintain_state == MAINTAIN_READ) & writeback_room;
  assign issue_clear  = serving & clear_candidate_valid;
  assign issue_fill   = serving & fill_staged;
  assign issue_evict  = serving & evict_valid & ~probe_blocked & writeback_room;
  assign issue_replay = serving & replay_valid & replay_credit;
  assign issue_lookup = serving & request_candidate_valid;

  // The buffer drains when it could fill up, when an eviction waits on it,
  // and in any cycle without another pass. No pass is issued while a drain
  // is needed, even if the drain itself has to wait a cycle, nor while an
  // install writes the macros.
  assign drain_needed = drain_ready & (buffer_crowded | evict_blocked);
  assign drain        = drain_possible
                      & ~maintain_tag_write
                      & ~install_write
                      & (drain_needed
                         | ~(issue_flush | issue_clear | issue_fill | issue_evict | issue_replay | issue_lookup));

  // The macros see the first candidate in priority order as soon as it is
  // known, and read for it even if a lookup then fails admission or credit,
  // which keeps the admission test off the macro address and enable. The
  // candidate's address is chosen before the drain test too, which then only
  // picks between it and the drain's address.
  // Priority: clears, fills, evictions, replays, new lookups.
  logic  blocked;
  logic  first_flush;
  logic  first_clear;
  logic  first_fill;
  logic  first_evict;
  logic  first_replay;
  logic  first_lookup;
  logic  select_lookup;
  logic  pass_select;
  logic  pass_valid;
  pass_t pass;
  pass_t flush_pass;
  pass_t clear_pass;
  pass_t fill_pass;
  pass_t evict_pass;
  pass_t replay_pass;
  pass_t lookup_pass;

  // An opportunistic drain happens only when no candidate is valid, so it
  // needs no place in this test.
  assign first_flush   = issue_flush;
  assign first_clear   = ~issue_flush & issue_clear;
  assign first_fill    = ~issue_flush & ~issue_clear & issue_fill;
  assign first_evict   = ~issue_flush & ~issue_clear & ~issue_fill & issue_evict;
  assign first_replay  = ~issue_flush & ~issue_clear & ~issue_fill & ~issue_evict & issue_replay;
  assign first_lookup  = ~issue_flush & ~issue_clear & ~issue_fill & ~issue_evict & ~issue_replay & issue_lookup;

  assign blocked       = drain_needed | maintain_tag_write | install_write;
  assign flush_read    = ~blocked & first_flush;
  assign clear_take    = ~blocked & first_clear;
  assign fill_take     = ~blocked & first_fill;
  assign evict_take    = ~blocked & first_evict;
  assign replay_take   = ~blocked & first_replay;
  assign select_lookup = ~blocked & first_lookup;
  assign request_take  = select_lookup & lookup_admitted & lookup_credit;
  assign pass_select   = flush_read | clear_take | fill_take | evict_take | replay_take | select_lookup;
  assign pass_valid    = flush_read | clear_take | fill_take | evict_take | replay_take | request_take;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      issue_to_bank[bank] = (request_take & (request_candidate.addr[8:7] == 2'(bank)))
                          | (replay_take & (replay_request.addr[8:7] == 2'(bank)))
                          | (fill_take & fill_answer & (fill_staged_request.addr[8:7] == 2'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decided_to_bank <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        room[bank] <= 5'(LOOKUP_CREDITS);
      end
    end else begin
      decided_to_bank <= decide_to_bank;
      for (int bank = 0; bank < BANKS; bank++) begin
        room[bank] <= room[bank]
                    + 5'(credit_returned[bank]) + 5'(decided_to_bank[bank])
                    - 5'(output_to_bank[bank]) - 5'(issue_to_bank[bank]);
      end
    end
  end

  always_comb begin
    flush_pass      = '0;
    flush_pass.kind = PASS_FLUSH;
    flush_pass.addr = {8'd0, maintain_position[SET_BITS+1:2], 16'd0};
    flush_pass.way  = maintain_position[1:0];

    clear_pass            = '0;
    clear_pass.kind       = PASS_CLEAR;
    clear_pass.addr       = {clear_candidate.line, 7'd0};
    clear_pass.clear_bank = clear_candidate.bank;
    clear_pass.clear_seq  = clear_candidate.seq;

    fill_pass            = '0;
    fill_pass.kind       = PASS_FILL;
    fill_pass.write      = fill_staged_request.write;
    fill_pass.addr       = {fill_staged_line, fill_staged_request.addr[15:0]};
    fill_pass.tags       = fill_staged_request.tags;
    fill_pass.ticket     = fill_staged_request.ticket;
    fill_pass.entry      = fill_staged_entry;
    fill_pass.fill_index = fill_staged_index;
    fill_pass.answer     = fill_answer;
    fill_pass.way        = fill_staged_way;

    evict_pass      = '0;
    evict_pass.kind = PASS_EVICT;
    evict_pass.addr = {8'd0, evict_set, 16'd0};
    evict_pass.way  = evict_way;

    replay_pass        = '0;
    replay_pass.kind   = PASS_REPLAY;
    replay_pass.write  = replay_request.write;
    replay_pass.addr   = replay_request.addr;
    replay_pass.tags   = replay_request.tags;
    replay_pass.ticket = replay_request.ticket;
    replay_pass.entry  = replay_entry;
    replay_pass.way    = replay_way;

    lookup_pass        = '0;
    lookup_pass.kind   = PASS_LOOKUP;
    lookup_pass.write  = request_candidate.write;
    lookup_pass.addr   = request_candidate.addr;
    lookup_pass.tags   = request_candidate.tags;
    lookup_pass.ticket = request_candidate.ticket;
  end

  assign pass = ({$bits(pass_t){first_flush}} & flush_pass)
              | ({$bits(pass_t){first_clear}} & clear_pass)
              | ({$bits(pass_t){first_fill}} & fill_pass)
              | ({$bits(pass_t){first_evict}} & evict_pass)
              | ({$bits(pass_t){first_replay}} & replay_pass)
              | ({$bits(pass_t){first_lookup}} & lookup_pass);

  // ===========================================================================
  // Macros
  // ===========================================================================
  logic [SET_BITS-1:0]      macro_address;
  logic [2*WAYS-1:0]        data_enable;
  logic [2*WAYS-1:0]        data_write;
  logic                     check_enable;
  logic                     check_write;
  logic [WAYS-1:0]          tag_enable;
  logic [WAYS-1:0]          tag_write;
  logic [ROOT_TAG_WORD-1:0] tag_write_data;
  logic [WORD_BITS-1:0]     data_read_data [2*WAYS];
  logic [WORD_BITS-1:0]     check_read_data;
  logic [ROOT_TAG_WORD-1:0] tag_read_data [WAYS];

  always_comb begin
    macro_address  = pass.addr[21:16];
    data_enable    = '0;
    data_write     = '0;
    check_enable   = 1'b0;
    check_write    = 1'b0;
    tag_enable     = '0;
    tag_write      = '0;
    tag_write_data = drain_tag;
    if (maintain_tag_write) begin
      macro_address  = maintain_position[SET_BITS+1:2];
      tag_write_data = '0;
      for (int way = 0; way < WAYS; way++) begin
        if ((maintain_state == MAINTAIN_INIT) | (maintain_position[1:0] == 2'(way))) begin
          tag_enable[way] = 1'b1;
          tag_write[way]  = 1'b1;
        end
      end
    end else if (drain | install_write) begin
      macro_address = drain_set;
      check_enable  = 1'b1;
      check_write   = 1'b1;
      for (int half = 0; half < 2; half++) begin
        data_enable[2*drain_way + half] = drain_halves[half];
        data_write[2*drain_way + half]  = drain_halves[half];
      end
      tag_enable[drain_way] = 1'b1;
      tag_write[drain_way]  = 1'b1;
    end else if (pass_select) begin
      check_enable = 1'b1;
      case (pass.kind)
        PASS_FILL: begin
        end
        PASS_EVICT, PASS_FLUSH: begin
          data_enable[2*pass.way]     = 1'b1;
          data_enable[2*pass.way + 1] = 1'b1;
          tag_enable[pass.way]        = 1'b1;
        end
        default: begin
          for (int way = 0; way < WAYS; way++) begin
            data_enable[2*way + pass.addr[15]] = 1'b1;
          end
          tag_enable = '1;
        end
      endcase
    end
  end

  ttc_root_macros u_macros (
    .clk              (clk),
    .address          (macro_address),
    .data_enable      (data_enable),
    .data_write       (data_write),
    .data_write_data  (drain_data),
    .data_read_data   (data_read_data),
    .check_enable     (check_enable),
    .check_write      (check_write),
    .check_write_data (drain_check),
    .check_read_data  (check_read_data),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_write_data   (tag_write_data),
    .tag_read_data    (tag_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pass_valid;
    end
  end

  // ways that entries of other lines hold, found for the candidates
  logic [WAYS-1:0] pass_reserved_other;
  logic [WAYS-1:0] read_reserved_other;

  assign pass_reserved_other = ({WAYS{clear_take & ~clear_queue_empty}} & candidate_reserved_other[2])
                             | ({WAYS{clear_take & clear_queue_empty}} & candidate_reserved_other[3])
                             | ({WAYS{select_lookup & ~request_queue_empty}} & candidate_reserved_other[0])
                             | ({WAYS{select_lookup & request_queue_empty}} & candidate_reserved_other[1]);

  // The half and column select a thousand or more bits in the read station,
  // so each group of selects gets its own copy of them.
  logic [2:0] read_column_data [WAYS];
  logic [2:0] read_column_check;
  logic [2:0] read_column_buffer;
  logic       read_half_kept [WAYS];

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      read_pass           <= pass;
      read_reserved_other <= pass_reserved_other;
      read_column_check   <= pass.addr[15:13];
      read_column_buffer  <= pass.addr[15:13];
      for (int way = 0; way < WAYS; way++) begin
        read_column_data[way] <= pass.addr[15:13];
        read_half_kept[way]   <= pass.addr[15];
      end
    end
  end

  // ===========================================================================
  // Read station: tag check, way and column select, full words for a write
  // ===========================================================================
  logic [WAYS-1:0]          tag_match;
  logic [WAYS-1:0]          tag_present;
  logic [WAYS-1:0]          tag_dirty;
  logic [WAYS-1:0]          tag_single;
  logic [WAYS-1:0]          tag_double;
  logic [ROOT_TAG_BITS-1:0] tag_value [WAYS];
  logic [COLUMN_BITS-1:0]   macro_column [WAYS];
  logic [COLUMN_BITS-1:0]   upper_column [WAYS];
  logic [COLUMN_BITS-1:0]   lower_column [WAYS];
  logic [CHECK_BITS-1:0]    macro_check [WAYS];
  logic [COLUMN_BITS-1:0]   way_column [WAYS];
  logic [CHECK_BITS-1:0]    way_check [WAYS];

  // newest columns and check bytes of the set in the write buffer
  logic [WAYS-1:0]          early_hit;
  logic [COLUMN_BITS-1:0]   early_column [WAYS];
  logic                     early_check_hit;
  logic [CHECK_BITS-1:0]    early_check [WAYS];

  // The compare does without the correction. A stored tag word matches when
  // it lies at most one bit from the code word of the wanted tag, valid and
  // either clean or dirty, which is what the corrected compare gives too.
  localparam int TAG_CODE_BITS = ROOT_TAG_DATA + ROOT_TAG_CHECK;

  function automatic logic at_most_one_bit(logic [15:0] value);
    logic [15:0] any;
    logic [15:0] many;
    any  = value;
    many = '0;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        many[index] = many[2*index] | many[2*index + 1] | (any[2*index] & any[2*index + 1]);
        any[index]  = any[2*index] | any[2*index + 1];
      end
    end
    return ~many[0];
  endfunction

  logic [TAG_CODE_BITS-1:0] wanted_code [2];

  for (genvar dirty = 0; dirty < 2; dirty++) begin : g_wanted
    logic [ROOT_TAG_DATA-1:0]  wanted_data;
    logic [ROOT_TAG_CHECK-1:0] wanted_check;

    assign wanted_data = {1'(dirty), 1'b1, read_pass.addr[29:22]};

    ttc_secded_encode #(
      .DATA_BITS  (ROOT_TAG_DATA),
      .CHECK_BITS (ROOT_TAG_CHECK)
    ) u_encode (
      .data  (wanted_data),
      .check (wanted_check)
    );

    assign wanted_code[dirty] = {wanted_check, wanted_data};
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_tag_check
    logic [ROOT_TAG_CHECK-1:0] syndrome;
    logic [ROOT_TAG_DATA-1:0]  corrected;
    logic [1:0]                near;

    ttc_secded_syndrome #(
      .DATA_BITS  (ROOT_TAG_DATA),
      .CHECK_BITS (ROOT_TAG_CHECK)
    ) u_syndrome (
      .data     (tag_read_data[way][ROOT_TAG_DATA-1:0]),
      .check    (tag_read_data[way][ROOT_TAG_DATA +: ROOT_TAG_CHECK]),
      .syndrome (syndrome)
    );

    ttc_secded_correct #(
      .DATA_BITS  (ROOT_TAG_DATA),
      .CHECK_BITS (ROOT_TAG_CHECK)
    ) u_correct (
      .data         (tag_read_data[way][ROOT_TAG_DATA-1:0]),
      .syndrome     (syndrome),
      .corrected    (corrected),
      .single_error (tag_single[way]),
      .double_error (tag_double[way])
    );

    assign tag_value[way]   = corrected[ROOT_TAG_BITS-1:0];
    assign tag_present[way] = corrected[ROOT_TAG_BITS] & ~tag_double[way];
    assign tag_dirty[way]   = corrected[ROOT_TAG_BITS+1];
    assign near[0]          = at_most_one_bit(16'(tag_read_data[way][TAG_CODE_BITS-1:0] ^ wanted_code[0]));
    assign near[1]          = at_most_one_bit(16'(tag_read_data[way][TAG_CODE_BITS-1:0] ^ wanted_code[1]));
    assign tag_match[way]   = |near;

    assign upper_column[way] = data_read_data[2*way][COLUMN_BITS*read_column_data[way][1:0] +: COLUMN_BITS];
    assign lower_column[way] = data_read_data[2*way + 1][COLUMN_BITS*read_column_data[way][1:0] +: COLUMN_BITS];
    assign macro_column[way] = read_column_data[way][2] ? lower_column[way] : upper_column[way];
    assign way_column[way]   = early_hit[way] ? early_column[way] : macro_column[way];
    assign macro_check[way]  = check_read_data[CHECK_BITS*{2'(way), read_column_check} +: CHECK_BITS];
    assign way_check[way]    = early_check_hit ? early_check[way] : macro_check[way];
  end

  // The way is chosen here. A way held by an entry of another line is being
  // evicted and never hits. A replay takes the way of its own entry, because
  // the old copy of its line may still sit in another way.
  logic [WAYS-1:0] reserved_other;
  logic [WAYS-1:0] own_way;
  logic [WAYS-1:0] select_ways;
  logic            select_any;
  logic [1:0]      select_way;

  always_comb begin
    own_way = '0;
    own_way[read_pass.way] = 1'b1;
  end

  assign select_ways = (read_pass.kind == PASS_REPLAY) ? (tag_match & own_way) : (tag_match & ~reserved_other);
  assign select_any  = |select_ways;

  always_comb begin
    select_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (select_ways[way]) begin
        select_way = 2'(way);
      end
    end
  end

  logic [COLUMN_BITS-1:0] select_column;
  logic [CHECK_BITS-1:0]  select_check;

  always_comb begin
    select_column = '0;
    select_check  = '0;
    for (int way = 0; way < WAYS; way++) begin
      select_column = select_column | ({COLUMN_BITS{select_ways[way]}} & way_column[way]);
      select_check  = select_check | ({CHECK_BITS{select_ways[way]}} & way_check[way]);
    end
  end

  // check column of the root bit
  logic [CHECK_BITS-1:0] bit_column;

  always_comb begin
    bit_column = '0;
    for (int index = 0; index < COLUMN_BITS; index++) begin
      if (read_pass.addr[12:7] == 6'(index)) begin
        bit_column = CHECK_BITS'(hsiao_column(CHECK_BITS, index));
      end
    end
  end

  // decision station registers
  logic [WAYS-1:0]        decide_select_ways;
  logic                   decide_select_any;
  logic [1:0]             decide_select_way;
  logic [WAYS-1:0]        decide_present;
  logic [WAYS-1:0]        decide_tag_single;
  logic [WAYS-1:0]        decide_tag_double;
  logic [COLUMN_BITS-1:0] decide_column;
  logic [CHECK_BITS-1:0]  decide_check;
  logic [CHECK_BITS-1:0]  decide_bit_column;
  logic                   decide_may_write;
  logic                   read_may_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      decide_pass        <= read_pass;
      decide_select_ways <= select_ways;
      decide_select_any  <= select_any;
      decide_select_way  <= select_way;
      decide_present     <= tag_present;
      decide_tag_single  <= tag_single;
      decide_tag_double  <= tag_double;
      decide_column      <= select_column;
      decide_check       <= select_check;
      decide_bit_column  <= bit_column;
      decide_may_write   <= read_may_write;
    end
  end

  // Full words are kept only for passes that may write, through a clock gate.
  logic                 keep_clock;
  logic [WORD_BITS-1:0] kept_data;
  logic [WORD_BITS-1:0] kept_check;
  logic [WORD_BITS-1:0] select_data;

  assign read_may_write = read_valid
                        & ((read_pass.kind == PASS_CLEAR) | (read_pass.kind == PASS_FILL)
                           | (((read_pass.kind == PASS_LOOKUP) | (read_pass.kind == PASS_REPLAY))
                              & read_pass.write & (read_pass.tags != '0)));

  // The ways of each half are joined beside that half's macros, which stand
  // apart from the other half's, and the two halves last.
  logic [1:0][WORD_BITS-1:0] select_half_data;

  always_comb begin
    select_half_data = '0;
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (read_half_kept[way] == 1'(half)) begin
          select_half_data[half] = select_half_data[half] | ({WORD_BITS{select_ways[way]}} & data_read_data[2*way + half]);
        end
      end
    end
    select_data = select_half_data[0] | select_half_data[1];
  end

  ttc_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (read_may_write),
    .test_enable (scan_en),
    .gated_clk   (keep_clock)
  );

  // A pass that read the macros in the cycle before an install of its set
  // wrote them keeps the install's check word in place of the one it read.
  logic install_covers_read;

  assign install_covers_read = install_write & (drain_set == read_pass.addr[21:16]);

  always_ff @(posedge keep_clock) begin
    kept_check <= install_covers_read ? drain_check : check_read_data;
    kept_data  <= select_data;
  end

  // ---------------------------------------------------------------------------
  // Answer of an install
  // ---------------------------------------------------------------------------
  // The column of the read that an install answers is taken from its fill
  // buffer at the pick, and its root bit is found in the read station, so
  // that the decision station only passes it on.
  logic [COLUMN_BITS-1:0] answer_data;
  logic [CHECK_BITS-1:0]  answer_check;
  logic [COLUMN_BITS-1:0] answer_column;
  logic [CHECK_BITS-1:0]  answer_column_check;
  logic [CHECK_BITS-1:0]  answer_syndrome;
  logic [COLUMN_BITS-1:0] answer_corrected;
  logic                   answer_single;
  logic                   answer_double;
  logic                   answer_bit;
  logic                   decide_answer_bit;
  logic [CHECK_BITS-1:0]  decide_answer_syndrome;

  always_ff @(posedge clk) begin
    if (fill_take) begin
      answer_column       <= answer_data;
      answer_column_check <= answer_check;
    end
  end

  ttc_secded_syndrome #(
    .DATA_BITS  (COLUMN_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_answer_syndrome (
    .data     (answer_column),
    .check    (answer_column_check),
    .syndrome (answer_syndrome)
  );

  ttc_secded_correct #(
    .DATA_BITS  (COLUMN_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_answer_correct (
    .data         (answer_column),
    .syndrome     (answer_syndrome),
    .corrected    (answer_corrected),
    .single_error (answer_single),
    .double_error (answer_double)
  );

  assign answer_bit = answer_double | (answer_column[read_pass.addr[12:7]] ^ (answer_syndrome == bit_column));

  always_ff @(posedge clk) begin
    if (read_valid & (read_pass.kind == PASS_FILL)) begin
      decide_answer_bit      <= answer_bit;
      decide_answer_syndrome <= answer_syndrome;
    end
  end

  // victim line for the write-back buffer
  logic                      capture_window;
  logic                      capture;
  logic [2*WORD_BITS-1:0]    capture_data;
  logic [8*CHECK_BITS-1:0]   capture_check;
  logic [ROOT_LINE_BITS-1:0] capture_line;

  assign capture_window = read_valid & ((read_pass.kind == PASS_EVICT) | (read_pass.kind == PASS_FLUSH));
  assign capture        = capture_window & tag_present[read_pass.way] & tag_dirty[read_pass.way];
  assign capture_data   = {data_read_data[2*read_pass.way + 1], data_read_data[2*read_pass.way]};
  assign capture_check  = check_read_data[8*CHECK_BITS*read_pass.way +: 8*CHECK_BITS];
  assign capture_line   = {tag_value[read_pass.way], read_pass.addr[21:16]};

  // ===========================================================================
  // Decision station
  // ===========================================================================
  logic                  decide_clear;
  logic                  decide_fill;
  logic [SET_BITS-1:0]   decide_set;
  logic [2:0]            decide_column_index;
  logic [5:0]            decide_bit_index;
  logic [WAYS-1:0]       reserved;
  logic [WAYS-1:0]       hit_ways;
  logic                  hit;

  assign decide_answer       = decide_valid & (decide_pass.kind == PASS_FILL) & decide_pass.answer;
  assign decide_request      = decide_valid & ((decide_pass.kind == PASS_LOOKUP) | (decide_pass.kind == PASS_REPLAY));
  assign decide_clear        = decide_valid & (decide_pass.kind == PASS_CLEAR);
  assign decide_fill         = decide_valid & (decide_pass.kind == PASS_FILL);
  assign decide_set          = decide_pass.addr[21:16];
  assign decide_column_index = decide_pass.addr[15:13];
  assign decide_bit_index    = decide_pass.addr[12:7];

  // An allocation in the previous cycle may have taken the chosen way since.
  assign hit_ways = (decide_pass.kind == PASS_REPLAY) ? decide_select_ways : (decide_select_ways & ~reserved);
  assign hit      = |hit_ways;

  // Newest words: registered insert, write buffer, then the macros. The
  // column and check byte under decision already hold the write buffer's
  // entries, so they look only at the registered insert.
  logic                   bypass_data_hit;
  logic [WORD_BITS-1:0]   bypass_data;
  logic                   bypass_check_hit;
  logic [WORD_BITS-1:0]   bypass_check;
  logic                   bypass_newest_hit;
  logic [WORD_BITS-1:0]   bypass_newest;
  logic                   bypass_newest_check_hit;
  logic [WORD_BITS-1:0]   bypass_newest_check;
  logic [COLUMN_BITS-1:0] column;
  logic [CHECK_BITS-1:0]  column_check;

  assign column       = bypass_newest_hit
                      ? bypass_newest[COLUMN_BITS*decide_column_index[1:0] +: COLUMN_BITS]
                      : decide_column;
  assign column_check = bypass_newest_check_hit
                      ? bypass_newest_check[CHECK_BITS*{decide_select_way, decide_column_index} +: CHECK_BITS]
                      : decide_check;

  // SEC-DED of the one column
  logic [CHECK_BITS-1:0]  syndrome;
  logic [COLUMN_BITS-1:0] corrected;
  logic                   column_single;
  logic                   column_double;
  logic                   bit_flipped;
  logic                   root_bit;

  ttc_secded_syndrome #(
    .DATA_BITS  (COLUMN_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_syndrome (
    .data     (column),
    .check    (column_check),
    .syndrome (syndrome)
  );

  ttc_secded_correct #(
    .DATA_BITS  (COLUMN_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_correct (
    .data         (column),
    .syndrome     (syndrome),
    .corrected    (corrected),
    .single_error (column_single),
    .double_error (column_double)
  );

  // An uncorrectable root bit is taken as 1. The bit is corrected on its own,
  // which keeps the 64-bit correction off the decision.
  assign bit_flipped = (syndrome == decide_bit_column);
  assign root_bit    = column_double | (column[decide_bit_index] ^ bit_flipped);

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic                        miss_match;
  logic [ENTRY_INDEX_BITS-1:0] miss_entry;
  logic                        clear_allowed;
  logic                        tags_set;
  logic                        answer_zero;
  logic                        drop_write;
  logic                        set_bit;
  logic                        set_poisoned;
  logic                        clear_bit;
  logic                        join_now;
  logic                        allocate_now;

  assign tags_set     = decide_pass.write & (decide_pass.tags != '0);
  assign forward_now  = (decide_request & hit & (root_bit | tags_set)) | (decide_answer & decide_answer_bit);
  assign answer_zero  = (decide_request & hit & ~root_bit & ~decide_pass.write) | (decide_answer & ~decide_answer_bit);
  assign drop_write   = decide_request & hit & ~root_bit & decide_pass.write & ~tags_set;
  assign set_bit      = decide_request & hit & ~root_bit & tags_set;
  assign set_poisoned = decide_request & hit & column_double & tags_set;
  assign clear_bit    = decide_clear & hit & ~miss_match & clear_allowed & root_bit & ~column_double;
  assign join_now     = decide_request & ~hit & miss_match;
  assign allocate_now = decide_request & ~hit & ~miss_match;

  // victim: an invalid way first, else the pseudo-LRU way
  logic [2:0]      lru [SETS];
  logic [WAYS-1:0] free_ways;
  logic [1:0]      lru_way;
  logic [1:0]      victim_way;

  assign free_ways = ~decide_present & ~reserved;
  assign lru_way   = lru[decide_set][0] ? {1'b1, lru[decide_set][2]} : {1'b0, lru[decide_set][1]};

  always_comb begin
    victim_way = lru_way;
    if (reserved[lru_way]) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!reserved[way]) begin
          victim_way = 2'(way);
        end
      end
    end
    if (|free_ways) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (free_ways[way]) begin
          victim_way = 2'(way);
        end
      end
    end
  end

  // The replacement state is updated a cycle late, which only shifts its choice.
  logic                lru_touch;
  logic [SET_BITS-1:0] lru_touch_set;
  logic [1:0]          lru_touch_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lru_touch <= 1'b0;
    end else begin
      lru_touch <= (decide_request & hit) | allocate_now | decide_answer;
    end
  end

  always_ff @(posedge clk) begin
    lru_touch_set <= decide_set;
    lru_touch_way <= allocate_now ? victim_way : (decide_answer ? decide_pass.way : decide_select_way);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int set = 0; set < SETS; set++) begin
        lru[set] <= '0;
      end
    end else if (lru_touch) begin
      lru[lru_touch_set][0] <= ~lru_touch_way[1];
      if (lru_touch_way[1]) begin
        lru[lru_touch_set][2] <= ~lru_touch_way[0];
      end else begin
        lru[lru_touch_set][1] <= ~lru_touch_way[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Writes: root bit set or clear, fills
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0]      base_data;
  logic [WORD_BITS-1:0]      base_check;
  logic [COLUMN_BITS-1:0]    new_column;
  logic [CHECK_BITS-1:0]     new_column_check;
  logic [WORD_BITS-1:0]      bit_word;
  logic [WORD_BITS-1:0]      bit_check;
  logic [WORD_BITS-1:0]      fill_check;
  logic [2*WORD_BITS-1:0]    fill_data;
  logic [8*CHECK_BITS-1:0]   fill_line_check;
  logic [ROOT_TAG_DATA-1:0]  tag_data;
  logic [ROOT_TAG_CHECK-1:0] tag_check;

  assign base_data  = bypass_data_hit ? bypass_data : kept_data;
  assign base_check = bypass_check_hit ? bypass_check : kept_check;

  // The new check byte follows from the old one, so no second encoder is
  // needed in this station: a check-bit error is undone with the syndrome and
  // the changed data bit adds its own column.
  //
  // A set-write into an uncorrectable column goes into the raw bits and dirties
  // the line, so that the eviction writes the column back as all ones. Its
  // syndrome is kept, which leaves the column uncorrectable, so a raw bit that
  // is already 1 leaves the check byte alone.
  logic bit_changes;

  assign bit_changes = decide_clear | ~column[decide_bit_index] | bit_flipped;

  always_comb begin
    new_column                   = corrected;
    new_column[decide_bit_index] = ~decide_clear;
    new_column_check             = column_check;
    if (bit_changes) begin
      new_column_check = new_column_check ^ decide_bit_column;
    end
    if ($countones(syndrome) == 1) begin
      new_column_check = new_column_check ^ syndrome;
    end
  end

  // Writes at a variable field are loops over fixed positions, because some
  // simulators misread the negative-base selects that netlist writers print
  // for them.
  always_comb begin
    bit_word  = base_data;
    bit_check = base_check;
    for (int place = 0; place < 4; place++) begin
      if (decide_column_index[1:0] == 2'(place)) begin
        bit_word[COLUMN_BITS*place +: COLUMN_BITS] = new_column;
      end
    end
    for (int slot = 0; slot < 8*WAYS; slot++) begin
      if ({decide_select_way, decide_column_index} == 5'(slot)) begin
        bit_check[CHECK_BITS*slot +: CHECK_BITS] = new_column_check;
      end
    end
  end

  always_comb begin
    fill_check = base_check;
    for (int way = 0; way < WAYS; way++) begin
      if (decide_pass.way == 2'(way)) begin
        fill_check[8*CHECK_BITS*way +: 8*CHECK_BITS] = fill_line_check;
      end
    end
  end

  assign tag_data = {~decide_fill, 1'b1, decide_pass.addr[29:22]};

  ttc_secded_encode #(
    .DATA_BITS  (ROOT_TAG_DATA),
    .CHECK_BITS (ROOT_TAG_CHECK)
  ) u_tag_encode (
    .data  (tag_data),
    .check (tag_check)
  );

  // ---------------------------------------------------------------------------
  // Tag word injection
  // ---------------------------------------------------------------------------
  // The error goes into the tag word of the next root bit write, which makes
  // its line dirty. An install would take a tag word that the first set-write
  // of the line rewrites. The pair wraps within the coded bits.
  logic                     tag_inject_armed;
  logic                     tag_inject_double;
  logic [3:0]               tag_inject_bit;
  logic [3:0]               tag_inject_second;
  logic [ROOT_TAG_WORD-1:0] tag_inject_mask;
  logic                     bit_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_inject_armed <= 1'b0;
    end else if (inject_tag) begin
      tag_inject_armed <= 1'b1;
    end else if (bit_write) begin
      tag_inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_tag) begin
      tag_inject_double <= held_double;
      tag_inject_bit    <= held_bit[3:0];
    end
  end

  always_comb begin
    tag_inject_second = (tag_inject_bit == 4'(ROOT_TAG_CODED - 1)) ? 4'd0 : tag_inject_bit + 4'd1;
    tag_inject_mask   = '0;
    tag_inject_mask[tag_inject_bit] = tag_inject_armed;
    if (tag_inject_double) begin
      tag_inject_mask[tag_inject_second] = tag_inject_armed;
    end
  end

  logic                 insert_valid;
  logic [1:0]           insert_way;
  logic [1:0]           insert_halves;
  logic [WORD_BITS-1:0] insert_data [2];
  logic [WORD_BITS-1:0] insert_check;
  logic                 buffer_reading;

  assign bit_write      = set_bit | set_poisoned | clear_bit;
  assign insert_valid   = bit_write | decide_fill;
  assign insert_way     = decide_fill ? decide_pass.way : decide_select_way;
  assign insert_halves  = decide_fill ? 2'b11 : {decide_pass.addr[15], ~decide_pass.addr[15]};
  assign insert_check   = decide_fill ? fill_check : bit_check;
  assign insert_data[0] = decide_fill ? fill_data[WORD_BITS-1:0] : bit_word;
  assign insert_data[1] = decide_fill ? fill_data[2*WORD_BITS-1:WORD_BITS] : bit_word;
  assign buffer_reading = read_valid & (read_pass.kind != PASS_EVICT) & (read_pass.kind != PASS_FLUSH);

  ttc_root_write_buffer u_write_buffer (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .test_enable            (scan_en),
    .insert_valid           (insert_valid),
    .insert_enable          (decide_valid & decide_may_write),
    .insert_set             (decide_set),
    .insert_way             (insert_way),
    .insert_halves          (insert_halves),
    .insert_data            (insert_data),
    .insert_check           (insert_check),
    .insert_tag             ({6'd0, tag_check, tag_data} ^ (decide_fill ? '0 : tag_inject_mask)),
    .insert_fill            (decide_fill),
    .insert_fill_entry      (decide_pass.entry),
    .drain                  (drain),
    .install_write          (install_write),
    .reading_valid          (buffer_reading),
    .reading_set            (read_pass.addr[21:16]),
    .drain_ready            (drain_ready),
    .drain_possible         (drain_possible),
    .drain_set              (drain_set),
    .drain_way              (drain_way),
    .drain_halves           (drain_halves),
    .drain_data             (drain_data),
    .drain_check            (drain_check),
    .drain_tag              (drain_tag),
    .install_entry          (install_entry),
    .crowded                (buffer_crowded),
    .empty                  (buffer_empty),
    .probe_set              (evict_set),
    .probe_way              (evict_way),
    .probe_hit              (probe_blocked),
    .reading_half           (read_column_buffer[2]),
    .reading_column         (read_column_buffer[1:0]),
    .reading_ways           (select_ways),
    .early_hit              (early_hit),
    .early_column           (early_column),
    .early_check_hit        (early_check_hit),
    .early_check            (early_check),
    .query_set              (decide_set),
    .query_hit              (decide_select_any),
    .query_way              (decide_select_way),
    .query_half             (decide_pass.addr[15]),
    .query_data_hit         (bypass_data_hit),
    .query_data             (bypass_data),
    .query_check_hit        (bypass_check_hit),
    .query_check            (bypass_check),
    .query_newest_hit       (bypass_newest_hit),
    .query_newest           (bypass_newest),
    .query_newest_check_hit (bypass_newest_check_hit),
    .query_newest_check     (bypass_newest_check)
  );

  // ---------------------------------------------------------------------------
  // Forward history and sequence numbers
  // ---------------------------------------------------------------------------
  logic [SEQ_BITS-1:0] forward_seq;

  ttc_root_history u_history (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .record_valid     (record_valid),
    .record_bank      (record_bank),
    .record_line      (record_line),
    .record_set_write (record_set_write),
    .record_seq       (record_seq),
    .store_key        (store_key),
    .store_set_write  (store_set_write),
    .forward_bank     (forward_bank),
    .forward_seq      (forward_seq),
    .early_bank       (read_pass.clear_bank),
    .early_key        (read_pass.addr[29:9]),
    .early_seq        (read_pass.clear_seq),
    .clear_bank       (decide_pass.clear_bank),
    .clear_line       (decide_pass.addr[29:7]),
    .clear_allowed    (clear_allowed)
  );

  // ---------------------------------------------------------------------------
  // Miss entries
  // ---------------------------------------------------------------------------
  // An installed entry settles two cycles after its macro write.
  logic                        installed_valid;
  logic [ENTRY_INDEX_BITS-1:0] installed_entry;
  logic                        settle_valid;
  logic [ENTRY_INDEX_BITS-1:0] settle_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      installed_valid <= 1'b0;
      settle_valid    <= 1'b0;
    end else begin
      installed_valid <= install_write;
      settle_valid    <= installed_valid;
    end
  end

  always_ff @(posedge clk) begin
    installed_entry <= install_entry;
    settle_entry    <= installed_entry;
  end

  logic                      writeback_sent;
  logic [ROOT_LINE_BITS-1:0] writeback_line;
  logic                      evict_done;

  assign evict_done = decide_valid & (decide_pass.kind == PASS_EVICT);

  ttc_root_miss u_miss (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .query_match              (miss_match),
    .query_entry              (miss_entry),
    .query_reserved           (reserved),
    .join_valid               (join_now),
    .join_entry               (miss_entry),
    .allocate_valid           (allocate_now),
    .allocate_line            (decide_pass.addr[29:16]),
    .allocate_way             (victim_way),
    .allocate_victim_valid    (decide_present[victim_way]),
    .stored_request           ({decide_pass.write, decide_pass.addr, decide_pass.tags, decide_pass.ticket}),
    .replay_done_valid        (decide_valid & (decide_pass.kind == PASS_REPLAY)),
    .replay_done_entry        (decide_pass.entry),
    .replay_behind_valid      (read_valid & (read_pass.kind == PASS_REPLAY)),
    .replay_behind_entry      (read_pass.entry),
    .fill_written_valid       (decide_fill),
    .fill_written_entry       (decide_pass.entry),
    .fill_installed_valid     (install_write),
    .fill_installed_entry     (install_entry),
    .fill_settled_valid       (settle_valid),
    .fill_settled_entry       (settle_entry),
    .candidate_line           (candidate_line),
    .candidate_unreserved     (candidate_unreserved),
    .candidate_reserved_other (candidate_reserved_other),
    .free_entries             (free_entries),
    .free_places              (free_places),
    .replay_valid             (replay_valid),
    .replay_entry             (replay_entry),
    .replay_request           (replay_request),
    .replay_way               (replay_way),
    .replay_take              (replay_take),
    .fill_entry               (fill_ready_entry),
    .fill_entry_waiting       (fill_entry_waiting),
    .fill_line                (fill_line),
    .fill_way                 (fill_way),
    .fill_request             (fill_request),
    .fill_answer              (fill_take & fill_answer),
    .fill_answer_entry        (fill_staged_entry),
    .evict_valid              (evict_valid),
    .evict_set                (evict_set),
    .evict_way                (evict_way),
    .evict_take               (evict_take),
    .evict_done               (evict_done),
    .busy_any                 (miss_busy),
    .early_line               (read_pass.addr[29:16]),
    .early_reserved           (read_reserved_other),
    .early_reserved_other     (reserved_other),
    .writeback_pending        (writeback_pending),
    .writeback_line           (writeback_line),
    .writeback_sent           (writeback_sent),
    .mq_valid                 (mq_valid),
    .mq_write                 (mq_write),
    .mq_line                  (mq_line),
    .mq_entry                 (mq_entry),
    .mq_credit                (mq_credit)
  );

  // ---------------------------------------------------------------------------
  // Fill buffers and write-back buffer
  // ---------------------------------------------------------------------------
  logic fill_busy;

  ttc_root_fill u_fill (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .mf_valid          (mf_valid),
    .mf_entry          (mf_entry[ENTRY_INDEX_BITS-1:0]),
    .mf_data           (mf_data),
    .mf_credit         (mf_credit),
    .ecc_inject        (inject_data),
    .ecc_inject_double (held_double),
    .ecc_inject_column (held_column),
    .ecc_inject_bit    (held_bit),
    .ready_valid       (fill_ready),
    .ready_index       (fill_ready_index),
    .ready_entry       (fill_ready_entry),
    .take              (fill_take),
    .take_index        (fill_staged_index),
    .answer_index      (fill_staged_index),
    .answer_column     (fill_staged_request.addr[15:13]),
    .answer_data       (answer_data),
    .answer_check      (answer_check),
    .read_index        (decide_pass.fill_index),
    .read_data         (fill_data),
    .read_check        (fill_line_check),
    .release_valid     (decide_fill),
    .release_index     (decide_pass.fill_index),
    .credit_valid      (fill_take),
    .busy_any          (fill_busy)
  );

  logic writeback_corrected;
  logic writeback_uncorrectable;

  ttc_root_writeback u_writeback (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .capture_window    (capture_window),
    .capture           (capture),
    .capture_data      (capture_data),
    .capture_check     (capture_check),
    .capture_line      (capture_line),
    .holding           (writeback_holding),
    .claim             (flush_read | evict_take),
    .room              (writeback_room),
    .header_pending    (writeback_pending),
    .header_line       (writeback_line),
    .header_sent       (writeback_sent),
    .mq_grant          (mq_grant),
    .mq_data_valid     (mq_data_valid),
    .mq_data           (mq_data),
    .ecc_corrected     (writeback_corrected),
    .ecc_uncorrectable (writeback_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Sets with a lost line
  // ---------------------------------------------------------------------------
  // An uncorrectable tag word hides which root line its way held and whether
  // it was dirty, so the set's bits may have fallen back to an older copy.
  // Every read of the set decided from the next cycle on answers with error
  // 1 until the next flush starts. A loss that the flush itself finds stays
  // flagged after it.
  logic [SETS-1:0] set_lost;
  logic            lost_found;
  logic            decide_set_lost;
  logic            lost_read;

  assign lost_found = ((decide_request | decide_clear) & (|decide_tag_double))
                    | (decide_valid & ((decide_pass.kind == PASS_EVICT) | (decide_pass.kind == PASS_FLUSH))
                       & decide_tag_double[decide_pass.way]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_lost <= '0;
    end else begin
      if (flush_request & (maintain_state == MAINTAIN_IDLE)) begin
        set_lost <= '0;
      end
      if (lost_found) begin
        set_lost[decide_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_set_lost <= 1'b0;
    end else begin
      decide_set_lost <= set_lost[read_pass.addr[21:16]] | (lost_found & (decide_set == read_pass.addr[21:16]));
    end
  end

  // A read decided here is either answered as a zero region or forwarded.
  assign lost_read = decide_set_lost & ~decide_pass.write & ((decide_request & hit) | decide_answer);

  // ===========================================================================
  // Output register
  // ===========================================================================
  // ra_valid beside rr_valid or a forwarded read marks that read for error 1,
  // and is then no acknowledge. Neither pair occurs otherwise.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fw_valid     <= 1'b0;
      rr_valid     <= 1'b0;
      ra_valid     <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      fw_valid     <= forward_now;
      record_valid <= forward_now;
      rr_valid <= answer_zero;
      ra_valid <= drop_write | lost_read;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_request | decide_answer) begin
      fw_line      <= decide_pass.addr[29:7];
      fw_nibble    <= decide_pass.addr[6:0];
      fw_write     <= decide_pass.write;
      fw_tags      <= decide_pass.tags;
      fw_ticket    <= decide_pass.ticket;
      fw_zero_fill <= set_bit;
      fw_seq       <= forward_seq;
      rr_ticket    <= decide_pass.ticket;
      ra_ticket    <= decide_pass.ticket;
    end
  end

  // The history slots take their words from copies of the record, which
  // keeps their 128 loads off the clear checks.
  logic [LINE_BITS-3:0] store_key;
  logic                 store_set_write;

  always_ff @(posedge clk) begin
    if (decide_request | decide_answer) begin
      record_line      <= decide_pass.addr[29:7];
      record_set_write <= tags_set;
      record_seq       <= forward_seq;
      store_key        <= decide_pass.addr[29:9];
      store_set_write  <= tags_set;
    end
  end

  // ---------------------------------------------------------------------------
  // ECC pulses, one each per access
  // ---------------------------------------------------------------------------
  // The column's syndrome is kept for a cycle and decoded again there, so
  // the pulses leave a cycle after the decision.
  logic                  counted_column;
  logic [CHECK_BITS-1:0] counted_syndrome;
  logic                  counted_tag_single;
  logic                  counted_tag_double;
  logic                  counted_single;
  logic                  counted_double;
  logic                  access_corrected;
  logic                  access_uncorrectable;
  logic                  held_corrected;
  logic                  held_uncorrectable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted_column     <= 1'b0;
      counted_tag_single <= 1'b0;
      counted_tag_double <= 1'b0;
    end else begin
      counted_column     <= ((decide_request | decide_clear) & hit) | decide_answer;
      counted_tag_single <= 1'b0;
      counted_tag_double <= 1'b0;
      if (decide_request | decide_clear) begin
        counted_tag_single <= |decide_tag_single;
        counted_tag_double <= |decide_tag_double;
      end else if (decide_valid & ((decide_pass.kind == PASS_EVICT) | (decide_pass.kind == PASS_FLUSH))) begin
        counted_tag_single <= decide_tag_single[decide_pass.way];
        counted_tag_double <= decide_tag_double[decide_pass.way];
      end
    end
  end

  always_ff @(posedge clk) begin
    counted_syndrome <= decide_answer ? decide_answer_syndrome : syndrome;
  end

  always_comb begin
    counted_single = ($countones(counted_syndrome) == 1);
    for (int index = 0; index < COLUMN_BITS; index++) begin
      if (counted_syndrome == CHECK_BITS'(hsiao_column(CHECK_BITS, index))) begin
        counted_single = 1'b1;
      end
    end
    counted_double = (counted_syndrome != '0) & ~counted_single;
  end

  assign access_corrected     = (counted_column & counted_single) | counted_tag_single;
  assign access_uncorrectable = (counted_column & counted_double) | counted_tag_double;

  // A write-back that ends in the same cycle as a decision waits one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ecc_corrected      <= 1'b0;
      ecc_uncorrectable  <= 1'b0;
      held_corrected     <= 1'b0;
      held_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected      <= access_corrected | (~access_corrected & (held_corrected | writeback_corrected));
      ecc_uncorrectable  <= access_uncorrectable | (~access_uncorrectable & (held_uncorrectable | writeback_uncorrectable));
      held_corrected     <= access_corrected & (held_corrected | writeback_corrected);
      held_uncorrectable <= access_uncorrectable & (held_uncorrectable | writeback_uncorrectable);
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign pipeline_empty = ~pass_valid & ~read_valid & ~decide_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~request_valid & request_queue_empty & ~clear_valid & clear_queue_empty
            & ~read_valid & ~decide_valid & buffer_empty & ~miss_busy & ~fill_busy
            & ~writeback_holding & ~writeback_pending & ~mq_valid
            & (maintain_state == MAINTAIN_IDLE);
    end
  end

  // Scan chains are stitched by the layout flow.
  logic unused_bits;

  assign unused_bits   = ^{scan_in, mf_entry[ENTRY_BITS-1], decide_pass.clear_seq, column_single,
                           answer_corrected, answer_single};
  assign scan_out      = '0;

endmodule
