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

  localparam int ENTRIES    = VICTIM_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Lines are loaded, corrected, announced and sent in load order, and an
  // entry is freed only at the head of that order.
  logic [8*COLUMN_BITS-1:0]   line_data   [ENTRIES];
  logic [8*CHECK_BITS-1:0]    line_check  [ENTRIES];
  logic [7:0]                 line_clean  [ENTRIES];
  logic [7:0]                 line_poison [ENTRIES];
  logic [LINE_BITS-1:0]       line_number [ENTRIES];
  logic [SEQ_BITS-1:0]        line_seq    [ENTRIES];
  logic [ENTRIES-1:0]         held;
  logic [ENTRIES-1:0]         dirty;
  logic [ENTRIES-1:0]         zero_check;
  logic [ENTRIES-1:0]         checked;
  logic [ENTRIES-1:0]         announced;
  logic [ENTRIES-1:0]         sent;

  logic [INDEX_BITS-1:0]      head;
  logic [INDEX_BITS-1:0]      tail;
  logic [INDEX_BITS-1:0]      header_index;
  logic [INDEX_BITS-1:0]      send_index;
  logic [INDEX_BITS-1:0]      second_index;
  logic                       second;
  logic                       release_head;

  function automatic logic [INDEX_BITS-1:0] following(logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] ahead(logic [INDEX_BITS-1:0] index, logic [INDEX_BITS:0] steps);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, index} + steps;
    return (sum >= (INDEX_BITS+1)'(ENTRIES)) ? INDEX_BITS'(sum - (INDEX_BITS+1)'(ENTRIES)) : INDEX_BITS'(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Correction, one beat a cycle
  // ---------------------------------------------------------------------------
  // Stage A registers the syndromes of a beat and stage B corrects it in
  // the entry, so that neither XOR tree follows the other in one cycle. The
  // beats of one line pass both stages on consecutive cycles.
  logic                                     syndrome_valid;
  logic [INDEX_BITS-1:0]                    syndrome_index;
  logic                                     syndrome_beat;
  logic                                     correct_valid;
  logic [INDEX_BITS-1:0]                    correct_index;
  logic                                     correct_beat;
  logic [LINE_COLUMNS-1:0][CHECK_BITS-1:0]  beat_syndrome;
  logic [LINE_COLUMNS-1:0][COLUMN_BITS-1:0] beat_corrected;
  logic [LINE_COLUMNS-1:0]                  beat_single;
  logic [LINE_COLUMNS-1:0]                  beat_double;
  logic                                     beat_zero;
  logic                                     first_single;
  logic                                     first_double;
  logic                                     first_zero;
  logic                                     line_single;
  logic                                     line_double;
  logic                                     line_zero;
  logic [BEAT_BITS-1:0]                     syndrome_raw;
  logic [LINE_COLUMNS*CHECK_BITS-1:0]       syndrome_check;
  logic [BEAT_BITS-1:0]                     correct_raw;
  logic [LINE_COLUMNS-1:0]                  correct_clean;
  logic [LINE_COLUMNS-1:0]                  correct_poison;

  assign syndrome_valid = held[syndrome_index] && !checked[syndrome_index]
                       && !(correct_valid && correct_index == syndrome_index && correct_beat);

  // a line is two beats at C = 4
  assign syndrome_raw   = syndrome_beat ? line_data[syndrome_index][2*BEAT_BITS-1:BEAT_BITS]
                                        : line_data[syndrome_index][BEAT_BITS-1:0];
  assign syndrome_check = syndrome_beat ? line_check[syndrome_index][8*CHECK_BITS-1:4*CHECK_BITS]
                                        : line_check[syndrome_index][4*CHECK_BITS-1:0];
  assign correct_raw    = correct_beat ? line_data[correct_index][2*BEAT_BITS-1:BEAT_BITS]
                                       : line_data[correct_index][BEAT_BITS-1:0];
  assign correct_clean  = correct_beat ? line_clean[correct_index][7:4] : line_clean[correct_index][3:0];
  assign correct_poison = correct_beat ? line_poison[correct_index][7:4] : line_poison[correct_index][3:0];

  for (genvar column = 0; column < LINE_COLUMNS; column++) begin : g_correct
    logic [COLUMN_BITS-1:0] raw;
    logic [CHECK_BITS-1:0]  syndrome;
    logic [COLUMN_BITS-1:0] fixed;
    logic                   single_error;
    logic                   double_error;

    ttc_secded_syndrome #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_syndrome (
      .data     (syndrome_raw[column*COLUMN_BITS +: COLUMN_BITS]),
      .check    (syndrome_check[column*CHECK_BITS +: CHECK_BITS]),
      .syndrome (syndrome)
    );

    always_ff @(posedge clk) begin
      beat_syndrome[column] <= syndrome;
    end

    assign raw = correct_raw[column*COLUMN_BITS +: COLUMN_BITS];

    ttc_secded_correct #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_correct (
      .data         (raw),
      .syndrome     (beat_syndrome[column]),
      .corrected    (fixed),
      .single_error (single_error),
      .double_error (double_error)
    );

    // an uncorrectable column is written back raw
    assign beat_corrected[column] = (correct_clean[column] || double_error) ? raw : fixed;
    assign beat_single[column]    = !correct_clean[column] && single_error;
    assign beat_double[column]    = correct_clean[column] ? correct_poison[column] : double_error;
  end

  assign beat_zero   = (beat_corrected == '0);
  assign line_single = first_single || (beat_single != '0);
  assign line_double = first_double || (beat_double != '0);
  assign line_zero   = first_zero && beat_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid  <= 1'b0;
      syndrome_index <= '0;
      syndrome_beat  <= 1'b0;
    end else begin
      correct_valid <= syndrome_valid;
      if (syndrome_valid) begin
        syndrome_beat <= !syndrome_beat;
        if (syndrome_beat) begin
          syndrome_index <= following(syndrome_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    correct_index <= syndrome_index;
    correct_beat  <= syndrome_beat;
    if (correct_valid && !correct_beat) begin
      first_single <= beat_single != '0;
      first_double <= beat_double != '0;
      first_zero   <= beat_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic load_here;
    logic correct_here;

    assign load_here    = load && (tail == INDEX_BITS'(entry));
    assign correct_here = correct_valid && (correct_index == INDEX_BITS'(entry));

    always_ff @(posedge clk) begin
      if (load_here) begin
        line_data[entry]   <= load_data;
        line_check[entry]  <= load_check;
        line_clean[entry]  <= load_clean;
        line_poison[entry] <= load_poison;
        line_number[entry] <= load_line;
        line_seq[entry]    <= load_seq;
        dirty[entry]       <= load_dirty;
        zero_check[entry]  <= load_zero_check;
      end else if (correct_here && correct_beat) begin
        line_data[entry][2*BEAT_BITS-1:BEAT_BITS] <= beat_corrected;
      end else if (correct_here) begin
        line_data[entry][BEAT_BITS-1:0] <= beat_corrected;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[entry]      <= 1'b0;
        checked[entry]   <= 1'b0;
        announced[entry] <= 1'b0;
        sent[entry]      <= 1'b0;
      end else begin
        if (load_here) begin
          held[entry]      <= 1'b1;
          checked[entry]   <= 1'b0;
          announced[entry] <= load_header_sent;
          sent[entry]      <= 1'b0;
        end else if (release_head && head == INDEX_BITS'(entry)) begin
          held[entry] <= 1'b0;
        end
        if (correct_here && correct_beat) begin
          checked[entry] <= 1'b1;
        end
        if (header_sent && header_index == INDEX_BITS'(entry)) begin
          announced[entry] <= 1'b1;
        end
        if (second && second_index == INDEX_BITS'(entry)) begin
          sent[entry] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order
  // ---------------------------------------------------------------------------
  // The header and the grant go to the oldest dirty line that has not had
  // them, searched from the head.
  logic [INDEX_BITS-1:0] order [ENTRIES];

  for (genvar step = 0; step < ENTRIES; step++) begin : g_order
    assign order[step] = ahead(head, (INDEX_BITS+1)'(step));
  end

  always_comb begin
    header_index = head;
    header_valid = 1'b0;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      if (held[order[step]] && dirty[order[step]] && !announced[order[step]]) begin
        header_index = order[step];
        header_valid = 1'b1;
      end
    end
  end

  assign header_line = line_number[header_index];

  always_comb begin
    send_index = head;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      if (held[order[step]] && dirty[order[step]] && !sent[order[step]]
          && !(second && second_index == order[step])) begin
        send_index = order[step];
      end
    end
  end

  assign release_head = held[head] && checked[head] && (!dirty[head] || sent[head]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (load) begin
        tail <= following(tail);
      end
      if (release_head) begin
        head <= following(head);
      end
    end
  end

  assign released_clean = release_head && !dirty[head];

  assign busy = held != '0;

  // ---------------------------------------------------------------------------
  // All-zero check and ECC events, a cycle after the second beat
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear         <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      clear         <= correct_valid && correct_beat && zero_check[correct_index] && line_zero && !line_double;
      corrected     <= correct_valid && correct_beat && line_single;
      uncorrectable <= correct_valid && correct_beat && line_double;
    end
  end

  always_ff @(posedge clk) begin
    if (correct_valid && correct_beat) begin
      clear_line <= line_number[correct_index];
      clear_seq  <= line_seq[correct_index];
    end
  end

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
    if (grant) begin
      second_index <= send_index;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      data <= line_data[second_index][BEAT_BITS +: BEAT_BITS];
    end else begin
      data <= line_data[send_index][BEAT_BITS-1:0];
    end
  end

`ifndef SYNTHESIS
  load_free : assert property (@(posedge clk) disable iff (!rst_n) load |-> !held[tail]);

  // a granted line has had its first beat corrected, and its second beat
  // is corrected by the time it leaves
  granted_corrected : assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> (held[send_index] && dirty[send_index] && announced[send_index]
               && (checked[send_index] || (correct_valid && correct_index == send_index && correct_beat))));
`endif

endmodule
