// =============================================================================
// ttc_root_history.sv  Forward sequence and history of each bank
// =============================================================================

module ttc_root_history
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // forward in the output register
  input  logic                 record_valid,
  input  logic [1:0]           record_bank,
  input  logic [LINE_BITS-1:0] record_line,
  input  logic                 record_set_write,
  input  logic [SEQ_BITS-1:0]  record_seq,
  input  logic [LINE_BITS-3:0] store_key,
  input  logic                 store_set_write,

  // sequence for a forward under decision
  input  logic [1:0]           forward_bank,
  output logic [SEQ_BITS-1:0]  forward_seq,

  // clear in the read station
  input  logic [1:0]           early_bank,
  input  logic [LINE_BITS-3:0] early_key,
  input  logic [SEQ_BITS-1:0]  early_seq,

  // clear under decision
  input  logic [1:0]           clear_bank,
  input  logic [LINE_BITS-1:0] clear_line,
  output logic                 clear_allowed
);

  localparam int SLOT_BITS = $clog2(HISTORY_DEPTH);
  localparam int KEY_BITS  = LINE_BITS - 2;

  logic [SEQ_BITS-1:0] count [BANKS];
  logic [KEY_BITS-1:0] history_line [BANKS][HISTORY_DEPTH];
  logic                history_set_write [BANKS][HISTORY_DEPTH];

  // ---------------------------------------------------------------------------
  // Sequence counters
  // ---------------------------------------------------------------------------
  // A forward carries the count after its increment, so the first forward to
  // a bank after reset carries 1 and a bank that has ordered nothing holds 0.
  // The count lags by the forward in the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count[bank] <= '0;
      end
    end else if (record_valid) begin
      count[record_bank] <= record_seq;
    end
  end

  assign forward_seq = count[forward_bank] + ((record_valid & (record_bank == forward_bank)) ? 8'd2 : 8'd1);

  // ---------------------------------------------------------------------------
  // History, one slot per sequence value modulo its depth
  // ---------------------------------------------------------------------------
  // Each slot has its own clock gate in place of an enable on every flop.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slot = 0; slot < HISTORY_DEPTH; slot++) begin : g_slot
      logic                slot_write;
      logic                slot_clock;
      logic [KEY_BITS-1:0] slot_line;
      logic                slot_set_write;

      assign slot_write = record_valid & (record_bank == 2'(bank)) & (record_seq[SLOT_BITS-1:0] == SLOT_BITS'(slot));

      ttc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (test_enable),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_line      <= store_key;
        slot_set_write <= store_set_write;
      end

      assign history_line[bank][slot]      = slot_line;
      assign history_set_write[bank][slot] = slot_set_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear check
  // ---------------------------------------------------------------------------
  // A clear is checked in the read station against the history as it will
  // stand at its decision, with the forward now in the output register
  // already written. Only the forward that reaches the output register
  // meanwhile is left to the decision station.
  logic                     early_recorded;
  logic [SEQ_BITS-1:0]      early_count;
  logic [SEQ_BITS-1:0]      distance;
  logic                     record_line_hit;
  logic [HISTORY_DEPTH-1:0] later_set_write;
  logic                     reaches_near;
  logic                     reaches_far;
  logic                     later_any;

  assign early_recorded  = record_valid & (record_bank == early_bank);
  assign early_count     = early_recorded ? record_seq : count[early_bank];
  assign distance        = early_count - early_seq;
  assign record_line_hit = record_set_write & (record_line[LINE_BITS-1:2] == early_key);

  always_comb begin
    for (int slot = 0; slot < HISTORY_DEPTH; slot++) begin
      logic [SLOT_BITS-1:0] age;
      logic                 line_hit;
      age      = SLOT_BITS'(slot) - early_seq[SLOT_BITS-1:0] - 1'b1;
      line_hit = history_set_write[early_bank][slot] & (history_line[early_bank][slot] == early_key);
      if (early_recorded & (record_seq[SLOT_BITS-1:0] == SLOT_BITS'(slot))) begin
        line_hit = record_line_hit;
      end
      later_set_write[slot] = (SEQ_BITS'(age) < distance) & line_hit;
    end
  end

  always_ff @(posedge clk) begin
    reaches_near <= (distance <= SEQ_BITS'(HISTORY_DEPTH - 1));
    reaches_far  <= (distance == SEQ_BITS'(HISTORY_DEPTH));
    later_any    <= |later_set_write;
  end

  // the forward still in the output register is always later than the clear
  logic recorded;
  logic record_set_write_hit;

  assign recorded             = record_valid & (record_bank == clear_bank);
  assign record_set_write_hit = recorded & record_set_write & (record_line == clear_line);

  assign clear_allowed = (reaches_near | (~recorded & reaches_far)) & ~later_any & ~record_set_write_hit;

endmodule
