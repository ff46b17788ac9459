// =============================================================================
// ttc_ingress.sv  Request channel, reorder buffer and acknowledge slots
// =============================================================================

module ttc_ingress
  import ttc_pkg::*;
#(
  parameter int SOURCES = BANKS + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                accept_enable,

  // front end
  input  logic                                fe_req_valid,
  output logic                                fe_req_ready,
  input  logic [ADDR_BITS-1:0]                fe_req_addr,
  input  logic [ID_BITS-1:0]                  fe_req_id,
  input  logic                                fe_req_write,
  input  logic [3:0]                          fe_req_tags,

  output logic                                fe_rsp_valid,
  input  logic                                fe_rsp_ready,
  output logic [ID_BITS-1:0]                  fe_rsp_id,
  output logic [3:0]                          fe_rsp_tags,
  output logic                                fe_rsp_error,

  output logic                                fe_ack_valid,
  input  logic                                fe_ack_ready,
  output logic [ID_BITS-1:0]                  fe_ack_id,

  // request toward the root
  output logic                                rq_valid,
  output logic                                rq_write,
  output logic [ADDR_BITS-1:0]                rq_addr,
  output logic [3:0]                          rq_tags,
  output logic [TICKET_BITS-1:0]              rq_ticket,
  input  logic                                rq_credit,

  // read responses and write acknowledges, banks first and the root last
  input  logic [SOURCES-1:0]                  response_valid,
  input  logic [SOURCES-1:0][TICKET_BITS-1:0] response_ticket,
  input  logic [SOURCES-1:0][3:0]             response_tags,
  input  logic [SOURCES-1:0]                  response_error,
  input  logic [SOURCES-1:0]                  ack_valid,
  input  logic [SOURCES-1:0][TICKET_BITS-1:0] ack_ticket,

  // a read forwarded by the root whose response must have error 1
  input  logic                                forward_mark,
  input  logic [TICKET_BITS-1:0]              forward_ticket,

  output logic                                idle
);

  localparam int ENTRIES     = 1 << TICKET_BITS;   // reorder buffer
  localparam int SLOTS       = ENTRIES / 2;        // write acknowledge slots
  localparam int SLOT_BITS   = TICKET_BITS - 1;
  localparam int CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);
  localparam int ACK_QUEUE   = 4;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                     request_valid;
  logic                     request_offered;
  logic                     request_read;
  logic                     ready_next;
  logic [ID_BITS-1:0]       rq_id;

  logic [TICKET_BITS:0]     rob_tail;
  logic [TICKET_BITS:0]     rob_head;
  logic [TICKET_BITS:0]     rob_head_next;
  logic [ID_BITS-1:0]       head_id;
  logic [ID_BITS-1:0]       next_id;
  logic                     head_moved;
  logic [TICKET_BITS:0]     rob_used;
  logic [ENTRIES-1:0]       rob_toggle;
  logic [ID_BITS-1:0]       rob_id     [ENTRIES];
  logic [3:0]               rob_tags   [ENTRIES];
  logic                     rob_error  [ENTRIES];
  logic [ENTRIES-1:0]       rob_write;
  logic [3:0]               rob_write_tags  [ENTRIES];
  logic                     rob_write_error [ENTRIES];
  logic [ENTRIES-1:0]       rob_marked;
  logic                     mark_valid;
  logic [TICKET_BITS-1:0]   mark_ticket;
  logic [TICKET_BITS-1:0]   head_index;
  logic                     head_done;
  logic                     response_load;

  logic [SOURCES-1:0]                  arrive_valid;
  logic [SOURCES-1:0][TICKET_BITS-1:0] arrive_ticket;
  logic [SOURCES-1:0][3:0]             arrive_tags;
  logic [SOURCES-1:0]                  arrive_error;
  logic [SOURCES-1:0]                  bypass_match;
  logic                                bypass_hit;
  logic [3:0]                          bypass_tags;
  logic                                bypass_error;

  logic [SLOTS-1:0]         slot_free;
  logic [SLOT_BITS:0]       slot_free_count;
  logic [SLOT_BITS:0]       slot_available;
  logic [SLOT_BITS-1:0]     slot_next;
  logic                     slot_next_valid;
  logic [SLOTS-1:0]         slot_open;
  logic [SLOT_BITS-1:0]     slot_candidate;
  logic                     slot_allocate;
  logic [ID_BITS-1:0]       slot_id [SLOTS];

  logic [SOURCES-1:0]                ack_in_valid;
  logic [SOURCES-1:0][SLOT_BITS-1:0] ack_in_slot;
  logic [SOURCES-1:0]                place_valid;
  logic [SOURCES-1:0][SLOT_BITS-1:0] place_slot;
  logic [SOURCES-1:0][SLOT_BITS-1:0] place_position;
  logic [SLOT_BITS:0]       place_count;
  logic [SLOT_BITS:0]       order_claim;
  logic [SLOT_BITS:0]       order_tail;
  logic [SLOT_BITS:0]       order_head;
  logic [SLOT_BITS:0]       order_count;
  logic [SLOT_BITS-1:0]     order_slot [SLOTS];
  logic [SLOT_BITS-1:0]     order_position [SOURCES];
  logic [SLOTS-1:0]         order_write;
  logic [SLOT_BITS-1:0]     order_write_slot [SLOTS];
  logic [SLOT_BITS:0]       order_pushes;
  logic                     pick_issue;
  logic                     pick_valid;
  logic [SLOT_BITS-1:0]     pick_slot;
  logic [ID_BITS-1:0]       ack_queue_id [ACK_QUEUE];
  logic [$clog2(ACK_QUEUE):0] ack_queue_head;
  logic [$clog2(ACK_QUEUE):0] ack_queue_tail;
  logic [$clog2(ACK_QUEUE):0] ack_queue_count;
  logic                     ack_queue_pop;

  logic [CREDIT_BITS-1:0]   credit_count;
  logic [CREDIT_BITS-1:0]   credit_next;
  logic                     credit_return;

  // Index of the lowest set bit, searched in groups of eight
  function automatic logic [SLOT_BITS-1:0] lowest_index(logic [SLOTS-1:0] bits);
    logic [SLOTS/8-1:0] group_any;
    logic [2:0]         group_low [SLOTS/8];
    logic [2:0]         group;
    for (int index = 0; index < SLOTS / 8; index++) begin
      group_any[index] = |bits[8*index +: 8];
      group_low[index] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (bits[8*index + bit_index]) begin
          group_low[index] = 3'(bit_index);
        end
      end
    end
    group = '0;
    for (int index = SLOTS / 8 - 1; index >= 0; index--) begin
      if (group_any[index]) begin
        group = 3'(index);
      end
    end
    return {group, group_low[group]};
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress register, edge 0
  // ---------------------------------------------------------------------------
  // Every fe_req port meets its register alone, and the register loads in
  // every cycle. request_offered keeps the ready that the front end saw, so
  // the transfer is decided after the edge, and the ticket is chosen there
  // from the reorder-buffer tail and the next acknowledge slot.
  always_ff @(posedge clk) begin
    request_valid <= fe_req_valid;
    rq_write      <= fe_req_write;
    rq_addr       <= fe_req_addr;
    rq_tags       <= fe_req_tags;
    rq_id         <= fe_req_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_offered <= 1'b0;
    end else begin
      request_offered <= fe_req_ready;
    end
  end

  assign rq_valid     = request_valid & request_offered;
  assign request_read = rq_valid & !rq_write;
  assign rq_ticket    = rq_write ? {1'b0, slot_next} : rob_tail[TICKET_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Request credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count  <= CREDIT_BITS'(REQUEST_CREDITS);
    end else begin
      credit_return <= rq_credit;
      credit_count  <= credit_next;
    end
  end

  assign credit_next = credit_count - CREDIT_BITS'(rq_valid) + CREDIT_BITS'(credit_return);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // fe_req_ready is a register, so it is computed a cycle ahead and reserves
  // one credit, entry and slot for an acceptance in the current cycle. The
  // read in the ingress register takes its entry at this edge.
  assign rob_used       = rob_tail + (TICKET_BITS + 1)'(request_read) - rob_head;
  assign slot_allocate  = rq_valid & rq_write;
  assign slot_available = slot_free_count - (SLOT_BITS + 1)'(slot_allocate);

  assign ready_next = accept_enable
                    & (credit_next > CREDIT_BITS'(fe_req_ready))
                    & ((rob_used + (TICKET_BITS + 1)'(fe_req_ready)) < (TICKET_BITS + 1)'(ENTRIES))
                    & (slot_available > (SLOT_BITS + 1)'(fe_req_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_req_ready <= 1'b0;
    end else begin
      fe_req_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer allocation
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_tail <= '0;
    end else if (request_read) begin
      rob_tail <= rob_tail + 1'b1;
    end
  end

  // The ID registers of each entry are clock-gated, since each is written
  // only once per request.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_rob_id
    logic               id_clk;
    logic [ID_BITS-1:0] id;

    ttc_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (request_read && rob_tail[TICKET_BITS-1:0] == TICKET_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id <= rq_id;
    end

    assign rob_id[entry] = id;
  end

  // ---------------------------------------------------------------------------
  // Response arrival, edge 10
  // ---------------------------------------------------------------------------
  // Responses are registered as they arrive and written into the reorder
  // buffer a cycle later. The decode to every entry had missed the clock
  // after the wire from the far banks. A response for the head passes the
  // buffer (see the response register), so the hit latency is unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_ticket <= response_ticket;
    arrive_tags   <= response_tags;
    arrive_error  <= response_error;
  end

  // Error marks of forwarded reads. A mark reaches its entry at edge 6, long
  // before the bank's response can arrive, and the entry's allocation clears
  // it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= forward_mark;
    end
  end

  always_ff @(posedge clk) begin
    mark_ticket <= forward_ticket;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (request_read && rob_tail[TICKET_BITS-1:0] == TICKET_BITS'(entry)) begin
        rob_marked[entry] <= 1'b0;
      end else if (mark_valid && mark_ticket == TICKET_BITS'(entry)) begin
        rob_marked[entry] <= 1'b1;
      end
    end
  end

  // Reorder buffer write
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rob_write[entry]       = 1'b0;
      rob_write_tags[entry]  = '0;
      rob_write_error[entry] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (arrive_valid[source] && arrive_ticket[source] == TICKET_BITS'(entry)) begin
          rob_write[entry]       = 1'b1;
          rob_write_tags[entry]  = rob_write_tags[entry] | arrive_tags[source];
          rob_write_error[entry] = rob_write_error[entry] | arrive_error[source];
        end
      end
      rob_write_error[entry] = rob_write_error[entry] | rob_marked[entry];
    end
  end

  // An entry is complete when its toggle differs from the lap bit of the
  // pointer that reaches it, so a pop never has to clear the entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_toggle <= '0;
    end else begin
      rob_toggle <= rob_toggle ^ rob_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rob_write[entry]) begin
        rob_tags[entry]  <= rob_write_tags[entry];
        rob_error[entry] <= rob_write_error[entry];
      end
    end
  end

`ifndef SYNTHESIS
  // A mark that reaches its entry in the cycle of the bank's response, or
  // later, is lost, and the read leaves with error 0. The check fails on a
  // mark for an entry that is not outstanding or that a response has
  // already written. It waits for a reset seen low at six edges in a row, as
  // the write-back station's does, because a random start can hold a short
  // pulse in the reset distribution.
  localparam int unsigned RESET_SEEN_EDGES = 6;

  logic                 reset_seen;
  int unsigned          reset_low_edges;
  logic [ENTRIES-1:0]   answered;
  logic [TICKET_BITS:0] mark_distance;
  logic                 mark_outstanding;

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

  // Entries written since their allocation
  always @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst_n !== 1'b1) begin
        answered[entry] <= 1'b0;
      end else if (request_read && rob_tail[TICKET_BITS-1:0] == TICKET_BITS'(entry)) begin
        answered[entry] <= 1'b0;
      end else if (rob_write[entry]) begin
        answered[entry] <= 1'b1;
      end
    end
  end

  assign mark_distance    = {1'b0, mark_ticket - head_index};
  assign mark_outstanding = mark_distance < (rob_tail - rob_head);

  mark_before_response : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
                                          !(mark_valid && (!mark_outstanding || answered[mark_ticket] || rob_write[mark_ticket])));
`endif

  // ---------------------------------------------------------------------------
  // Response register, edge 11
  // ---------------------------------------------------------------------------
  // The head is taken from an arrival register when its response arrived at
  // edge 10, and from the entry registers once it has been written. A ticket
  // is outstanding once at a time, so an arrival that matches the head's
  // index is the head's own response.
  assign head_index = rob_head[TICKET_BITS-1:0];

  always_comb begin
    bypass_tags  = '0;
    bypass_error = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      bypass_match[source] = arrive_valid[source] & (arrive_ticket[source] == head_index);
      if (bypass_match[source]) begin
        bypass_tags  = bypass_tags | arrive_tags[source];
        bypass_error = bypass_error | arrive_error[source];
      end
    end
  end

  assign bypass_hit    = |bypass_match;
  assign head_done     = (rob_toggle[head_index] ^ rob_head[TICKET_BITS]) | bypass_hit;
  assign response_load = head_done & (!fe_rsp_valid | fe_rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_rsp_valid  <= 1'b0;
      rob_head      <= '0;
      rob_head_next <= (TICKET_BITS + 1)'(1);
    end else if (response_load) begin
      fe_rsp_valid  <= 1'b1;
      rob_head      <= rob_head_next;
      rob_head_next <= rob_head_next + 1'b1;
    end else if (fe_rsp_ready) begin
      fe_rsp_valid <= 1'b0;
    end
  end

  // The ID is written at edge 1, long before its response, so the IDs of the
  // head and of the entry after it are read a cycle early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_moved <= 1'b0;
    end else begin
      head_moved <= response_load;
    end
  end

  always_ff @(posedge clk) begin
    head_id <= rob_id[head_index];
    next_id <= rob_id[rob_head_next[TICKET_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      fe_rsp_id    <= head_moved ? next_id : head_id;
      fe_rsp_tags  <= bypass_hit ? bypass_tags : rob_tags[head_index];
      fe_rsp_error <= bypass_hit ? (bypass_error | rob_marked[head_index]) : rob_error[head_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge slot allocation
  // ---------------------------------------------------------------------------
  // slot_next is the slot that the write in the ingress register takes. The
  // candidate that replaces it skips slot_next.
  always_comb begin
    slot_open = slot_free;
    if (slot_next_valid) begin
      slot_open[slot_next] = 1'b0;
    end
  end

  assign slot_candidate = lowest_index(slot_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_next       <= '0;
      slot_next_valid <= 1'b0;
    end else if (slot_allocate || !slot_next_valid) begin
      slot_next       <= slot_candidate;
      slot_next_valid <= |slot_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free       <= '1;
      slot_free_count <= (SLOT_BITS + 1)'(SLOTS);
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_allocate && slot_next == SLOT_BITS'(slot)) begin
          slot_free[slot] <= 1'b0;
        end else if (pick_valid && pick_slot == SLOT_BITS'(slot)) begin
          slot_free[slot] <= 1'b1;
        end
      end
      slot_free_count <= slot_free_count - (SLOT_BITS + 1)'(slot_allocate) + (SLOT_BITS + 1)'(pick_valid);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_id
    logic               id_clk;
    logic [ID_BITS-1:0] id;

    ttc_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (slot_allocate && slot_next == SLOT_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id <= rq_id;
    end

    assign slot_id[slot] = id;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge order
  // ---------------------------------------------------------------------------
  // Acknowledges are registered as they arrive, given their places in the
  // order queue a cycle later, and written there in the cycle after that.
  // Up to five arrive in a cycle and take their places lowest source first.
  // At most one per slot is outstanding, so the queue of SLOTS entries never
  // overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= '0;
    end else begin
      ack_in_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      ack_in_slot[source] <= ack_ticket[source][SLOT_BITS-1:0];
    end
  end

  // Places
  always_comb begin
    order_pushes = '0;
    for (int source = 0; source < SOURCES; source++) begin
      order_position[source] = order_claim[SLOT_BITS-1:0] + order_pushes[SLOT_BITS-1:0];
      order_pushes           = order_pushes + (SLOT_BITS + 1)'(ack_in_valid[source]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_claim <= '0;
      place_valid <= '0;
      place_count <= '0;
    end else begin
      order_claim <= order_claim + order_pushes;
      place_valid <= ack_in_valid;
      place_count <= order_pushes;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      place_slot[source]     <= ack_in_slot[source];
      place_position[source] <= order_position[source];
    end
  end

  // Order queue
  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      order_write[entry]      = 1'b0;
      order_write_slot[entry] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (place_valid[source] && place_position[source] == SLOT_BITS'(entry)) begin
          order_write[entry]      = 1'b1;
          order_write_slot[entry] = order_write_slot[entry] | place_slot[source];
        end
      end
    end
  end

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_order
    logic                 order_clk;
    logic [SLOT_BITS-1:0] slot;

    ttc_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      slot <= order_write_slot[entry];
    end

    assign order_slot[entry] = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
    end else begin
      order_tail <= order_tail + place_count;
    end
  end

  // Pick
  // The slot at the head is read into a register, and its ID is read in the
  // next cycle. A pick is made only while the acknowledge queue has room for
  // it and for the one in the pick register.
  assign order_count = order_tail - order_head;
  assign pick_issue  = (order_count != '0)
                     & ((ack_queue_count + ($clog2(ACK_QUEUE) + 1)'(pick_valid)) < ($clog2(ACK_QUEUE) + 1)'(ACK_QUEUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_issue;
      if (pick_issue) begin
        order_head <= order_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_issue) begin
      pick_slot <= order_slot[order_head[SLOT_BITS-1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge queue and register
  // ---------------------------------------------------------------------------
  // The slot is released when its ID enters this queue, so fe_ack_ready only
  // steers the queue and the output register.
  assign ack_queue_pop = (ack_queue_count != '0) & (!fe_ack_valid | fe_ack_ready);

  // Pointers carry a lap bit, so fe_ack_ready only advances the head.
  assign ack_queue_count = ack_queue_tail - ack_queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_queue_head <= '0;
      ack_queue_tail <= '0;
    end else begin
      if (pick_valid) begin
        ack_queue_tail <= ack_queue_tail + 1'b1;
      end
      if (ack_queue_pop) begin
        ack_queue_head <= ack_queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      ack_queue_id[ack_queue_tail[$clog2(ACK_QUEUE)-1:0]] <= slot_id[pick_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_ack_valid <= 1'b0;
    end else if (ack_queue_pop) begin
      fe_ack_valid <= 1'b1;
    end else if (fe_ack_ready) begin
      fe_ack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_queue_pop) begin
      fe_ack_id <= ack_queue_id[ack_queue_head[$clog2(ACK_QUEUE)-1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !rq_valid
            & (rob_tail == rob_head)
            & (slot_free_count == (SLOT_BITS + 1)'(SLOTS))
            & (ack_queue_count == '0)
            & !fe_ack_valid
            & !fe_rsp_valid;
    end
  end

endmodule
