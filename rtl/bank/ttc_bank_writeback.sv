// =============================================================================
// ttc_bank_writeback.sv  Victim line buffer, correction and write-back beats
// =============================================================================

module ttc_bank_writeback
  import ttc_pkg::*;
  import ttc_bank_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // victim read-out
  input  logic                            load,
  input  logic [8*COLUMN_BITS-1:0]        load_data,
  input  logic [8*CHECK_BITS-1:0]         load_check,
  input  logic [7:0]                      load_clean,
  input  logic [7:0]                      load_poison,
  input  logic [LINE_BITS-1:0]            load_line,
  input  logic                            load_dirty,
  input  logic                            load_zero_check,
  input  logic                            load_header_sent,
  input  logic [SEQ_BITS-1:0]             load_seq,
  output logic                            busy,
  output logic                            released_clean,

  // write-back header of the oldest line that has not sent one
  output logic                            header_valid,
  output logic [LINE_BITS-1:0]            header_line,
  input  logic                            header_sent,

  // all-zero victim
  output logic                            clear,
  output logic [LINE_BITS-1:0]            clear_line,
  output logic [SEQ_BITS-1:0]             clear_seq,

  // ECC events of the read-out
  output logic                            corrected,
  output logic                            uncorrectable,

  // write-back data
  input  logic                            grant,
  output logic                            data_valid,
  output logic [BEAT_BITS-1:0]            data
);

  localparam int LINE_DATA  = 8 * COLUMN_BITS;
  localparam int QUEUE      = VICTIM_ENTRIES - 1;
  localparam int QUEUE_BITS = $clog2(QUEUE);

  // ---------------------------------------------------------------------------
  // Load register
  // ---------------------------------------------------------------------------
  // A victim is corrected whole in the load register, with the syndromes of
  // all eight columns registered a cycle after the load, and then moves to
  // the send queue. The register is free again two cycles after a load, so
  // the buffer takes a line every 2 cycles without a wide read mux.
  logic [LINE_DATA-1:0]       load_register;
  logic [8*CHECK_BITS-1:0]    load_register_check;
  logic [7:0]                 load_register_clean;
  logic [7:0]                 load_register_poison;
  logic [LINE_BITS-1:0]       load_register_line;
  logic [SEQ_BITS-1:0]        load_register_seq;
  logic                       load_held;
  logic                       load_dirty_held;
  logic                       load_zero_held;
  logic                       load_announced;
  logic                       syndrome_pending;
  logic                       load_checked;
  logic                       load_leave;
  logic                       queue_room;
  logic [QUEUE_BITS-1:0]      header_index;
  logic                       header_from_load;

  always_ff @(posedge clk) begin
    if (load) begin
      load_register        <= load_data;
      load_register_check  <= load_check;
      load_register_clean  <= load_clean;
      load_register_poison <= load_poison;
      load_register_line   <= load_line;
      load_register_seq    <= load_seq;
      load_dirty_held      <= load_dirty;
      load_zero_held       <= load_zero_check;
    end
  end

  // ---------------------------------------------------------------------------
  // Correction of the whole line
  // ---------------------------------------------------------------------------
  logic [7:0][CHECK_BITS-1:0]  line_syndrome;
  logic [7:0][COLUMN_BITS-1:0] line_corrected;
  logic [7:0]                  column_single;
  logic [7:0]                  column_double;
  logic                        line_zero;

  for (genvar column = 0; column < 8; column++) begin : g_correct
    logic [COLUMN_BITS-1:0] raw;
    logic [CHECK_BITS-1:0]  syndrome;
    logic [COLUMN_BITS-1:0] fixed;
    logic                   single_error;
    logic                   double_error;

    assign raw = load_register[column*COLUMN_BITS +: COLUMN_BITS];

    ttc_secded_syndrome #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_syndrome (
      .data     (raw),
      .check    (load_register_check[column*CHECK_BITS +: CHECK_BITS]),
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
      .single_error (single_error),
      .double_error (double_error)
    );

    // an uncorrectable column is written back raw
    assign line_corrected[column] = (load_register_clean[column] || double_error) ? raw : fixed;
    assign column_single[column]  = !load_register_clean[column] && single_error;
    assign column_double[column]  = load_register_clean[column] ? load_register_poison[column] : double_error;
  end

  assign line_zero = (line_corrected == '0);

  // ---------------------------------------------------------------------------
  // Load register state
  // ---------------------------------------------------------------------------
  // A clean line leaves once it is checked. A dirty line leaves for the send
  // queue when a queue entry is free or frees in this cycle.
  assign load_leave = load_held && !syndrome_pending && (!load_dirty_held || queue_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_held        <= 1'b0;
      syndrome_pending <= 1'b0;
      load_checked     <= 1'b0;
      load_announced   <= 1'b0;
    end else begin
      if (load) begin
        load_held        <= 1'b1;
        syndrome_pending <= 1'b1;
        load_checked     <= 1'b0;
        load_announced   <= load_header_sent;
      end else begin
        syndrome_pending <= 1'b0;
        if (load_leave) begin
          load_held <= 1'b0;
        end
        if (load_held && !syndrome_pending) begin
          load_checked <= 1'b1;
        end
        if (header_sent && header_from_load) begin
          load_announced <= 1'b1;
        end
      end
    end
  end

  assign released_clean = load_leave && !load_dirty_held;

  // ---------------------------------------------------------------------------
  // All-zero check and ECC events, a cycle after the correction
  // ---------------------------------------------------------------------------
  logic check_now;

  assign check_now = load_held && !syndrome_pending && !load_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear         <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      clear         <= check_now && load_zero_held && line_zero && (column_double == '0);
      corrected     <= check_now && (column_single != '0);
      uncorrectable <= check_now && (column_double != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (check_now) begin
      clear_line <= load_register_line;
      clear_seq  <= load_register_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Send queue
  // ---------------------------------------------------------------------------
  // Corrected dirty lines wait here in load order for their grants. A grant
  // is always for the head, because grants come in header order at least 2
  // cycles apart and the head leaves with its second beat.
  logic [LINE_DATA-1:0]   queue_data      [QUEUE];
  logic [LINE_BITS-1:0]   queue_line      [QUEUE];
  logic [QUEUE-1:0]       queue_held;
  logic [QUEUE-1:0]       queue_announced;
  logic [QUEUE_BITS-1:0]  queue_head;
  logic [QUEUE_BITS-1:0]  queue_tail;
  logic [QUEUE_BITS-1:0]  queue_next;
  logic                   queue_enter;
  logic                   second;
  logic                   head_leave;

  function automatic logic [QUEUE_BITS-1:0] following(logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_BITS'(QUEUE - 1)) ? '0 : index + 1'b1;
  endfunction

  assign head_leave  = second;
  assign queue_room  = !queue_held[queue_tail] || (head_leave && queue_tail == queue_head);
  assign queue_enter = load_leave && load_dirty_held;
  assign queue_next  = following(queue_head);

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_enter && queue_tail == QUEUE_BITS'(entry)) begin
        queue_data[entry] <= line_corrected;
        queue_line[entry] <= load_register_line;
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
        if (header_sent && !header_from_load && header_index == QUEUE_BITS'(entry)) begin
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

  assign busy = load_held || (queue_held != '0);

  // ---------------------------------------------------------------------------
  // Header of the oldest dirty line that has not sent one
  // ---------------------------------------------------------------------------
  // The queue holds older lines than the load register.
  always_comb begin
    header_valid     = 1'b0;
    header_from_load = 1'b0;
    header_index     = queue_head;
    if (queue_held[queue_head] && !queue_announced[queue_head]) begin
      header_valid = 1'b1;
    end else if (queue_held[queue_next] && !queue_announced[queue_next]) begin
      header_valid = 1'b1;
      header_index = queue_next;
    end else if (load_held && load_dirty_held && !load_announced) begin
      header_valid     = 1'b1;
      header_from_load = 1'b1;
    end
  end

  assign header_line = header_from_load ? load_register_line : queue_line[header_index];

  // ---------------------------------------------------------------------------
  // Write-back beats
  // ---------------------------------------------------------------------------
  // The first beat leaves in the cycle after the grant reaches the port
  // register, and the DRAM port counts on that fixed delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second     <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      second     <= grant;
      data_valid <= grant || second;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      data <= queue_data[queue_head][BEAT_BITS +: BEAT_BITS];
    end else begin
      data <= queue_data[queue_head][BEAT_BITS-1:0];
    end
  end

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

  load_free : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1)) load |-> (!load_held || load_leave));

  // a grant finds its line corrected at the head of the send queue
  granted_at_head : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
    grant |-> (queue_held[queue_head] && queue_announced[queue_head] && !second));
`endif

endmodule
