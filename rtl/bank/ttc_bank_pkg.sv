// =============================================================================
// ttc_bank_pkg.sv  Bank sizes and pipeline records
// =============================================================================

package ttc_bank_pkg;

  import ttc_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int JOIN_PLACES     = 16;
  localparam int PLACE_BITS      = 4;
  localparam int JOIN_INDEX_BITS = 5;    // 0 is the allocating request
  localparam int ENTRY_COUNT     = BANK_ENTRIES;
  localparam int BUFFER_BITS     = 2;
  localparam int CLEAR_DEPTH     = 2;
  localparam int VICTIM_ENTRIES  = 3;
  localparam int SET_TAG_BITS    = BANK_TAG_BITS + SET_BITS;   // line without bank bits

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OP_LOOKUP  = 3'd0,
    OP_REPLAY  = 3'd1,
    OP_INSTALL = 3'd2,
    OP_EVICT   = 3'd3,
    OP_FLUSH   = 3'd4
  } op_kind_t;

  typedef struct packed {
    logic [LINE_BITS-1:0]   line;
    logic [NIBBLE_BITS-1:0] nibble;
    logic                   write;
    logic [3:0]             tags;
    logic [TICKET_BITS-1:0] ticket;
    logic                   zero_fill;
    logic [SEQ_BITS-1:0]    seq;
  } request_t;

  // The set of every operation is line[7:2], so evictions and flushes carry
  // their set there.
  typedef struct packed {
    logic                       valid;
    op_kind_t                   kind;
    request_t                   request;
    logic [1:0]                 way;
    logic [ENTRY_BITS-1:0]      entry;
    logic [JOIN_INDEX_BITS-1:0] index;
    logic [BUFFER_BITS-1:0]     buffer;
    logic                       zero;
    logic                       needs_slot;
  } op_t;

  // ---------------------------------------------------------------------------
  // Line fields
  // ---------------------------------------------------------------------------
  function automatic logic [SET_BITS-1:0] line_set(logic [LINE_BITS-1:0] line);
    return line[7:2];
  endfunction

  function automatic logic [BANK_TAG_BITS-1:0] line_tag(logic [LINE_BITS-1:0] line);
    return line[22:8];
  endfunction

endpackage
