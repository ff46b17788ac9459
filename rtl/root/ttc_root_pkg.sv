// =============================================================================
// ttc_root_pkg.sv  Root partition types and sizes
// =============================================================================

package ttc_root_pkg;

  import ttc_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int ENTRY_INDEX_BITS = $clog2(ROOT_ENTRIES);
  localparam int JOIN_PLACES      = 16;
  localparam int PLACE_BITS       = $clog2(JOIN_PLACES);
  localparam int HISTORY_DEPTH    = 32;
  localparam int BUFFER_ENTRIES   = 2;
  localparam int WRITEBACK_ENTRIES = 3;
  localparam int FILL_INDEX_BITS  = $clog2(FILL_CREDITS);

  // ---------------------------------------------------------------------------
  // Request as stored in the queues and miss entries
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                   write;
    logic [ADDR_BITS-1:0]   addr;
    logic [3:0]             tags;
    logic [TICKET_BITS-1:0] ticket;
  } request_t;

  typedef struct packed {
    logic [1:0]           bank;
    logic [LINE_BITS-1:0] line;
    logic [SEQ_BITS-1:0]  seq;
  } clear_t;

  // ---------------------------------------------------------------------------
  // Pass kinds in the pipeline
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PASS_LOOKUP = 3'd0,
    PASS_REPLAY = 3'd1,
    PASS_CLEAR  = 3'd2,
    PASS_FILL   = 3'd3,
    PASS_EVICT  = 3'd4,
    PASS_FLUSH  = 3'd5
  } pass_kind_t;

endpackage
