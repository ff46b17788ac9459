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

  // one pulse each per written-back line
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable
);

  localparam int BEAT_INDEX_BITS = (LINE_BEATS > 1) ? $clog2(LINE_BEATS) : 1;
  localparam int ENTRIES         = WRITEBACK_ENTRIES;
  localparam int INDEX_BITS      = $clog2(ENTRIES);

  logic [COLUMN_BITS-1:0]     line_data   [ENTRIES][8];
  logic [CHECK_BITS-1:0]      line_check  [ENTRIES][8];
  logic [ROOT_LINE_BITS-1:0]  line_number [ENTRIES];
  logic [ENTRIES-1:0]         held;
  logic [ENTRIES-1:0]         announced;
  logic [INDEX_BITS-1:0]      head;
  logic [INDEX_BITS-1:0]      tail;
  logic [INDEX_BITS-1:0]      send_entry;
  logic [INDEX_BITS-1:0]      next_entry;
  logic [INDEX_BITS-1:0]      oldest_unsent;
  logic                       tail_free;
  logic                       granted;
  logic                       sending;
  logic [BEAT_INDEX_BITS-1:0] beat;
  logic                       last_beat;
  logic                       seen_corrected;
  logic                       seen_uncorrectable;

  function automatic logic [INDEX_BITS-1:0] following(logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  // Lines are kept in capture order. The entry at the tail loads behind a
  // clock gate on every eviction or flush read while it is free, clean
  // victims too, which keeps the tag check off the gate's enable. It is free
  // in the cycle in which its last beat leaves.
  assign last_beat = (beat == BEAT_INDEX_BITS'(LINE_BEATS - 1));
  assign tail_free = !held[tail] || (sending && last_beat && send_entry == tail);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic line_clock;

    ttc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (capture_window && tail_free && tail == INDEX_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (line_clock)
    );

    logic [ROOT_LINE_BITS-1:0] number;
    logic [2*WORD_BITS-1:0]    data;
    logic [8*CHECK_BITS-1:0]   check;

    always_ff @(posedge line_clock) begin
      number <= capture_line;
      data   <= capture_data;
      check  <= capture_check;
    end

    assign line_number[entry] = number;
    for (genvar column = 0; column < 8; column++) begin : g_column
      assign line_data[entry][column]  = data[COLUMN_BITS*column +: COLUMN_BITS];
      assign line_check[entry][column] = check[CHECK_BITS*column +: CHECK_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Headers
  // ---------------------------------------------------------------------------
  // A captured line sends its header in the capture cycle when no older line
  // is waiting to send one, so that its grant can return before the buffer
  // fills.
  always_comb begin
    oldest_unsent = tail;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      logic [INDEX_BITS-1:0] index;
      index = head;
      for (int count = 0; count < step; count++) begin
        index = following(index);
      end
      if (held[index] && !announced[index]) begin
        oldest_unsent = index;
      end
    end
  end

  assign header_pending = (held & ~announced) != '0 || capture;
  assign header_line    = ((held & ~announced) != '0) ? line_number[oldest_unsent] : capture_line;

  // ---------------------------------------------------------------------------
  // Beat correction; an uncorrectable column goes out as all ones
  // ---------------------------------------------------------------------------
  // The syndromes of each beat are found a cycle ahead, those of the first
  // beat while the line waits for its grant.
  logic [BEAT_INDEX_BITS-1:0] next_beat;
  logic [LINE_COLUMNS-1:0]    lane_single;
  logic [LINE_COLUMNS-1:0]    lane_double;
  logic [BEAT_BITS-1:0]       beat_data;

  assign next_beat  = (sending & ~last_beat) ? beat + 1'b1 : '0;
  assign next_entry = (sending & ~last_beat) ? send_entry
                    : (sending ? following(send_entry) : head);

  for (genvar lane = 0; lane < LINE_COLUMNS; lane++) begin : g_lane
    logic [2:0]             column;
    logic [2:0]             next_column;
    logic [CHECK_BITS-1:0]  next_syndrome;
    logic [CHECK_BITS-1:0]  syndrome;
    logic [COLUMN_BITS-1:0] corrected;

    if (LINE_BEATS > 1) begin : g_column
      assign column = 3'(lane) + 3'(LINE_COLUMNS * beat);
    end else begin : g_column
      assign column = 3'(lane);
    end

    assign next_column = 3'(lane) + 3'(LINE_COLUMNS * next_beat);

    ttc_secded_syndrome #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_syndrome (
      .data     (line_data[next_entry][next_column]),
      .check    (line_check[next_entry][next_column]),
      .syndrome (next_syndrome)
    );

    always_ff @(posedge clk) begin
      syndrome <= next_syndrome;
    end

    ttc_secded_correct #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_correct (
      .data         (line_data[send_entry][column]),
      .syndrome     (syndrome),
      .corrected    (corrected),
      .single_error (lane_single[lane]),
      .double_error (lane_double[lane])
    );

    assign beat_data[COLUMN_BITS*lane +: COLUMN_BITS] = lane_double[lane] ? '1 : corrected;
  end

  // ---------------------------------------------------------------------------
  // Grant and beats
  // ---------------------------------------------------------------------------
  // Grants arrive in header order, at least two cycles apart, so the next
  // line starts in the cycle after the last beat of the one before.
  always_ff @(posedge clk) begin
    granted <= mq_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head               <= '0;
      tail               <= '0;
      held               <= '0;
      announced          <= '0;
      sending            <= 1'b0;
      send_entry         <= '0;
      beat               <= '0;
      mq_data_valid      <= 1'b0;
      seen_corrected     <= 1'b0;
      seen_uncorrectable <= 1'b0;
      ecc_corrected      <= 1'b0;
      ecc_uncorrectable  <= 1'b0;
    end else begin
      if (header_sent && (held & ~announced) != '0) begin
        announced[oldest_unsent] <= 1'b1;
      end

      if (sending & last_beat) begin
        held[send_entry] <= 1'b0;
        head             <= following(head);
      end

      if (capture && tail_free) begin
        held[tail]      <= 1'b1;
        announced[tail] <= header_sent && (held & ~announced) == '0;
        tail            <= following(tail);
      end

      if (granted) begin
        sending    <= 1'b1;
        send_entry <= next_entry;
      end else if (sending & last_beat) begin
        sending <= 1'b0;
      end

      if (sending) begin
        beat <= last_beat ? '0 : beat + 1'b1;
      end

      mq_data_valid <= sending;

      if (sending & last_beat) begin
        seen_corrected     <= 1'b0;
        seen_uncorrectable <= 1'b0;
      end else if (sending) begin
        seen_corrected     <= seen_corrected | (|lane_single);
        seen_uncorrectable <= seen_uncorrectable | (|lane_double);
      end

      ecc_corrected     <= sending & last_beat & (seen_corrected | (|lane_single));
      ecc_uncorrectable <= sending & last_beat & (seen_uncorrectable | (|lane_double));
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      mq_data <= beat_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Room for a pass issued now
  // ---------------------------------------------------------------------------
  // An eviction or flush pass claims an entry when it is issued and keeps
  // the claim until its line starts to send, or until its read stage when it
  // captures nothing. A pass issued now captures two cycles later, when a
  // line whose beats have started is free. The count is kept in a register
  // so that the issue sees it early.
  logic [1:0] claims;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claims <= '0;
    end else begin
      claims <= claims + 2'(claim) - 2'(capture_window && !capture) - 2'(granted);
    end
  end

  assign room = claims != 2'(ENTRIES);

  assign holding = held != '0;

`ifndef SYNTHESIS
  capture_free : assert property (@(posedge clk) disable iff (!rst_n) capture |-> tail_free);
  granted_held : assert property (@(posedge clk) disable iff (!rst_n) granted |-> held[next_entry] && announced[next_entry]);
`endif

endmodule
