// =============================================================================
// ttc_pkg.sv  Shared widths, field positions and codes
// =============================================================================

package ttc_pkg;

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------
  localparam int ADDR_BITS      = 30;
  localparam int ID_BITS        = 10;
  localparam int TAG_NIBBLE     = 4;
  localparam int TICKET_BITS    = 7;
  localparam int SEQ_BITS       = 8;
  localparam int LINE_BITS      = 23;   // A[29:7]
  localparam int NIBBLE_BITS    = 7;    // A[6:0]
  localparam int ROOT_LINE_BITS = 14;   // A[29:16]
  localparam int ROOT_BIT_BITS  = 9;    // A[15:7]
  localparam int DRAM_TAG_BITS  = 8;
  localparam int BANKS          = 4;

  // ---------------------------------------------------------------------------
  // Cache geometry
  // ---------------------------------------------------------------------------
  localparam int WAYS          = 4;
  localparam int SETS          = 64;
  localparam int SET_BITS      = 6;
  localparam int BANK_TAG_BITS = 15;    // A[29:15]
  localparam int ROOT_TAG_BITS = 8;     // A[29:22]
  localparam int BANK_ENTRIES  = 32;
  localparam int ROOT_ENTRIES  = 16;

  // ---------------------------------------------------------------------------
  // Line datapath
  // ---------------------------------------------------------------------------
  localparam int COLUMN_BITS   = 64;
  localparam int CHECK_BITS    = 8;
  localparam int LINE_COLUMNS  = 4;     // C, 8 or 4; 4 chosen after the first synthesis
  localparam int BEAT_BITS     = LINE_COLUMNS * COLUMN_BITS;
  localparam int LINE_BEATS    = 8 / LINE_COLUMNS;
  localparam int WORD_BITS     = 256;   // one data macro word, columns 0-3 or 4-7

  // ---------------------------------------------------------------------------
  // Tag words
  // ---------------------------------------------------------------------------
  // tag, valid and dirty under their own SEC-DED code
  localparam int BANK_TAG_DATA  = BANK_TAG_BITS + 2;   // 17
  localparam int BANK_TAG_CHECK = 6;
  localparam int BANK_TAG_WORD  = 28;
  localparam int BANK_TAG_CODED = BANK_TAG_DATA + BANK_TAG_CHECK;   // 23
  localparam int ROOT_TAG_DATA  = ROOT_TAG_BITS + 2;   // 10
  localparam int ROOT_TAG_CHECK = 5;
  localparam int ROOT_TAG_WORD  = 21;
  localparam int ROOT_TAG_CODED = ROOT_TAG_DATA + ROOT_TAG_CHECK;   // 15

  // ---------------------------------------------------------------------------
  // DRAM tags
  // ---------------------------------------------------------------------------
  // tag[7:5] names the cache (0-3 banks, 4 root), tag[4:0] its miss entry
  localparam int CACHE_BITS = 3;
  localparam int ENTRY_BITS = 5;
  localparam logic [CACHE_BITS-1:0] ROOT_CACHE = 3'd4;

  // ---------------------------------------------------------------------------
  // Credits and scan
  // ---------------------------------------------------------------------------
  localparam int REQUEST_CREDITS = 8;   // ingress to root input queue
  localparam int LOOKUP_CREDITS  = 8;   // root to each bank input queue
  localparam int CLEAR_CREDITS   = 2;   // each bank to its crossbar clear queue
  localparam int ROOT_CLEARS     = 2;   // crossbar to the root clear queue
  localparam int DRAM_CREDITS    = 4;   // each cache to its DRAM port header queue
  localparam int FILL_CREDITS    = 4;   // DRAM port to each cache's fill buffers
  localparam int PART_CHAINS     = 4;   // scan chains in each partition
  localparam int TOP_CHAINS      = 3;   // two on clk, one on cfg_clk
  localparam int SCAN_CHAINS     = 5 * PART_CHAINS + TOP_CHAINS;
  localparam int RRB_BITS        = 544;

  // ---------------------------------------------------------------------------
  // SEC-DED column codes
  // ---------------------------------------------------------------------------
  // Hsiao code: data bit j takes the j-th odd-weight column of weight 3 or
  // more, in ascending numeric order within each weight.
  function automatic logic [15:0] hsiao_column(int check_bits, int index);
    int found;
    found = 0;
    for (int weight = 3; weight <= check_bits; weight += 2) begin
      for (int value = 1; value < (1 << check_bits); value++) begin
        if ($countones(value) == weight) begin
          if (found == index) begin
            return 16'(value);
          end
          found++;
        end
      end
    end
    return 16'd0;
  endfunction

endpackage
