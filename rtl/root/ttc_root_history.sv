// =============================================================================
// ttc_root_history.sv  Forward sequence and history of each bank
// =============================================================================

module ttc_root_history
  import ttc_pkg::*;
  import ttc_root_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // forward decided this cycle
  input  logic                 forward_valid,
  input  logic [LINE_BITS-1:0] forward_line,
  input  logic                 forward_set_write,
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
  assign forward_seq = count[forward_bank] + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count[bank] <= '0;
      end
    end else if (forward_valid) begin
      count[forward_bank] <= forward_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // History, one slot per sequence value modulo its depth
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (forward_valid) begin
      history_line[forward_bank][forward_seq[SLOT_BITS-1:0]]      <= forward_line[LINE_BITS-1:2];
      history_set_write[forward_bank][forward_seq[SLOT_BITS-1:0]] <= forward_set_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear check
  // ---------------------------------------------------------------------------
  logic [SEQ_BITS-1:0]      distance;
  logic                     reaches;
  logic [HISTORY_DEPTH-1:0] later_set_write;

  assign distance = count[clear_bank] - clear_seq;
  assign reaches  = (distance <= SEQ_BITS'(HISTORY_DEPTH));

  always_comb begin
    for (int slot = 0; slot < HISTORY_DEPTH; slot++) begin
      logic [SLOT_BITS-1:0] age;
      age = SLOT_BITS'(slot) - clear_seq[SLOT_BITS-1:0] - 1'b1;
      later_set_write[slot] = (SEQ_BITS'(age) < distance)
                            & history_set_write[clear_bank][slot]
                            & (history_line[clear_bank][slot] == clear_line[LINE_BITS-1:2]);
    end
  end

  assign clear_allowed = reaches & ~|later_set_write;

endmodule
