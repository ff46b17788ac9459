// =============================================================================
// ttc_tb_pkg.sv  Testbench settings, memory image and helpers
// =============================================================================

package ttc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam logic [5:0] REG_ID         = 6'h00;
  localparam logic [5:0] REG_CONTROL    = 6'h01;
  localparam logic [5:0] REG_STATUS     = 6'h02;
  localparam logic [5:0] REG_LEAF_BASE  = 6'h03;
  localparam logic [5:0] REG_ROOT_BASE  = 6'h04;
  localparam logic [5:0] REG_ECC_INJECT = 6'h05;
  localparam logic [5:0] REG_ECC_COUNT0 = 6'h08;

  localparam logic [31:0] ID_VALUE       = 32'h5454_4301;
  localparam logic [31:0] LEAF_BASE_MASK = 32'h3F80_0000;
  localparam logic [31:0] ROOT_BASE_MASK = 32'h3FFF_C000;
  localparam logic [31:0] INJECT_MASK    = 32'h0000_7FFF;

  localparam int ROOT_CACHE_INDEX = 4;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // One generator for the whole bench, so +seed alone sets every choice.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = random32();
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state shared by the models
  // ---------------------------------------------------------------------------
  logic [29:0] leaf_base = '0;
  logic [29:0] root_base = '0;

  // Outputs are judged only once each reset has reached every flip-flop.
  bit core_reset_acted = 1'b0;
  bit cfg_reset_acted = 1'b0;

  int error_count = 0;
  int error_limit = 20;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // DRAM scheduler settings
  int dram_req_ready_pct  = 100;
  int dram_rsp_gap_pct    = 0;
  int dram_latency_min    = 20;
  int dram_latency_max    = 40;
  bit dram_hold_responses = 1'b0;
  bit dram_shuffle        = 1'b1;

  // The scheduler stops taking requests once it has taken this many writes
  // to the watched lines, and until the testbench lets go.
  bit [29:0] dram_watch_lines [$];
  int        dram_watch_writes  = 0;
  bit        dram_watch_armed   = 1'b0;
  bit        dram_watch_holding = 1'b0;

  // DRAM statistics, per cache
  longint dram_reads [5];
  longint dram_writes [5];
  longint fill_first_cycle [5];
  longint fill_last_cycle [5];
  longint fill_count [5];
  longint writeback_first_cycle [5];
  longint writeback_last_cycle [5];
  longint writeback_count [5];

  // Cycle of the last read and write that the scheduler took, per address
  longint dram_read_cycle [bit [29:0]];
  longint dram_write_cycle [bit [29:0]];

  // ===========================================================================
  // DRAM image, 512-bit lines at line addresses
  // ===========================================================================
  class ttc_tb_memory;

    protected logic [511:0] lines [bit [29:0]];

    // image as software left it, and the scheduler's traffic since
    logic [511:0] loaded [bit [29:0]];
    int           read_count [bit [29:0]];
    int           write_count [bit [29:0]];

    function logic [511:0] read(bit [29:0] addr);
      if (lines.exists(addr)) begin
        return lines[addr];
      end
      return '0;
    endfunction

    function void write(bit [29:0] addr, logic [511:0] data);
      lines[addr] = data;
    endfunction

    function void clear();
      lines.delete();
      loaded.delete();
      read_count.delete();
      write_count.delete();
    endfunction

    function void preload(bit [29:0] addr, logic [511:0] data);
      lines[addr]  = data;
      loaded[addr] = data;
    endfunction

    function logic [511:0] loaded_line(bit [29:0] addr);
      if (loaded.exists(addr)) begin
        return loaded[addr];
      end
      return '0;
    endfunction

    function void count_read(bit [29:0] addr);
      read_count[addr] = reads_of(addr) + 1;
    endfunction

    function void count_write(bit [29:0] addr);
      write_count[addr] = writes_of(addr) + 1;
    endfunction

    function int reads_of(bit [29:0] addr);
      return read_count.exists(addr) ? read_count[addr] : 0;
    endfunction

    function int writes_of(bit [29:0] addr);
      return write_count.exists(addr) ? write_count[addr] : 0;
    endfunction

    function void addresses(ref bit [29:0] found [$]);
      found.delete();
      foreach (lines[addr]) begin
        found.push_back(addr);
      end
      foreach (loaded[addr]) begin
        if (!lines.exists(addr)) begin
          found.push_back(addr);
        end
      end
    endfunction

    function bit is_root_addr(bit [29:0] addr);
      return addr[29:14] == root_base[29:14];
    endfunction

    function bit is_leaf_addr(bit [29:0] addr);
      return addr[29:23] == leaf_base[29:23];
    endfunction

    function bit [29:0] leaf_table_addr(bit [22:0] line);
      return {leaf_base[29:23], line};
    endfunction

    function bit [29:0] root_table_addr(bit [22:0] line);
      return {root_base[29:14], line[22:9]};
    endfunction

    // A leaf line and its root bit, as a flush would have left them.
    function void load_leaf(bit [22:0] line, logic [511:0] data);
      logic [511:0] root;
      preload(leaf_table_addr(line), data);
      root = read(root_table_addr(line));
      root[line[8:0]] = (data != '0);
      preload(root_table_addr(line), root);
    endfunction

    // A root line whose set bits may be stale, as rule 2 allows.
    function void load_root(bit [13:0] root_line, logic [511:0] bits);
      preload({root_base[29:14], root_line}, bits);
    endfunction

    function logic [511:0] leaf(bit [22:0] line);
      return read(leaf_table_addr(line));
    endfunction

    function logic root_bit(bit [22:0] line);
      logic [511:0] root;
      root = read(root_table_addr(line));
      return root[line[8:0]];
    endfunction

  endclass

  ttc_tb_memory dram_memory = new();

endpackage
