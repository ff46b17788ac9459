// =============================================================================
// ttc_root_writeback.sv  Root write-back buffer and beat output
// =============================================================================

module ttc_root_writeback
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // victim line read by an eviction or flush pass
  input  logic                      capture_window,
  input  logic                      capture,
  input  logic [2*WORD_BITS-1:0]    capture_data,
  input  logic [8*CHECK_BITS-1:0]   capture_check,
  input  logic [ROOT_LINE_BITS-1:0] capture_line,
  output logic                      holding,
  input  logic                      claim,
  output logic                      room,

  // header
  output logic                      header_pending,
  output logic [ROOT_LINE_BITS-1:0] header_line,
  input  logic                      header_sent,

  // data
  input  logic                      mq_grant,
  output logic                      mq_data_valid,
  output logic [BEAT_BITS-1:0]      mq_data,

  // one pulse each per written-back line, at its correction
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable
);

  localparam int BEAT_INDEX_BITS = (LINE_BEATS > 1) ? $clog2(LINE_BEATS) : 1;
  localparam int LINE_DATA       = 8 * COLUMN_BITS;
  localparam int QUEUE           = WRITEBACK_ENTRIES - 1;
  localparam int QUEUE_BITS      = $clog2(QUEUE);

  logic                       load_held;
  logic                       load_announced;
  logic                       load_leave;
  logic                       syndrome_pending;
  logic                       load_free;
  logic                       queue_room;
  logic                       queue_enter;
  logic                       head_leave;
  logic                       granted;
  logic                       sending;
  logic [BEAT_INDEX_BITS-1:0] beat;
  logic                       last_beat;
  logic [QUEUE_BITS-1:0]      queue_head;
  logic [QUEUE_BITS-1:0]      queue_tail;
  logic [QUEUE_BITS-1:0]      queue_next;
  logic [QUEUE_BITS-1:0]      header_index;
  logic                       header_from_queue;
  logic                       header_from_load;

  function automatic logic [QUEUE_BITS-1:0] following(logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_BITS'(QUEUE - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Load register
  // ---------------------------------------------------------------------------
  // The register loads behind a clock gate on every eviction or flush read
  // while it is free, clean victims too, which keeps the tag check off the
  // gate's enable. A captured line is corrected whole in the register and
  // moves to the send queue, which leaves the macro outputs one load as
  // with a single victim entry.
  logic                      load_clock;
  logic [ROOT_LINE_BITS-1:0] load_line;
  logic [LINE_DATA-1:0]      load_data;
  logic [8*CHECK_BITS-1:0]   load_check;

  assign load_free = !load_held || load_leave;

  ttc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (capture_window && load_free),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_line  <= capture_line;
    load_data  <= capture_data;
    load_check <= capture_check;
  end

  // ---------------------------------------------------------------------------
  // Correction of the whole line; an uncorrectable column goes out as all ones
  // ---------------------------------------------------------------------------
  logic [7:0][CHECK_BITS-1:0]  line_syndrome;
  logic [LINE_DATA-1:0]        line_corrected;
  logic [7:0]                  column_single;
  logic [7:0]                  column_double;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [COLUMN_BITS-1:0] raw;
    logic [CHECK_BITS-1:0]  syndrome;
    logic [COLUMN_BITS-1:0] fixed;

    assign raw = load_data[column*COLUMN_BITS +: COLUMN_BITS];

    ttc_secded_syndrome #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_syndrome (
      .data     (raw),
      .check    (load_check[column*CHECK_BITS +: CHECK_BITS]),
      .syndrome (syndrome)
    );

    always_ff @(posedge clk) begin
      if (syndrome_pending) begin
        line_syndrome[column] <= syndrome;
      end
    end

    ttc_secded_correct #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_correct (
      .data         (raw),
      .syndrome     (line_syndrome[column]),
      .corrected    (fixed),
      .single_error (column_single[column]),
      .double_error (column_double[column])
    );

    assign line_corrected[column*COLUMN_BITS +: COLUMN_BITS] = column_double[column] ? '1 : fixed;
  end

  // ---------------------------------------------------------------------------
  // Load register state and ECC events
  // ---------------------------------------------------------------------------
  logic checked;
  logic check_now;

  assign check_now  = load_held && !syndrome_pending && !checked;
  assign load_leave = load_held && !syndrome_pending && queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_held         <= 1'b0;
      load_announced    <= 1'b0;
      syndrome_pending  <= 1'b0;
      checked           <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      if (capture) begin
        load_held        <= 1'b1;
        load_announced   <= header_sent && !header_from_queue && !header_from_load;
        syndrome_pending <= 1'b1;
        checked          <= 1'b0;
      end else begin
        syndrome_pending <= 1'b0;
        if (load_leave) begin
          load_held <= 1'b0;
        end
        if (check_now) begin
          checked <= 1'b1;
        end
        if (header_sent && header_from_load) begin
          load_announced <= 1'b1;
        end
      end
      ecc_corrected     <= check_now && (column_single != '0);
      ecc_uncorrectable <= check_now && (column_double != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Send queue
  // ---------------------------------------------------------------------------
  // Corrected lines wait here in capture order for their grants. Grants come
  // in header order at least two cycles apart, so each finds its line at the
  // head, and the head leaves with its last beat.
  logic [LINE_DATA-1:0]      queue_data      [QUEUE];
  logic [ROOT_LINE_BITS-1:0] queue_line      [QUEUE];
  logic [QUEUE-1:0]          queue_held;
  logic [QUEUE-1:0]          queue_announced;

  assign last_beat   = (beat == BEAT_INDEX_BITS'(LINE_BEATS - 1));
  assign head_leave  = sending && last_beat;
  assign queue_room  = !queue_held[queue_tail] || (head_leave && queue_tail == queue_head);
  assign queue_enter = load_leave;
  assign queue_next  = following(queue_head);

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_enter && queue_tail == QUEUE_BITS'(entry)) begin
        queue_data[entry] <= line_corrected;
        queue_line[entry] <= load_line;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_held[entry]      <= 1'b0;
        queue_announced[entry] <= 1'b0;
      end else begin
        if (queue_enter && queue_tail == QUEUE_BITS'(entry)) begin
          queue_held[entry]      <= 1'b1;
          queue_announced[entry] <= load_announced || (header_sent && header_from_load);
        end else if (head_leave && queue_head == QUEUE_BITS'(entry)) begin
          queue_held[entry] <= 1'b0;
        end
        if (header_sent && header_from_queue && header_index == QUEUE_BITS'(entry)) begin
          queue_announced[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_enter) begin
        queue_tail <= following(queue_tail);
      end
      if (head_leave) begin
        queue_head <= queue_next;
      end
    end
  end

  assign holding = load_held || (queue_held != '0);

  // ---------------------------------------------------------------------------
  // Headers
  // ---------------------------------------------------------------------------
  // A captured line sends its header in the capture cycle when no older line
  // is waiting to send one, so that its grant can return before the buffer
  // fills.
  always_comb begin
    header_from_queue = 1'b0;
    header_from_load  = 1'b0;
    header_index      = queue_head;
    if (queue_held[queue_head] && !queue_announced[queue_head]) begin
      header_from_queue = 1'b1;
    end else if (queue_held[queue_next] && !queue_announced[queue_next]) begin
      header_from_queue = 1'b1;
      header_index      = queue_next;
    end else if (load_held && !load_announced) begin
      header_from_load = 1'b1;
    end
  end

  assign header_pending = header_from_queue || header_from_load || capture;
  assign header_line    = header_from_queue ? queue_line[header_index]
                        : (header_from_load ? load_line : capture_line);

  // ---------------------------------------------------------------------------
  // Grant and beats
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    granted <= mq_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      beat          <= '0;
      mq_data_valid <= 1'b0;
    end else begin
      if (granted) begin
        sending <= 1'b1;
      end else if (head_leave) begin
        sending <= 1'b0;
      end
      if (sending) begin
        beat <= last_beat ? '0 : beat + 1'b1;
      end
      mq_data_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      mq_data <= queue_data[queue_head][beat*BEAT_BITS +: BEAT_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Room for a pass issued now
  // ---------------------------------------------------------------------------
  // An eviction or flush pass claims a line of the buffer when it is issued
  // and keeps the claim until its line starts to send, or until its read
  // stage when it captures nothing. The load register takes a line every
  // other cycle, so such passes are issued at least two cycles apart. The
  // count is kept in a register so that the issue sees it early.
  logic [1:0] claims;
  logic       claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claims  <= '0;
      claimed <= 1'b0;
    end else begin
      claims  <= claims + 2'(claim) - 2'(capture_window && !capture) - 2'(granted);
      claimed <= claim;
    end
  end

  assign room = (claims != 2'(WRITEBACK_ENTRIES)) && !claimed;

`ifndef SYNTHESIS
  // A random start can hold the port registers and the reset high at the
  // first edges, so the checks start after a reset seen low at six edges in
  // a row, as no_third_entry does.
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

  capture_free : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1)) capture |-> load_free);
  granted_held : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
    granted |-> (queue_held[sending && last_beat ? queue_next : queue_head]
                 && queue_announced[sending && last_beat ? queue_next : queue_head]));
`endif

endmodule
