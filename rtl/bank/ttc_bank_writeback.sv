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
  input  logic [SEQ_BITS-1:0]             load_seq,
  output logic                            busy,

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

  localparam int BEAT_INDEX_BITS = (LINE_BEATS > 1) ? $clog2(LINE_BEATS) : 1;

  logic [8*COLUMN_BITS-1:0]   line_data;
  logic [8*CHECK_BITS-1:0]    line_check;
  logic [7:0]                 line_clean;
  logic [7:0]                 line_poison;
  logic                       dirty;
  logic                       zero_check;
  logic                       correcting;
  logic                       checking;
  logic [BEAT_INDEX_BITS-1:0] correct_beat;
  logic                       all_zero;

  assign all_zero = (line_data == '0);
  logic                       any_corrected;
  logic                       any_uncorrectable;
  logic                       granted;
  logic                       sending;
  logic [BEAT_INDEX_BITS-1:0] send_beat;
  logic                       correct_last;
  logic                       send_last;

  // ---------------------------------------------------------------------------
  // Correction, C columns in two cycles
  // ---------------------------------------------------------------------------
  // The syndromes of a beat are registered before its correction, so that
  // neither XOR tree follows the other in one cycle.
  logic                                     syndrome_ready;
  logic [BEAT_INDEX_BITS-1:0]               correct_place;
  logic [BEAT_INDEX_BITS-1:0]               send_place;

  // a line of one beat always works on beat 0
  assign correct_place = (LINE_BEATS > 1) ? correct_beat : '0;
  assign send_place    = (LINE_BEATS > 1) ? send_beat : '0;
  logic [LINE_COLUMNS-1:0][CHECK_BITS-1:0]  beat_syndrome;
  logic [LINE_COLUMNS-1:0][COLUMN_BITS-1:0] beat_corrected;
  logic [LINE_COLUMNS-1:0]                  beat_single;
  logic [LINE_COLUMNS-1:0]                  beat_double;

  for (genvar column = 0; column < LINE_COLUMNS; column++) begin : g_correct
    logic [COLUMN_BITS-1:0] raw;
    logic [CHECK_BITS-1:0]  syndrome;
    logic [COLUMN_BITS-1:0] fixed;
    logic                   single_error;
    logic                   double_error;
    logic                   clean;
    logic                   poison;

    assign raw    = line_data[(correct_place*LINE_COLUMNS + column)*COLUMN_BITS +: COLUMN_BITS];
    assign clean  = line_clean[correct_place*LINE_COLUMNS + column];
    assign poison = line_poison[correct_place*LINE_COLUMNS + column];

    ttc_secded_syndrome #(
      .DATA_BITS  (COLUMN_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_syndrome (
      .data     (raw),
      .check    (line_check[(correct_place*LINE_COLUMNS + column)*CHECK_BITS +: CHECK_BITS]),
      .syndrome (syndrome)
    );

    always_ff @(posedge clk) begin
      beat_syndrome[column] <= syndrome;
    end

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
    assign beat_corrected[column] = (clean || double_error) ? raw : fixed;
    assign beat_single[column]    = !clean && single_error;
    assign beat_double[column]    = clean ? poison : double_error;
  end

  assign correct_last = (correct_beat == BEAT_INDEX_BITS'(LINE_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      line_data   <= load_data;
      line_check  <= load_check;
      line_clean  <= load_clean;
      line_poison <= load_poison;
      clear_line  <= load_line;
      clear_seq   <= load_seq;
      dirty       <= load_dirty;
      zero_check  <= load_zero_check;
    end else if (correcting && syndrome_ready) begin
      for (int place = 0; place < LINE_BEATS; place++) begin
        if (correct_place == BEAT_INDEX_BITS'(place)) begin
          line_data[place*BEAT_BITS +: BEAT_BITS] <= beat_corrected;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      correcting        <= 1'b0;
      syndrome_ready    <= 1'b0;
      checking          <= 1'b0;
      correct_beat      <= '0;
      any_corrected     <= 1'b0;
      any_uncorrectable <= 1'b0;
      clear             <= 1'b0;
      corrected         <= 1'b0;
      uncorrectable     <= 1'b0;
      granted           <= 1'b0;
      sending           <= 1'b0;
      send_beat         <= '0;
    end else begin
      clear         <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;

      // the all-zero test looks at the corrected line a cycle after correction
      if (load) begin
        busy              <= 1'b1;
        correcting        <= 1'b1;
        syndrome_ready    <= 1'b0;
        checking          <= 1'b0;
        correct_beat      <= '0;
        any_corrected     <= 1'b0;
        any_uncorrectable <= 1'b0;
      end else if (correcting && !syndrome_ready) begin
        syndrome_ready <= 1'b1;
      end else if (correcting) begin
        syndrome_ready    <= 1'b0;
        any_corrected     <= any_corrected || (beat_single != '0);
        any_uncorrectable <= any_uncorrectable || (beat_double != '0);
        if (correct_last) begin
          correcting <= 1'b0;
          checking   <= 1'b1;
        end else begin
          correct_beat <= correct_beat + BEAT_INDEX_BITS'(1);
        end
      end else if (checking) begin
        checking      <= 1'b0;
        clear         <= zero_check && all_zero && !any_uncorrectable;
        corrected     <= any_corrected;
        uncorrectable <= any_uncorrectable;
        if (!dirty) begin
          busy <= 1'b0;
        end
      end

      if (grant) begin
        granted <= 1'b1;
      end

      if (granted && busy && dirty && !correcting && !checking && !sending) begin
        sending   <= 1'b1;
        send_beat <= '0;
        granted   <= 1'b0;
      end else if (sending) begin
        if (send_last) begin
          sending <= 1'b0;
          busy    <= 1'b0;
        end else begin
          send_beat <= send_beat + BEAT_INDEX_BITS'(1);
        end
      end
    end
  end

  assign send_last = (send_beat == BEAT_INDEX_BITS'(LINE_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Write-back beats
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    data <= line_data[send_place*BEAT_BITS +: BEAT_BITS];
  end

endmodule
