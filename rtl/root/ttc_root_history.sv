// =============================================================================
// ttc_root_history.sv  Forward sequence and history of each bank
// =============================================================================

module ttc_root_history
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // forward in the output register
  input  logic                 record_valid,
  input  logic [1:0]           record_bank,
  input  logic [LINE_BITS-1:0] record_line,
  input  logic                 record_set_write,
  input  logic [SEQ_BITS-1:0]  record_seq,

  // sequence for a forward under decision
  input  logic [1:0]           forward_bank,
  output logic [SEQ_BITS-1:0]  forward_seq,

  // clear under decision
  input  logic [1:0]           clear_bank,
  input  logic [LINE_BITS-1:0] clear_line,
  input  logic [SEQ_BITS-1:0]  clear_seq,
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
  always_ff @(posedge clk) begin
    if (record_valid) begin
      history_line[record_bank][record_seq[SLOT_BITS-1:0]]      <= record_line[LINE_BITS-1:2];
      history_set_write[record_bank][record_seq[SLOT_BITS-1:0]] <= record_set_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear check
  // ---------------------------------------------------------------------------
  logic                     recorded;
  logic [SEQ_BITS-1:0]      distance;
  logic                     reaches;
  logic [HISTORY_DEPTH-1:0] later_set_write;
  logic                     record_set_write_hit;

  assign recorded = record_valid & (record_bank == clear_bank);
  assign distance = count[clear_bank] - clear_seq;
  assign reaches  = (distance <= SEQ_BITS'(HISTORY_DEPTH - 1)) | (~recorded & (distance == SEQ_BITS'(HISTORY_DEPTH)));

  always_comb begin
    for (int slot = 0; slot < HISTORY_DEPTH; slot++) begin
      logic [SLOT_BITS-1:0] age;
      age = SLOT_BITS'(slot) - clear_seq[SLOT_BITS-1:0] - 1'b1;
      later_set_write[slot] = (SEQ_BITS'(age) < distance)
                            & history_set_write[clear_bank][slot]
                            & (history_line[clear_bank][slot] == clear_line[LINE_BITS-1:2]);
    end
  end

  // the forward still in the output register is always later than the clear
  assign record_set_write_hit = recorded & record_set_write & (record_line == clear_line);

  assign clear_allowed = reaches & ~|later_set_write & ~record_set_write_hit;

endmodule
