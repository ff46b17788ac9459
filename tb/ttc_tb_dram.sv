// =============================================================================
// ttc_tb_dram.sv  DRAM scheduler model behind the DRAM port
// =============================================================================

module ttc_tb_dram
  import ttc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dram_req_valid,
  output logic         dram_req_ready,
  input  logic         dram_req_write,
  input  logic [29:0]  dram_req_addr,
  input  logic [7:0]   dram_req_tag,
  input  logic [511:0] dram_req_data,

  output logic         dram_rsp_valid,
  input  logic         dram_rsp_ready,
  output logic [7:0]   dram_rsp_tag,
  output logic [511:0] dram_rsp_data
);

  typedef struct {
    logic [7:0]   tag;
    logic [511:0] data;
    longint       due;
  } response_t;

  response_t    pending [$];
  bit           tag_busy [256];
  longint       cycle = 0;
  bit           trace = 1'b0;
  int           reset_cycles = 0;
  int           run_cycles = 0;

  logic         held_valid;
  logic         held_write;
  logic [29:0]  held_addr;
  logic [7:0]   held_tag;
  logic [511:0] held_data;

  initial begin
    dram_req_ready = 1'b0;
    dram_rsp_valid = 1'b0;
    dram_rsp_tag   = '0;
    dram_rsp_data  = '0;
    held_valid     = 1'b0;
    trace          = $test$plusargs("dram_trace");
    for (int cache = 0; cache < 5; cache++) begin
      dram_reads[cache]       = 0;
      dram_writes[cache]      = 0;
      fill_count[cache]       = 0;
      fill_first_cycle[cache] = 0;
      fill_last_cycle[cache]  = 0;
      writeback_count[cache]  = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request checks
  // ---------------------------------------------------------------------------
  function automatic int cache_of_addr(logic [29:0] addr);
    if (addr[29:14] == root_base[29:14]) begin
      return ROOT_CACHE_INDEX;
    end
    if (addr[29:23] == leaf_base[29:23]) begin
      return int'(addr[1:0]);
    end
    return -1;
  endfunction

  function automatic void take_request();
    int        cache;
    response_t response;
    cache = cache_of_addr(dram_req_addr);
    if (trace) begin
      $display("DRAM %0t: %s %h tag %h", $realtime, dram_req_write ? "write" : "read ", dram_req_addr, dram_req_tag);
    end
    if ($isunknown({dram_req_write, dram_req_addr}) || (!dram_req_write && $isunknown(dram_req_tag))) begin
      bench_error($sformatf("DRAM request with unknown bits: write %b addr %h tag %h",
                            dram_req_write, dram_req_addr, dram_req_tag));
      return;
    end
    if (cache < 0) begin
      bench_error($sformatf("DRAM %s of %h outside both tables (leaf base %h, root base %h)",
                            dram_req_write ? "write" : "read", dram_req_addr, leaf_base, root_base));
      return;
    end
    if (dram_req_write) begin
      if ($isunknown(dram_req_data)) begin
        bench_error($sformatf("DRAM write of %h with unknown data", dram_req_addr));
      end
      dram_memory.write(dram_req_addr, dram_req_data);
      dram_memory.count_write(dram_req_addr);
      dram_write_cycle[dram_req_addr] = cycle;
      dram_writes[cache]++;
      if (writeback_count[cache] == 0) begin
        writeback_first_cycle[cache] = cycle;
      end
      writeback_last_cycle[cache] = cycle;
      writeback_count[cache]++;
      if (dram_watch_armed && dram_req_addr inside {dram_watch_lines}) begin
        dram_watch_writes--;
        if (dram_watch_writes <= 0) begin
          dram_watch_armed   = 1'b0;
          dram_watch_holding = 1'b1;
        end
      end
      return;
    end
    if (int'(dram_req_tag[7:5]) != cache) begin
      bench_error($sformatf("DRAM read of %h has tag %h of cache %0d, address is cache %0d's",
                            dram_req_addr, dram_req_tag, dram_req_tag[7:5], cache));
    end
    if (cache == ROOT_CACHE_INDEX && dram_req_tag[4]) begin
      bench_error($sformatf("DRAM read tag %h names root entry %0d of 16", dram_req_tag, dram_req_tag[4:0]));
    end
    if (tag_busy[dram_req_tag]) begin
      bench_error($sformatf("DRAM read tag %h reused before its response", dram_req_tag));
    end
    tag_busy[dram_req_tag] = 1'b1;
    dram_reads[cache]++;
    dram_memory.count_read(dram_req_addr);
    dram_read_cycle[dram_req_addr] = cycle;

    // Data is taken at acceptance, so requests to one address act in acceptance order.
    response.tag  = dram_req_tag;
    response.data = dram_memory.read(dram_req_addr);
    response.due  = cycle + random_range(dram_latency_min, dram_latency_max);
    pending.push_back(response);
  endfunction

  function automatic int next_response();
    int chosen;
    int due_count;
    chosen    = -1;
    due_count = 0;
    foreach (pending[index]) begin
      if (pending[index].due <= cycle) begin
        due_count++;
        if (chosen < 0 || (dram_shuffle && chance(100 / due_count))) begin
          chosen = index;
        end
      end
    end
    return chosen;
  endfunction

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    int chosen;
    int cache;
    cycle++;

    if (!rst_n) begin
      reset_cycles++;
      run_cycles = 0;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end
    if (reset_cycles > 8) begin
      core_reset_acted = 1'b1;
    end

    // The scheduler is reset with the core and loses what it holds.
    if (!rst_n) begin
      pending.delete();
      foreach (tag_busy[index]) begin
        tag_busy[index] = 1'b0;
      end
      held_valid     = 1'b0;
      dram_req_ready <= 1'b0;
      dram_rsp_valid <= 1'b0;
      if (reset_cycles > 8 && dram_req_valid === 1'b1) begin
        bench_error("dram_req_valid high during core reset");
      end
      if (reset_cycles > 8 && dram_rsp_ready === 1'b1) begin
        bench_error("dram_rsp_ready high during core reset");
      end
    end else begin

      // unknown control outputs
      if (run_cycles > 8 && $isunknown({dram_req_valid, dram_rsp_ready})) begin
        bench_error($sformatf("DRAM control outputs unknown: req_valid %b rsp_ready %b",
                              dram_req_valid, dram_rsp_ready));
      end

      // request held under back-pressure
      if (held_valid && run_cycles > 1) begin
        if (dram_req_valid !== 1'b1 || dram_req_write !== held_write || dram_req_addr !== held_addr ||
            (!held_write && dram_req_tag !== held_tag) || (held_write && dram_req_data !== held_data)) begin
          bench_error($sformatf("DRAM request %h changed or dropped while not accepted", held_addr));
        end
      end
      held_valid = 1'b0;
      if (dram_req_valid === 1'b1 && dram_req_ready && core_reset_acted) begin
        take_request();
      end else if (dram_req_valid === 1'b1) begin
        held_valid = 1'b1;
        held_write = dram_req_write;
        held_addr  = dram_req_addr;
        held_tag   = dram_req_tag;
        held_data  = dram_req_data;
      end
      dram_req_ready <= chance(dram_req_ready_pct) && !dram_watch_holding;

      // response channel
      if (dram_rsp_valid && dram_rsp_ready === 1'b1 && core_reset_acted) begin
        tag_busy[dram_rsp_tag] = 1'b0;
        cache = int'(dram_rsp_tag[7:5]);
        if (cache < 5) begin
          if (fill_count[cache] == 0) begin
            fill_first_cycle[cache] = cycle;
          end
          fill_last_cycle[cache] = cycle;
          fill_count[cache]++;
        end
        dram_rsp_valid <= 1'b0;
      end
      if (!dram_rsp_valid || dram_rsp_ready === 1'b1) begin
        chosen = dram_hold_responses ? -1 : next_response();
        if (chosen >= 0 && !chance(dram_rsp_gap_pct)) begin
          dram_rsp_valid <= 1'b1;
          dram_rsp_tag   <= pending[chosen].tag;
          dram_rsp_data  <= pending[chosen].data;
          pending.delete(chosen);
        end
      end
    end
  end

endmodule
