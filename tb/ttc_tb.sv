// =============================================================================
// ttc_tb.sv  Self-checking top-level testbench of Kintamani-TTC
// =============================================================================

module ttc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ttc_pkg::*;
  import ttc_tb_pkg::*;
  import ttc_ref_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  localparam real CFG_PERIOD_NS = 4.0;

  real   period_ns = 0.8333;
  string test_name = "workload";
  int    seed = 1;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // rst_n: 8 clk cycles and 3 cfg_clk cycles, whichever is longer
  int core_reset_min = 8;
  int cfg_reset_min = 4;

  // A done level raised before the core reset reaches the register port
  // (8 clk cycles at most) still gives an acknowledge, seen within 3 cfg_clk
  // cycles, so csr_ack may rise that long into a core reset.
  int core_reset_ack_cycles = 5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    core_reset_min = $rtoi(3.0 * CFG_PERIOD_NS / period_ns);
    if (real'(core_reset_min) * period_ns < 3.0 * CFG_PERIOD_NS) begin
      core_reset_min++;
    end
    if (core_reset_min < 8) begin
      core_reset_min = 8;
    end
    core_reset_ack_cycles = 3 + $rtoi(8.0 * period_ns / CFG_PERIOD_NS + 0.999);
  end

  always begin
    #(period_ns / 2.0);
    clk = !clk;
  end

  always begin
    #(CFG_PERIOD_NS / 2.0);
    cfg_clk = !cfg_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                   fe_req_valid;
  logic                   fe_req_ready;
  logic [29:0]            fe_req_addr;
  logic [9:0]             fe_req_id;
  logic                   fe_req_write;
  logic [3:0]             fe_req_tags;
  logic                   fe_rsp_valid;
  logic                   fe_rsp_ready;
  logic [9:0]             fe_rsp_id;
  logic [3:0]             fe_rsp_tags;
  logic                   fe_rsp_error;
  logic                   fe_ack_valid;
  logic                   fe_ack_ready;
  logic [9:0]             fe_ack_id;
  logic                   dram_req_valid;
  logic                   dram_req_ready;
  logic                   dram_req_write;
  logic [29:0]            dram_req_addr;
  logic [7:0]             dram_req_tag;
  logic [511:0]           dram_req_data;
  logic                   dram_rsp_valid;
  logic                   dram_rsp_ready;
  logic [7:0]             dram_rsp_tag;
  logic [511:0]           dram_rsp_data;
  logic                   rrb_in_valid;
  logic [543:0]           rrb_in_data;
  logic                   rrb_out_valid;
  logic [543:0]           rrb_out_data;
  logic                   csr_req;
  logic                   csr_ack;
  logic                   csr_write;
  logic [5:0]             csr_addr;
  logic [31:0]            csr_wdata;
  logic [31:0]            csr_rdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ttc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .fe_req_valid   (fe_req_valid),
    .fe_req_ready   (fe_req_ready),
    .fe_req_addr    (fe_req_addr),
    .fe_req_id      (fe_req_id),
    .fe_req_write   (fe_req_write),
    .fe_req_tags    (fe_req_tags),
    .fe_rsp_valid   (fe_rsp_valid),
    .fe_rsp_ready   (fe_rsp_ready),
    .fe_rsp_id      (fe_rsp_id),
    .fe_rsp_tags    (fe_rsp_tags),
    .fe_rsp_error   (fe_rsp_error),
    .fe_ack_valid   (fe_ack_valid),
    .fe_ack_ready   (fe_ack_ready),
    .fe_ack_id      (fe_ack_id),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_write (dram_req_write),
    .dram_req_addr  (dram_req_addr),
    .dram_req_tag   (dram_req_tag),
    .dram_req_data  (dram_req_data),
    .dram_rsp_valid (dram_rsp_valid),
    .dram_rsp_ready (dram_rsp_ready),
    .dram_rsp_tag   (dram_rsp_tag),
    .dram_rsp_data  (dram_rsp_data),
    .rrb_in_valid   (rrb_in_valid),
    .rrb_in_data    (rrb_in_data),
    .rrb_out_valid  (rrb_out_valid),
    .rrb_out_data   (rrb_out_data),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ===========================================================================
  // DRAM scheduler and feedthrough
  // ===========================================================================
  ttc_tb_dram u_dram (
    .clk            (clk),
    .rst_n          (rst_n),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_write (dram_req_write),
    .dram_req_addr  (dram_req_addr),
    .dram_req_tag   (dram_req_tag),
    .dram_req_data  (dram_req_data),
    .dram_rsp_valid (dram_rsp_valid),
    .dram_rsp_ready (dram_rsp_ready),
    .dram_rsp_tag   (dram_rsp_tag),
    .dram_rsp_data  (dram_rsp_data)
  );

  int     feedthrough_pct = 40;
  bit     marker_request = 1'b0;
  longint marker_cycles;

  ttc_tb_feedthrough u_feedthrough (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid_pct      (feedthrough_pct),
    .marker_request (marker_request),
    .marker_cycles  (marker_cycles),
    .rrb_in_valid   (rrb_in_valid),
    .rrb_in_data    (rrb_in_data),
    .rrb_out_valid  (rrb_out_valid),
    .rrb_out_data   (rrb_out_data)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================
  typedef struct {
    logic [29:0] addr;
    logic        write;
    logic [3:0]  tags;
    int          idle_before;
  } request_t;

  ttc_ref_model model = new();
  request_t     request_queue [$];
  bit           touched_lines [bit [22:0]];
  bit           ones_root_columns [bit [16:0]];
  bit [29:0]    written_addrs [$];

  int     fe_gap_pct = 0;
  int     rsp_ready_pct = 100;
  int     ack_ready_pct = 100;
  bit     enable_allowed = 1'b0;
  bit     measure_latency = 1'b0;
  bit     measure_ack = 1'b0;
  longint ack_latency_max = 0;
  longint latency_max = 0;
  longint latency_count = 0;
  longint cycle = 0;
  longint accepted_total = 0;
  longint last_accept_cycle = 0;
  longint last_progress = 0;
  int     core_reset_cycles = 0;
  int     core_run_cycles = 0;
  logic [9:0] next_id = '0;

  logic       rsp_held;
  logic [9:0] rsp_held_id;
  logic [3:0] rsp_held_tags;
  logic       rsp_held_error;
  longint     rsp_appear = 0;
  logic       ack_held;
  logic [9:0] ack_held_id;

  initial begin
    fe_req_valid = 1'b0;
    fe_req_addr  = '0;
    fe_req_id    = '0;
    fe_req_write = 1'b0;
    fe_req_tags  = '0;
    fe_rsp_ready = 1'b0;
    fe_ack_ready = 1'b0;
    rsp_held     = 1'b0;
    ack_held     = 1'b0;
  end

  function automatic logic [9:0] free_id();
    for (int attempt = 0; attempt < 1024; attempt++) begin
      next_id++;
      if (!model.id_busy(next_id)) begin
        return next_id;
      end
    end
    bench_error("no free request ID");
    return next_id;
  endfunction

  function automatic void send(logic [29:0] addr, logic write, logic [3:0] tags);
    request_t request;
    request.addr  = addr;
    request.write = write;
    request.tags  = tags;
    request.idle_before = 0;
    request_queue.push_back(request);
  endfunction

  // The next request is presented only after this many idle cycles.
  function automatic void send_idle(int idle_cycles);
    request_t request;
    request.addr        = '0;
    request.write       = 1'b0;
    request.tags        = 4'h0;
    request.idle_before = idle_cycles;
    if (idle_cycles > 0) begin
      request_queue.push_back(request);
    end
  endfunction

  always @(posedge clk) begin
    string  message;
    longint accept_cycle;
    bit [29:0] addr;
    bit     rsp_taken;
    request_t request;
    cycle++;

    if (!rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end
    if (core_reset_cycles > 8) begin
      core_reset_acted = 1'b1;
    end

    // quiet during core reset
    if (core_reset_cycles > 8) begin
      if (fe_req_ready !== 1'b0 || fe_rsp_valid !== 1'b0 || fe_ack_valid !== 1'b0) begin
        bench_error($sformatf("front-end port active in core reset: req_ready %b rsp_valid %b ack_valid %b",
                              fe_req_ready, fe_rsp_valid, fe_ack_valid));
      end
      enable_allowed = 1'b0;
    end
    if (core_run_cycles > 8 && $isunknown({fe_req_ready, fe_rsp_valid, fe_ack_valid})) begin
      bench_error($sformatf("front-end control outputs unknown: req_ready %b rsp_valid %b ack_valid %b",
                            fe_req_ready, fe_rsp_valid, fe_ack_valid));
    end

    // request accepted
    if (fe_req_valid && fe_req_ready === 1'b1 && core_reset_acted) begin
      if (!enable_allowed) begin
        bench_error($sformatf("request %h accepted while CONTROL.enable is 0 or the core is in reset",
                              fe_req_addr));
      end
      model.accept(fe_req_id, fe_req_addr, fe_req_write, fe_req_tags, cycle);
      touched_lines[fe_req_addr[29:7]] = 1'b1;
      if (fe_req_write) begin
        written_addrs.push_back(fe_req_addr);
      end
      last_accept_cycle = cycle;
      accepted_total++;
      last_progress = cycle;
      fe_req_valid <= 1'b0;
    end
    if (!(fe_req_valid && fe_req_ready !== 1'b1)) begin
      if (request_queue.size() > 0 && request_queue[0].idle_before > 0) begin
        request_queue[0].idle_before--;
        if (request_queue[0].idle_before == 0) begin
          void'(request_queue.pop_front());
        end
      end else if (request_queue.size() > 0 && !chance(fe_gap_pct)) begin
        request = request_queue.pop_front();
        fe_req_valid <= 1'b1;
        fe_req_addr  <= request.addr;
        fe_req_write <= request.write;
        fe_req_tags  <= request.tags;
        fe_req_id    <= free_id();
      end
    end

    // read responses
    rsp_taken = 1'b0;
    if (rsp_held && core_reset_cycles == 0 && core_run_cycles > 1) begin
      if (fe_rsp_valid !== 1'b1 || fe_rsp_id !== rsp_held_id || fe_rsp_tags !== rsp_held_tags ||
          fe_rsp_error !== rsp_held_error) begin
        bench_error($sformatf("read response id %0d changed or dropped while not taken", rsp_held_id));
      end
    end
    if (fe_rsp_valid === 1'b1 && core_reset_acted) begin
      if (!rsp_held) begin
        rsp_appear = cycle;
      end
      if (fe_rsp_ready) begin
        message = model.check_response(fe_rsp_id, fe_rsp_tags, fe_rsp_error, accept_cycle, addr);
        if (message != "") begin
          bench_error(message);
        end
        if (measure_latency) begin
          latency_count++;
          if (rsp_appear - 1 - accept_cycle > latency_max) begin
            latency_max = rsp_appear - 1 - accept_cycle;
          end
        end
        rsp_taken     = 1'b1;
        last_progress = cycle;
      end
    end
    rsp_held       = (fe_rsp_valid === 1'b1) && !rsp_taken;
    rsp_held_id    = fe_rsp_id;
    rsp_held_tags  = fe_rsp_tags;
    rsp_held_error = fe_rsp_error;
    fe_rsp_ready <= chance(rsp_ready_pct);

    // write acknowledges
    if (ack_held && core_reset_cycles == 0 && core_run_cycles > 1) begin
      if (fe_ack_valid !== 1'b1 || fe_ack_id !== ack_held_id) begin
        bench_error($sformatf("write acknowledge id %0d changed or dropped while not taken", ack_held_id));
      end
    end
    ack_held = 1'b0;
    if (fe_ack_valid === 1'b1 && core_reset_acted) begin
      if (fe_ack_ready) begin
        if (measure_ack && cycle - model.write_accept_cycle(fe_ack_id) > ack_latency_max) begin
          ack_latency_max = cycle - model.write_accept_cycle(fe_ack_id);
        end
        message = model.check_ack(fe_ack_id);
        if (message != "") begin
          bench_error(message);
        end
        last_progress = cycle;
      end else begin
        ack_held    = 1'b1;
        ack_held_id = fe_ack_id;
      end
    end
    fe_ack_ready <= chance(ack_ready_pct);

    if (error_count > error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  end

  // ===========================================================================
  // Register port master
  // ===========================================================================
  bit     csr_abort = 1'b0;
  int     cfg_reset_cycles = 0;
  int     cfg_run_cycles = 0;
  longint cfg_cycle = 0;
  longint core_reset_seen = -1000;
  int     core_reset_cfg_cycles = 0;
  logic   ack_previous = 1'b0;
  logic   req_previous = 1'b0;

  initial begin
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_reset_cycles++;
      cfg_run_cycles = 0;
    end else begin
      cfg_reset_cycles = 0;
      cfg_run_cycles++;
    end
    if (cfg_reset_cycles > 3) begin
      cfg_reset_acted = 1'b1;
    end
    if (!rst_n) begin
      core_reset_seen = cfg_cycle;
      core_reset_cfg_cycles++;
    end else begin
      core_reset_cfg_cycles = 0;
    end

    // handshake rules
    if (cfg_run_cycles > 3 && $isunknown(csr_ack)) begin
      bench_error("csr_ack unknown");
    end
    if (cfg_reset_cycles > 3 && csr_ack !== 1'b0) begin
      bench_error("csr_ack high during register port reset");
    end
    if (cfg_reset_acted && cfg_run_cycles > 0 && ack_previous === 1'b0 && csr_ack === 1'b1) begin
      if (!req_previous) begin
        bench_error("csr_ack rose with no request");
      end
      if (core_reset_cfg_cycles > core_reset_ack_cycles) begin
        bench_error("csr_ack rose while the core was in reset");
      end
    end
    if (cfg_reset_acted && cfg_run_cycles > 0 && ack_previous === 1'b1 && csr_ack === 1'b0 && req_previous &&
        cfg_cycle - core_reset_seen > 30) begin
      bench_error("csr_ack fell while the request was still high");
    end
    ack_previous = csr_ack;
    req_previous = csr_req;
  end

  // The master drives and samples on the falling edge of cfg_clk, so the
  // outcome does not depend on the order in which processes resume.
  task automatic csr_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed, input bit abortable = 1'b1);
    int waited;
    completed = 1'b0;
    rdata     = 'x;
    @(negedge cfg_clk);
    csr_write <= write;
    csr_addr  <= addr;
    csr_wdata <= wdata;
    csr_req   <= 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && !(abortable && csr_abort) && waited < 600);
    if (abortable && csr_abort) begin
      csr_req <= 1'b0;
      return;
    end
    if (waited >= 600) begin
      bench_error($sformatf("register %s of %h never acknowledged", write ? "write" : "read", addr));
      $display("BENCH FAIL: register port hung");
      $finish;
    end
    rdata = csr_rdata;
    csr_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && !(abortable && csr_abort) && waited < 600);
    if (waited >= 600) begin
      bench_error($sformatf("register acknowledge of %h never fell", addr));
      $display("BENCH FAIL: register port hung");
      $finish;
    end
    completed = !(abortable && csr_abort);
  endtask

  task automatic csr_write_register(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    csr_access(1'b1, addr, data, ignored, completed);
  endtask

  task automatic csr_read_register(input logic [5:0] addr, output logic [31:0] data);
    bit completed;
    csr_access(1'b0, addr, '0, data, completed);
  endtask

  task automatic csr_expect(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read_register(addr, data);
    if (data !== expected) begin
      bench_error($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    while ((request_queue.size() > 0 || fe_req_valid || model.outstanding() > 0) && cycle - start < limit) begin
      @(posedge clk);
      if (cycle - last_progress > 3000 && cycle - start > 3000) begin
        break;
      end
    end
    if (request_queue.size() > 0 || fe_req_valid || model.outstanding() > 0) begin
      bench_error($sformatf("traffic did not drain: %0d queued, %0d reads and %0d writes outstanding",
                            request_queue.size(), model.outstanding_reads(), model.outstanding_writes()));
      $display("BENCH FAIL: hung");
      $finish;
    end
    cycles(4);
  endtask

  task automatic wait_status(logic [31:0] expected, int limit = 200);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      csr_read_register(REG_STATUS, data);
      if (data === expected) begin
        return;
      end
    end
    bench_error($sformatf("STATUS never reached %h (last %h)", expected, data));
    $display("BENCH FAIL: STATUS stuck");
    $finish;
  endtask

  task automatic program_bases(logic [29:0] leaf, logic [29:0] root);
    csr_write_register(REG_LEAF_BASE, 32'(leaf));
    csr_write_register(REG_ROOT_BASE, 32'(root));
    csr_expect(REG_LEAF_BASE, 32'(leaf) & LEAF_BASE_MASK, "LEAF_BASE");
    csr_expect(REG_ROOT_BASE, 32'(root) & ROOT_BASE_MASK, "ROOT_BASE");
    leaf_base = leaf;
    root_base = root;
  endtask

  task automatic enable_block();
    enable_allowed = 1'b1;
    csr_write_register(REG_CONTROL, 32'h1);
  endtask

  task automatic disable_block();
    csr_write_register(REG_CONTROL, 32'h0);
    cycles(8);
    enable_allowed = 1'b0;
    model.clear_lost_sets();
  endtask

  // Software clears both tables before every enable.
  task automatic clear_tables();
    dram_memory.clear();
    model.clear_tables();
    touched_lines.delete();
    ones_root_columns.delete();
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    model.drop_in_flight();
    clear_tables();
    rst_n <= 1'b1;
  endtask

  task automatic cfg_reset_pulse(int length);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    csr_abort = 1'b1;
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    csr_abort = 1'b0;
  endtask

  task automatic start_up(bit enable = 1'b1);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (core_reset_min) @(posedge clk);
      repeat (cfg_reset_min) @(posedge cfg_clk);
    join
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    csr_expect(REG_ID, ID_VALUE, "ID after reset");
    csr_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
    csr_expect(REG_LEAF_BASE, 32'h0, "LEAF_BASE after reset");
    csr_expect(REG_ROOT_BASE, 32'h0, "ROOT_BASE after reset");
    wait_status(32'h3);
    program_bases(30'h2080_0000, 30'h1234_C000);
    if (enable) begin
      enable_block();
    end
  endtask

  task automatic recover_after_core_reset();
    wait_status(32'h3);
    program_bases(leaf_base, root_base);
    enable_block();
  endtask

  // ---------------------------------------------------------------------------
  // Tables after a flush
  // ---------------------------------------------------------------------------
  // A root bit of a line that no request touched keeps its loaded value, and
  // every line with a set tag has its bit set. Where the bit is 1 the leaf
  // line holds exactly the model's tags. An uncorrectable root column goes
  // back as all ones.
  task automatic check_image();
    bit [29:0]    addrs [$];
    logic [511:0] data;
    logic [511:0] original;
    bit [22:0]    line;
    int           mismatches;
    mismatches = 0;
    dram_memory.addresses(addrs);
    foreach (addrs[index]) begin
      if (dram_memory.is_root_addr(addrs[index])) begin
        data     = dram_memory.read(addrs[index]);
        original = dram_memory.loaded_line(addrs[index]);
        for (int position = 0; position < 512; position++) begin
          line = {addrs[index][13:0], 9'(position)};
          if (touched_lines.exists(line)) begin
            // set or cleared by requests, judged below
          end else if (ones_root_columns.exists({addrs[index][13:0], 3'(position / 64)})) begin
            if (data[position] !== 1'b1) begin
              mismatches++;
              bench_error($sformatf("root bit of untouched leaf line %h is 0 in a column written back after an uncorrectable error",
                                    line));
            end
          end else if (data[position] !== original[position]) begin
            mismatches++;
            bench_error($sformatf("root bit of untouched leaf line %h is %b, loaded as %b",
                                  line, data[position], original[position]));
          end
          if (data[position] === 1'b1 && !model.line_poisoned(line) && dram_memory.leaf(line) !== model.leaf_line(line)) begin
            mismatches++;
            bench_error($sformatf("leaf line %h in DRAM differs from the model, root bit 1", line));
          end
          if (mismatches > 8) begin
            return;
          end
        end
      end else if (dram_memory.is_leaf_addr(addrs[index])) begin
        line = addrs[index][22:0];
        if (dram_memory.writes_of(addrs[index]) > 0 && !touched_lines.exists(line)) begin
          mismatches++;
          bench_error($sformatf("leaf line %h written back with no request to it", line));
        end
      end
    end
    foreach (touched_lines[touched]) begin
      if (model.line_has_tags(touched) && !model.line_poisoned(touched)) begin
        if (dram_memory.root_bit(touched) !== 1'b1) begin
          bench_error($sformatf("root bit of leaf line %h is 0 after flush, line holds tags", touched));
        end else if (dram_memory.leaf(touched) !== model.leaf_line(touched)) begin
          bench_error($sformatf("leaf line %h in DRAM differs from the model after flush", touched));
        end
      end
    end
  endtask

  // With no error injected, no cache has anything to count.
  task automatic check_counts_zero(string what);
    for (int cache = 0; cache < 5; cache++) begin
      csr_expect(REG_ECC_COUNT0 + 6'(cache), 32'h0, $sformatf("ECC_COUNT%0d %s", cache, what));
    end
  endtask

  bit final_counts = 1'b1;

  task automatic flush_and_check_image();
    logic [31:0] control;
    csr_read_register(REG_CONTROL, control);
    if (control[0] === 1'b1) begin
      disable_block();
    end
    wait_status(32'h3);
    check_image();
  endtask

  task automatic finish_test();
    drain();
    if (final_counts) begin
      check_counts_zero("at the end of the run");
    end
    flush_and_check_image();
    $display("%0d cycles: reads %0d, writes %0d, acknowledged %0d, error responses %0d", cycle,
             model.reads_answered, model.writes_accepted, model.writes_acked, model.errors_seen);
    $display("DRAM reads %0d/%0d/%0d/%0d/%0d, writes %0d/%0d/%0d/%0d/%0d (banks 0-3, root)",
             dram_reads[0], dram_reads[1], dram_reads[2], dram_reads[3], dram_reads[4],
             dram_writes[0], dram_writes[1], dram_writes[2], dram_writes[3], dram_writes[4]);
    if (model.reads_answered + model.writes_acked == 0) begin
      bench_error("no request completed");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Line helpers
  // ---------------------------------------------------------------------------
  function automatic logic [22:0] leaf_line(int bank, int set, int tag);
    return {15'(tag), 6'(set), 2'(bank)};
  endfunction

  function automatic void preload(logic [22:0] line, logic [511:0] data);
    dram_memory.load_leaf(line, data);
    model.load_leaf_line(line, data);
  endfunction

  function automatic void send_read(logic [22:0] line, int nibble);
    send({line, 7'(nibble)}, 1'b0, 4'h0);
  endfunction

  function automatic void send_write(logic [22:0] line, int nibble, logic [3:0] tags);
    send({line, 7'(nibble)}, 1'b1, tags);
  endfunction

  function automatic void send_line_reads(logic [22:0] line);
    for (int nibble = 0; nibble < 128; nibble++) begin
      send_read(line, nibble);
    end
  endfunction

  // Wait for write-backs too, which no response shows.
  task automatic settle();
    drain();
    cycles(40);
    wait_status(32'h3);
  endtask

  // Six new lines in the set push a line out of a four-way cache.
  int evict_round = 0;

  task automatic evict_leaf(logic [22:0] line);
    evict_round++;
    for (int index = 1; index <= 6; index++) begin
      send_write({15'(16'h7000 + 16 * evict_round + 2 * index), line[7:0]}, index, 4'h1);
    end
    settle();
  endtask

  int root_round = 0;

  task automatic evict_root(logic [13:0] root_line);
    root_round++;
    for (int index = 1; index <= 6; index++) begin
      send({8'(root_line[13:6] + 8'(8 * root_round + index)), root_line[5:0], 9'(index), 7'(0)}, 1'b0, 4'h0);
    end
    settle();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: feedthrough latency, then hits spread across the banks
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    logic [22:0] lines [$];
    longint      start_count;
    longint      window_cycles;
    longint      window_count;
    int          bank;
    start_up();
    feedthrough_latency();

    // warm-up
    for (int set = 0; set < 16; set++) begin
      for (int bank_index = 0; bank_index < 4; bank_index++) begin
        lines.push_back(leaf_line(bank_index, set, 15'h0123));
        send_write(leaf_line(bank_index, set, 15'h0123), random_range(0, 127), 4'hF);
      end
    end
    drain();
    foreach (lines[index]) begin
      send_read(lines[index], random_range(0, 127));
    end
    drain();

    // window
    window_cycles = 1000;
    for (int index = 0; index < 1300; index++) begin
      bank = index % 4;
      if (chance(50)) begin
        send_write(leaf_line(bank, random_range(0, 15), 15'h0123), random_range(0, 127), 4'(random32()));
      end else begin
        send_read(leaf_line(bank, random_range(0, 15), 15'h0123), random_range(0, 127));
      end
    end
    measure_latency = 1'b1;
    start_count = accepted_total;
    while (accepted_total == start_count) begin
      @(posedge clk);
    end
    cycles(100);
    start_count = accepted_total;
    cycles(int'(window_cycles));
    window_count = accepted_total - start_count;
    drain();
    measure_latency = 1'b0;
    $display("FIGURE throughput_pct %0d", window_count * 100 / window_cycles);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_count == 0) begin
      bench_error("no hit latency measured");
    end

    // one request per cycle, and a root-and-leaf hit within 12 cycles
    if (window_count < window_cycles) begin
      bench_error($sformatf("%0d requests accepted in %0d cycles of hits", window_count, window_cycles));
    end
    if (latency_max > 12) begin
      bench_error($sformatf("hit latency of %0d cycles", latency_max));
    end
    set_write_stream();
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Set-writes over the root sets
  // ---------------------------------------------------------------------------
  // Each write sets a root bit in a cached root line of another root set
  // than the write before it, so every write takes a root write buffer
  // entry, and the entries drain while a pass of another set is read.
  task automatic set_write_stream();
    longint first_accept;
    longint start_count;
    int     count;
    real    interval;
    count = 128;
    for (int root_set = 0; root_set < 16; root_set++) begin
      send_read(leaf_line(root_set % 4, 40, 15'h2000 + 2 * root_set), 0);
    end
    drain();
    for (int index = 0; index < count; index++) begin
      send_write(leaf_line(index % 4, 32 + index / 16, 15'h2000 + 2 * (index % 16)), index % 128, 4'h8);
    end
    start_count = accepted_total;
    while (accepted_total == start_count) begin
      @(posedge clk);
    end
    first_accept = last_accept_cycle;
    while (accepted_total - start_count < count) begin
      @(posedge clk);
    end
    interval = real'(last_accept_cycle - first_accept) / real'(count - 1);
    drain();
    $display("FIGURE set_write_interval_cycles %0.2f", interval);

    // A set-write takes its own pass and at most one drain cycle of the root.
    if (interval > 2.0) begin
      bench_error($sformatf("set-writes over the root sets accepted every %0.2f cycles, more than 2", interval));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Feedthrough latency
  // ---------------------------------------------------------------------------
  // A marker beat alone on the bus, timed from rrb_in to rrb_out.
  task automatic feedthrough_latency();
    feedthrough_pct = 100;
    cycles(50);
    feedthrough_pct = 0;
    cycles(4);
    marker_request = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50 && marker_cycles < 0; wait_cycles++) begin
      @(posedge clk);
    end
    marker_request = 1'b0;
    feedthrough_pct = 40;
    $display("FIGURE feedthrough_cycles %0d", marker_cycles);
    if (marker_cycles != 2) begin
      bench_error($sformatf("feedthrough took %0d cycles", marker_cycles));
    end
  endtask

  // ---------------------------------------------------------------------------
  // random: random traffic, latency spread and back-pressure everywhere
  // ---------------------------------------------------------------------------
  // Half the lines crowd a few bank sets, the other half one root set, so
  // both caches evict while requests meet on the same lines.
  function automatic logic [22:0] random_pool_line();
    int tags [6] = '{15'h0011, 15'h0012, 15'h0811, 15'h4011, 15'h4091, 15'h0013};
    if (chance(50)) begin
      return leaf_line(random_range(0, 3), random_range(0, 2), tags[random_range(0, 5)]);
    end
    return leaf_line(random_range(0, 3), random_range(5, 6), {8'(random_range(1, 10)), 7'h2A});
  endfunction

  task automatic random_traffic(int count, int read_pct);
    logic [22:0] line;
    int          nibble;
    for (int index = 0; index < count; index++) begin
      line   = random_pool_line();
      nibble = chance(50) ? random_range(0, 3) : random_range(0, 127);
      if (chance(read_pct)) begin
        send_read(line, nibble);
      end else begin
        send_write(line, nibble, chance(25) ? 4'h0 : 4'(random32()));
      end
    end
  endtask

  task automatic random_settings();
    fe_gap_pct         = 30;
    rsp_ready_pct      = 70;
    ack_ready_pct      = 70;
    dram_req_ready_pct = 60;
    dram_rsp_gap_pct   = 30;
    dram_latency_min   = 5;
    dram_latency_max   = 150;
  endtask

  // Every acknowledge slot taken while the front end takes no acknowledge,
  // so that each slot's ID is held while the others are written.
  task automatic write_burst();
    ack_ready_pct = 0;
    for (int index = 0; index < 80; index++) begin
      send_write(leaf_line(index % 4, 9, 15'h0777), index, 4'(index | 1));
    end
    cycles(300);
    if (model.outstanding_writes() < 64) begin
      bench_error($sformatf("%0d writes accepted with no acknowledge taken, fewer than the 64 slots",
                            model.outstanding_writes()));
    end
    ack_ready_pct = 100;
    drain();
  endtask

  // Write hits at one a cycle to eight cached lines of two sets of each
  // bank, a few nibbles apiece, so that writes to one word follow each
  // other closely while the write buffer runs full. Every written nibble
  // is read back afterwards.
  task automatic write_hit_stream();
    logic [22:0] lines [8];
    logic [29:0] written [$];
    logic [29:0] addr;
    fe_gap_pct    = 0;
    ack_ready_pct = 100;
    for (int bank = 0; bank < 4; bank++) begin
      foreach (lines[index]) begin
        lines[index] = leaf_line(bank, 20 + index % 2, 15'h0A41 + 15'(2 * (index / 2)));
        send_write(lines[index], 0, 4'h1);
      end
      drain();
      for (int index = 0; index < 160; index++) begin
        addr = {lines[random_range(0, 7)], 7'(16 * random_range(0, 7) + random_range(0, 1))};
        send(addr, 1'b1, 4'(random32()));
        written.push_back(addr);
      end
      drain();
    end
    foreach (written[index]) begin
      send(written[index], 1'b0, 4'h0);
    end
    drain();
  endtask

  // Eight writes to two cached lines of bank 1, in sets 20 and 21, sent back
  // to back in this order of lines and halves: B0 A1 B1 A1 B0 A1 B0 B0. The
  // bank's input queue holds them, the write buffer runs full, and the
  // second A1 merges into the first, whose entry then drains. The third A1
  // and the third B0 must then wait for a free write buffer slot. Every
  // written nibble is read back.
  task automatic case_merge_slots();
    logic [22:0] line_a;
    logic [22:0] line_b;
    logic [29:0] written [$];
    logic [29:0] addr;
    string       order;
    int          counts [4];
    int          slot;
    line_a = leaf_line(1, 20, 15'h0C41);
    line_b = leaf_line(1, 21, 15'h0C41);
    send_write(line_a, 0, 4'h1);
    send_write(line_b, 0, 4'h1);
    settle();
    order = "bABAbAbb";
    counts = '{default: 0};
    for (int index = 0; index < order.len(); index++) begin
      case (order[index])
        "A":     slot = 1;
        "b":     slot = 2;
        default: slot = 3;
      endcase
      addr = {(slot < 2) ? line_a : line_b, 7'((slot % 2) * 64 + counts[slot])};
      counts[slot]++;
      send(addr, 1'b1, 4'(index * 7 + 1));
      written.push_back(addr);
    end
    drain();
    foreach (written[index]) begin
      send(written[index], 1'b0, 4'h0);
    end
    drain();
  endtask

  // Lines X, Q and S share a set of the bank, Y and P another, and each is
  // present with a nibble of either half written. The second write to X.hi
  // is admitted as a merge into the first, whose entry can drain before the
  // second arrives, so the second then needs an entry of its own. The writes
  // to Y must still find room, and the read of X.hi returns the second write.
  task automatic case_merge_target_drained(int bank);
    logic [22:0] line_x;
    logic [22:0] line_q;
    logic [22:0] line_s;
    logic [22:0] line_y;
    logic [22:0] line_p;
    int          low;
    int          high;
    line_x = leaf_line(bank, 24, 15'h0D41);
    line_q = leaf_line(bank, 24, 15'h0D43);
    line_s = leaf_line(bank, 24, 15'h0D45);
    line_y = leaf_line(bank, 25, 15'h0D41);
    line_p = leaf_line(bank, 25, 15'h0D43);
    low    = 5;
    high   = 70;
    send_write(line_x, low, 4'h1);
    send_write(line_x, high, 4'h1);
    send_write(line_q, low, 4'h2);
    send_write(line_q, high, 4'h2);
    send_write(line_s, low, 4'h3);
    send_write(line_s, high, 4'h3);
    send_write(line_y, low, 4'h4);
    send_write(line_y, high, 4'h4);
    send_write(line_p, low, 4'h6);
    send_write(line_p, high, 4'h6);
    settle();

    send_write(line_x, low, 4'h0);
    send_write(line_x, high, 4'h5);
    send_write(line_x, high, 4'hA);
    send_read(line_p, low);
    send_write(line_y, high, 4'h7);
    send_write(line_y, low, 4'h8);
    send_read(line_q, high);
    send_read(line_s, high);
    send_read(line_x, high);
    drain();
    send_read(line_x, low);
    send_read(line_x, high);
    send_read(line_y, low);
    send_read(line_y, high);
    settle();
  endtask

  // Writes and reads over three lines of one set and two of another in each
  // bank, nibble 5 or 69 of each line, in random groups: a write of one half
  // of a line, two writes of the other half in a row, which merge, a read,
  // two writes to the other set and more reads. The second write of the pair
  // counts as a merge, so its entry must still be there when it arrives, or
  // the writes to the other set find the buffer full. Every written nibble
  // is read back.
  function automatic void write_group(logic [22:0] lines [5]);
    int first;
    int line;
    int half;
    first = random_range(0, 1);
    line  = first ? random_range(3, 4) : random_range(0, 2);
    half  = random_range(0, 1);
    if (chance(90)) begin
      send_write(lines[line], 64 * (1 - half) + 5, 4'(random32()));
    end
    send_write(lines[line], 64 * half + 5, 4'(random32()));
    send_write(lines[line], 64 * half + 5, 4'(random32()));
    repeat (chance(90) ? 1 : random_range(0, 2)) begin
      send_read(lines[random_range(0, 4)], 64 * random_range(0, 1) + 5);
    end
    repeat (2) begin
      line = first ? random_range(0, 2) : random_range(3, 4);
      send_write(lines[line], 64 * random_range(0, 1) + 5, 4'(random32()));
    end
    repeat (random_range(0, 2)) begin
      send_read(lines[random_range(0, 4)], 64 * random_range(0, 1) + 5);
    end
    send_idle(random_range(0, 6));
  endfunction

  task automatic write_hit_burst();
    logic [22:0] lines [5];
    fe_gap_pct    = 0;
    rsp_ready_pct = 100;
    ack_ready_pct = 100;
    for (int bank = 0; bank < 4; bank++) begin
      foreach (lines[index]) begin
        lines[index] = leaf_line(bank, (index < 3) ? 26 : 27, 15'h0D51 + 15'(2 * index));
        send_write(lines[index], 5, 4'h1);
        send_write(lines[index], 69, 4'h1);
      end
      settle();
      for (int group = 0; group < 60; group++) begin
        write_group(lines);
      end
      drain();
      foreach (lines[index]) begin
        send_read(lines[index], 5);
        send_read(lines[index], 69);
      end
      drain();
    end
  endtask

  // Set-writes at one a cycle into three cached root lines of one root set,
  // each setting a new bit, with reads of a fourth root line of the set and
  // of bits already set between them. The root's own write buffer sees the
  // same pattern of merges and drains as a bank's above.
  task automatic root_set_write_burst();
    logic [13:0] root_lines [4];
    logic [29:0] written [$];
    logic [29:0] addr;
    int          next_bit;
    foreach (root_lines[index]) begin
      root_lines[index] = {8'(8'hD0 + index), 6'h2E};
      send_read({root_lines[index], 9'd500}, 0);
    end
    settle();
    next_bit = 0;
    for (int index = 0; index < 96; index++) begin
      if (chance(60) || written.size() == 0) begin
        addr = {root_lines[random_range(0, 2)], 9'(next_bit), 7'(random_range(0, 127))};
        next_bit++;
        send(addr, 1'b1, 4'(random32() | 1));
        written.push_back(addr);
      end else if (chance(50)) begin
        send_read({root_lines[3], 9'(random_range(0, 511))}, random_range(0, 127));
      end else begin
        send(written[random_range(0, written.size() - 1)], 1'b0, 4'h0);
      end
    end
    drain();
    foreach (written[index]) begin
      send(written[index], 1'b0, 4'h0);
      send({written[index][29:7], ~written[index][6:0]}, 1'b0, 4'h0);
    end
    drain();
  endtask

  task automatic test_random();
    start_up();
    for (int index = 0; index < 24; index++) begin
      preload(random_pool_line(), chance(50) ? random_line() : '0);
    end
    write_burst();
    random_settings();
    random_traffic(1200, 55);
    drain();
    write_hit_stream();
    case_merge_slots();
    write_hit_burst();
    for (int bank = 0; bank < 4; bank++) begin
      case_merge_target_drained(bank);
    end
    root_set_write_burst();
    finish_test();
  endtask


  // ---------------------------------------------------------------------------
  // Protocol model counterexamples, bank 0 set 5
  // ---------------------------------------------------------------------------
  // Lines of these cases take tags below 15'h0200, apart from the other phases.
  function automatic logic [22:0] case_line(int tag);
    return leaf_line(0, 5, tag);
  endfunction

  // Four fresh lines of the set, sent back to back, push the newest line out.
  function automatic logic [22:0] evictor(logic [22:0] line, int index);
    return {15'(16'h7000 + 16 * evict_round + 2 * index), line[7:0]};
  endfunction

  function automatic void send_evictors(logic [22:0] line);
    for (int index = 1; index <= 4; index++) begin
      send_write(evictor(line, index), index, 4'h1);
    end
  endfunction

  // A read of a zero region brings the evictors' root lines into the root,
  // so they do not wait there behind root misses while the race runs.
  task automatic prepare_evictors(logic [22:0] line);
    evict_round++;
    for (int index = 1; index <= 4; index++) begin
      send_read(evictor(line, index), 0);
    end
    drain();
  endtask

  // Clear(L, s) racing a set-write to L forwarded after s, optionally with
  // L's root line absent and with bank 0 kept busy while the clear travels.
  task automatic case_clear_race(logic [22:0] line, bit root_absent, int busy_reads);
    send_write(line, 0, 4'h5);
    send_write(line, 0, 4'h0);
    drain();
    prepare_evictors(line);
    if (root_absent) begin
      evict_root(line[22:9]);
    end
    send_write(line, 0, 4'h0);
    send_evictors(line);
    send_write(line, 0, 4'h5);
    send_read(line, 0);
    for (int index = 0; index < busy_reads; index++) begin
      send_read(leaf_line(0, 6 + index % 40, 15'h0090), index);
    end
    settle();
    send_read(line, 0);
    drain();
  endtask

  // Clear(L, s) that the root must take: L went all-zero, its root line stays
  // cached, and no set-write to L follows s. Reads of lines that the bank
  // holds move the forward count past s before the clear is decided. The
  // next read of L is then a zero region and fetches nothing from DRAM.
  int clear_round = 0;

  task automatic case_clear_taken(int bank, int extra);
    logic [22:0] line;
    int          reads_before;
    clear_round++;
    line = leaf_line(bank, 50 + bank, 15'h0200 + 2 * clear_round);
    send_write(line, clear_round % 128, 4'h5);
    drain();
    send_write(line, clear_round % 128, 4'h0);
    drain();
    prepare_evictors(line);
    send_evictors(line);
    for (int index = 0; index < extra; index++) begin
      send_read(evictor(line, 1 + index % 4), index % 128);
    end
    settle();
    reads_before = dram_memory.reads_of(dram_memory.leaf_table_addr(line));
    send_read(line, clear_round % 128);
    send_read(line, 127 - clear_round % 128);
    drain();
    if (dram_memory.reads_of(dram_memory.leaf_table_addr(line)) != reads_before) begin
      bench_error($sformatf("leaf line %h read from DRAM after its all-zero eviction, so the clear was not taken",
                            line));
    end
  endtask

  // Clear(L, s) racing a set-write to L, with the set-write sent a given
  // number of cycles behind the evictors and the forward count moved by
  // hits beforehand, so that over the rounds the set-write meets the clear's
  // decision at every distance and takes every place in the forward history.
  // Forwards to the other banks follow it. The clear must be dropped or
  // come first, and the line keeps its tags.
  task automatic case_clear_sweep(int bank, int pad, int gap);
    logic [22:0] line;
    logic [22:0] pad_line;
    clear_round++;
    line     = leaf_line(bank, 60, 15'h0300 + 2 * clear_round);
    pad_line = leaf_line(bank, 61, 15'h0301);
    send_write(line, 0, 4'h5);
    send_write(line, 0, 4'h0);
    send_write(pad_line, 0, 4'h3);
    drain();
    prepare_evictors(line);
    for (int index = 0; index < pad; index++) begin
      send_read(pad_line, index);
    end
    send_evictors(line);
    send_idle(gap);
    send_write(line, 0, 4'h5);
    for (int index = 0; index < 6; index++) begin
      send_read(leaf_line((bank + 1 + index % 3) % 4, 61, 15'h0301), index);
    end
    settle();
    send_read(line, 0);
    drain();
  endtask

  // Set 56 of every bank holds four clean all-zero lines whose root bits are
  // stale 1s, each in a root line of its own. Four writes to each bank set,
  // whose root bits are 1 as well, push them all out, and set-writes into
  // 16 other cached root lines follow at once. The root's write buffer then
  // stays crowded while the 16 clears arrive, so the root decision station
  // takes none for up to three cycles in a row. Every clear must still be
  // taken, since the root lines stay cached and no write to a pushed-out
  // line follows, and a later read of each line fetches nothing from DRAM.
  // Root tags C6 and C7 keep these root lines apart from the zero regions
  // that the run reads earlier, whose cached copies would answer the reads.
  task automatic case_clear_burst();
    logic [22:0]  zero_lines [16];
    logic [22:0]  push_lines [16];
    logic [22:0]  set_lines [16];
    logic [511:0] root;
    int           reads_before [16];
    for (int index = 0; index < 16; index++) begin
      zero_lines[index] = leaf_line(index % 4, 56, {8'hC6, 6'(index), 1'b0});
      push_lines[index] = leaf_line(index % 4, 56, {8'hC6, 6'(index), 1'b1});
      set_lines[index]  = leaf_line(index % 4, 36 + index / 4, {8'hC7, 6'(16 + index), 1'b1});
      preload(zero_lines[index], '0);
      preload(push_lines[index], '0);
      root = dram_memory.read(dram_memory.root_table_addr(zero_lines[index]));
      root[zero_lines[index][8:0]] = 1'b1;
      root[push_lines[index][8:0]] = 1'b1;
      dram_memory.load_root(zero_lines[index][22:9], root);
    end

    // zero lines and root lines in place
    foreach (zero_lines[index]) begin
      send_read(zero_lines[index], index);
    end
    foreach (set_lines[index]) begin
      send_read(leaf_line(0, 58, {8'hC7, 6'(16 + index), 1'b1}), index);
    end
    settle();

    // burst
    foreach (push_lines[index]) begin
      send_write(push_lines[index], index, 4'h1);
    end
    foreach (set_lines[index]) begin
      send_write(set_lines[index], index, 4'h2);
    end
    settle();

    foreach (zero_lines[index]) begin
      reads_before[index] = dram_memory.reads_of(dram_memory.leaf_table_addr(zero_lines[index]));
      send_read(zero_lines[index], 127 - index);
    end
    drain();
    foreach (zero_lines[index]) begin
      if (dram_memory.reads_of(dram_memory.leaf_table_addr(zero_lines[index])) != reads_before[index]) begin
        bench_error($sformatf("leaf line %h read from DRAM after a burst of clears, so its clear was lost",
                              zero_lines[index]));
      end
    end
  endtask

  task automatic case_clears();
    for (int latency = 1; latency <= 41; latency += 20) begin
      dram_latency_min = latency;
      dram_latency_max = latency;
      case_clear_race(case_line(15'h0011), 1'b0, 0);
      case_clear_race(case_line(15'h0013), 1'b1, 0);
      case_clear_race(case_line(15'h0015), 1'b0, 40);
    end
    dram_latency_min = 8;
    dram_latency_max = 40;
  endtask

  // A read one to six cycles behind a write hit to the same nibble.
  task automatic case_drain_during_compare(logic [22:0] line);
    send_write(line, 0, 4'h1);
    drain();
    for (int gap = 0; gap <= 6; gap++) begin
      for (int second = 0; second < 2; second++) begin
        send_write(line, 0, 4'(gap * 2 + second + 2));
        send_idle(gap);
        send_read(line, 0);
        if (second == 1) begin
          send_read(line, 1);
        end
        drain();
      end
    end
  endtask

  // Five lines of one set and then 33 misses in bank 0.
  task automatic case_five_lines(logic [22:0] lines [5], logic [22:0] misses [33]);
    dram_latency_min = 60;
    dram_latency_max = 60;
    for (int index = 0; index < 5; index++) begin
      send_read(lines[index], index);
    end
    for (int index = 4; index >= 0; index--) begin
      send_read(lines[index], 10 + index);
    end
    foreach (misses[index]) begin
      send_read(misses[index], index);
    end
    settle();
  endtask

  // More joined requests to one missing line than the bank has places.
  task automatic case_join_places(logic [22:0] line);
    dram_latency_min = 120;
    dram_latency_max = 120;
    send_read(line, 0);
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 1) begin
        send_write(line, index % 8, 4'(index));
      end else begin
        send_read(line, index % 8);
      end
    end
    settle();
  endtask

  // A read placed one cycle at a time across the fill of a line whose
  // joined write replays after it.
  task automatic case_release(logic [22:0] hit_line, logic [22:0] lines [48]);
    int index;
    index = 0;
    send_write(hit_line, 0, 4'h5);
    drain();
    for (int latency = 10; latency <= 40; latency += 15) begin
      dram_latency_min = latency;
      dram_latency_max = latency;
      for (int offset = 0; offset < 16; offset++) begin
        send_write(hit_line, 0, 4'h5);
        send_write(lines[index], 0, 4'h5);
        send_idle(latency + offset);
        send_read(lines[index], 0);
        drain();
        index++;
      end
    end
  endtask

  // Writes merging into the older of two write-buffer entries.
  task automatic case_check_word_merge(logic [22:0] hit_line, logic [22:0] zero_line, logic [22:0] fill_line);
    dram_latency_min = 20;
    dram_latency_max = 20;
    send_write(hit_line, 3, 4'h2);
    drain();
    send_write(hit_line, 0, 4'h0);
    send_write(zero_line, 0, 4'h5);
    send_write(fill_line, 0, 4'h5);
    for (int index = 0; index < 24; index++) begin
      send_read(hit_line, index % 2);
    end
    send_read(zero_line, 0);
    send_read(fill_line, 0);
    settle();
    send_write(hit_line, 0, 4'h9);
    send_write(hit_line, 64, 4'h6);
    send_write(hit_line, 1, 4'h3);
    send_read(hit_line, 0);
    send_read(hit_line, 64);
    send_read(hit_line, 1);
    drain();
    evict_leaf(zero_line);
    send_read(zero_line, 0);
    send_read(fill_line, 0);
    send_line_reads(hit_line);
    settle();
    csr_expect(REG_ECC_COUNT0, 32'h0, "ECC_COUNT0 after merges with no injected error");
  endtask

  // The refill of a line behind its own write-back, with the scheduler stalled.
  task automatic case_refill_after_write_back(logic [22:0] line);
    for (int stall = 0; stall <= 30; stall += 15) begin
      send_read(line, 0);
      send_write(line, 0, 4'(stall / 15 + 5));
      prepare_evictors(line);
      if (stall > 0) begin
        dram_req_ready_pct = 0;
      end
      send_evictors(line);
      send_read(line, 0);
      cycles(10 + stall);
      dram_req_ready_pct = 100;
      settle();
    end
  endtask

  // Dirty lines of other caches fill the request register and the three
  // line slots of the DRAM port while the scheduler takes nothing. A dirty
  // line X is then pushed out and read again, so that its write-back waits
  // for a slot and its refill queues behind it. When the scheduler resumes,
  // X's slot is granted with its beats still to come, and only the refill's
  // wait for it keeps the refill behind the write-back. The read must then
  // see the written tags, which differ from those that DRAM held before.
  int refill_checked = 0;
  int refill_close = 0;
  int refill_hits = 0;

  task automatic check_refill_order(bit [29:0] addr, int reads_before, int writes_before, string what);
    longint gap;
    if (dram_memory.writes_of(addr) != writes_before + 1 || dram_memory.reads_of(addr) > reads_before + 1) begin
      bench_error($sformatf("%s: %0d write-backs and %0d refills of %h, expected one write-back", what,
                            dram_memory.writes_of(addr) - writes_before, dram_memory.reads_of(addr) - reads_before,
                            addr));
      return;
    end
    if (dram_memory.reads_of(addr) == reads_before) begin
      refill_hits++;
      return;
    end
    gap = dram_read_cycle[addr] - dram_write_cycle[addr];
    if (gap <= 0) begin
      bench_error($sformatf("%s: refill of %h reached the scheduler %0d cycles before its write-back", what, addr,
                            -gap));
    end
    refill_checked++;
    if (gap <= 2) begin
      refill_close++;
    end
  endtask

  // At the root, X is the first of four lines to enter an unused root set,
  // made dirty by a set-write, and the three clean lines after it leave X
  // as the pseudo-LRU way. A read of a fifth root line of the set then
  // pushes X out, and X's own read follows while the scheduler is held.
  task automatic refill_behind_held_write_back(int bank, bit root, int tag);
    logic [22:0]  fillers [$];
    logic [22:0]  line;
    logic [13:0]  root_line;
    logic [13:0]  root_lines [4];
    logic [511:0] data;
    bit [29:0]    addr;
    int           reads_before;
    int           writes_before;

    // dirty fillers and X
    for (int other = 0; other < 4; other++) begin
      if (other != bank || root) begin
        fillers.push_back(leaf_line(other, 20 + bank, tag + 2 * other));
      end
    end
    if (!root) begin
      fillers.push_back(leaf_line((bank + 1) % 4, 21 + bank, tag + 8));
    end
    foreach (fillers[index]) begin
      data = random_line();
      preload(fillers[index], data);
      send_write(fillers[index], 0, ~data[3:0]);
    end
    if (root) begin
      for (int way = 0; way < 4; way++) begin
        root_lines[way] = {8'(8'hC1 + 16 * way + bank), 6'(8 * bank + 14)};
      end
      root_line = root_lines[0];
      line      = {root_line, 9'(bank * 5 + 1)};
      addr      = {root_base[29:14], root_line};
      send_write(line, 0, 4'h9);
      for (int way = 1; way < 4; way++) begin
        drain();
        send_read({root_lines[way], 9'(bank * 5 + 1)}, 0);
      end
    end else begin
      line = leaf_line(bank, 20 + bank, tag + 10);
      addr = dram_memory.leaf_table_addr(line);
      data = random_line();
      preload(line, data);
      send_read(line, 1);
      send_write(line, 0, ~data[3:0]);
    end
    evict_round++;
    foreach (fillers[index]) begin
      for (int slot = 1; slot <= 4; slot++) begin
        send_read(evictor(fillers[index], slot), 0);
      end
    end
    if (!root) begin
      for (int slot = 1; slot <= 4; slot++) begin
        send_read(evictor(line, slot), 0);
      end
    end
    settle();
    reads_before  = dram_memory.reads_of(addr);
    writes_before = dram_memory.writes_of(addr);

    // scheduler held
    dram_req_ready_pct = 0;
    foreach (fillers[index]) begin
      send_evictors(fillers[index]);
    end
    cycles(60);
    if (root) begin
      send_read({8'(root_line[13:6] + 8'h40), root_line[5:0], 9'(bank * 5 + 1)}, 0);
    end else begin
      send_evictors(line);
    end
    cycles(40);
    send_read(line, 0);
    cycles(40);
    dram_req_ready_pct = 100;
    settle();
    check_refill_order(addr, reads_before, writes_before, $sformatf("%s line %h", root ? "root" : "leaf",
                       root ? 23'(root_line) : line));
  endtask

  task automatic refill_sweep();
    refill_checked = 0;
    refill_close   = 0;
    refill_hits    = 0;
    for (int bank = 0; bank < 4; bank++) begin
      refill_behind_held_write_back(bank, 1'b0, 15'h0240 + 16 * bank);
    end
    for (int index = 0; index < 2; index++) begin
      refill_behind_held_write_back(index, 1'b1, 15'h0280 + 16 * index);
    end
    $display("refills behind held write-backs: %0d lines, %0d of them taken within 2 cycles of the write-back, %0d reads found the line still cached",
             refill_checked, refill_close, refill_hits);
  endtask

  // Write W3 to line L reaches the read station one cycle at a time across
  // L's install, ahead of the replay of L's allocating write W1, followed by
  // write hits to another line of the set and to another set. With the
  // joined write of L's other half the replays come as in the model's case.
  // Without it the write hit takes the cycle that the second replay would
  // take, and the three writes need three write buffer entries.
  task automatic case_replay_behind_joined_write(logic [22:0] hit_line, logic [22:0] other_line,
                                                 logic [22:0] lines [$]);
    int index;
    index = 0;
    dram_latency_min = 20;
    dram_latency_max = 20;
    for (int joined = 1; joined >= 0; joined--) begin
      for (int offset = 36; offset <= 44; offset++) begin
        for (int gap = 0; gap <= 3; gap++) begin
          for (int late = 0; late <= 1; late++) begin
            send_read(leaf_line(2, 9, 15'(lines[index][22:8])), 0);
            send_write(hit_line, 0, 4'h4);
            send_write(other_line, 0, 4'h4);
            drain();
            send_write(lines[index], 0, 4'h1);
            if (joined == 1) begin
              send_write(lines[index], 64, 4'h2);
            end
            send_idle(offset);
            send_write(lines[index], 0, 4'h3);
            send_idle(gap);
            send_write(hit_line, 0, 4'h5);
            send_write(other_line, 0, 4'h6);
            send_idle(late);
            send_read(hit_line, 1);
            send_read(lines[index], 0);
            send_read(lines[index], 64);
            send_read(hit_line, 0);
            send_read(other_line, 0);
            drain();
            index++;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // clears: zero regions, root-line set-writes, all-zero evictions racing
  // ---------------------------------------------------------------------------
  task automatic test_clears();
    logic [22:0] line;
    logic [22:0] zero_lines [$];
    logic [22:0] root_lines [$];
    start_up();
    dram_latency_min = 8;
    dram_latency_max = 40;
    for (int set = 6; set < 46; set++) begin
      preload(leaf_line(0, set, 15'h0090), random_line());
    end
    case_clears();
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        case_clear_taken(bank, random_range(0, 24));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      send_write(leaf_line(bank, 61, 15'h0301), 1, 4'h9);
    end
    // The other banks' histories then hold reads alone.
    for (int index = 0; index < 96; index++) begin
      send_read(leaf_line((index % 3 + 3) % 4, 61, 15'h0301), index % 128);
    end
    drain();
    for (int round = 0; round < 40; round++) begin
      case_clear_sweep(2, (3 * round) % 32, 30 + round);
    end

    // The same race at fixed DRAM latencies, so that the gaps step the
    // set-write past the clear one cycle at a time.
    for (int latency = 8; latency <= 40; latency += 16) begin
      dram_latency_min = latency;
      dram_latency_max = latency;
      for (int gap = 30; gap < 50; gap++) begin
        case_clear_sweep(2, (3 * gap) % 32, gap);
      end
    end
    dram_latency_min = 8;
    dram_latency_max = 40;

    // zero regions: reads answered and zero writes dropped at the root
    for (int index = 0; index < 32; index++) begin
      line = leaf_line(random_range(0, 3), random_range(0, 63), 15'h5000 + 2 * index);
      send_read(line, random_range(0, 127));
      send_write(line, random_range(0, 127), 4'h0);
      send_read(line, random_range(0, 127));
    end
    drain();

    // set-writes and reads in one root line, back to back
    for (int index = 0; index < 16; index++) begin
      root_lines.push_back(leaf_line(index % 4, index / 4 + 8 * (index % 2), 15'h3AB0 + (index / 8)));
    end
    for (int round = 0; round < 4; round++) begin
      foreach (root_lines[index]) begin
        send_write(root_lines[index], random_range(0, 127), 4'(random32() | 1));
        send_read(root_lines[index], random_range(0, 127));
        if (index > 0) begin
          send_read(root_lines[index - 1], random_range(0, 3));
        end
      end
    end
    drain();
    foreach (root_lines[index]) begin
      for (int nibble = 0; nibble < 128; nibble += 9) begin
        send_read(root_lines[index], nibble);
      end
    end
    drain();

    // Lines differing only in A[29:22] share a bank set and a root set,
    // so each eviction round also misses and evicts in the root.
    for (int index = 0; index < 8; index++) begin
      zero_lines.push_back(leaf_line(1, 7, {8'(index + 1), 7'h15}));
    end
    for (int round = 0; round < 6; round++) begin
      foreach (zero_lines[index]) begin
        if (chance(60)) begin
          send_write(zero_lines[index], (index * 5 + round) % 128, 4'hA);
          send_write(zero_lines[index], (index * 5 + round) % 128, 4'h0);
        end
      end
      drain();
      for (int step = 0; step < 24; step++) begin
        line = zero_lines[random_range(0, 7)];
        case (random_range(0, 3))
          0:       send_write(line, random_range(0, 127), 4'(random32() | 2));
          1:       send_write(line, random_range(0, 127), 4'h0);
          default: send_read(line, random_range(0, 127));
        endcase
        fe_gap_pct = (round % 3) * 20;
      end
      drain();
      foreach (zero_lines[index]) begin
        for (int nibble = round; nibble < 128; nibble += 16) begin
          send_read(zero_lines[index], nibble);
        end
      end
      drain();
    end
    fe_gap_pct = 0;

    // Set-writes to the four cached root lines of one root set in turn, back
    // to back, each setting a new bit, so that the write buffer holds words
    // of several ways of the set while lookups of that set keep coming.
    for (int way = 0; way < 4; way++) begin
      send_read({8'(8'h70 + way), 6'h31, 9'(way)}, 0);
    end
    drain();
    for (int round = 0; round < 16; round++) begin
      for (int way = 0; way < 4; way++) begin
        send_write({8'(8'h70 + way), 6'h31, 9'(4 * round + way + 64)}, round, 4'(way + 1));
      end
    end
    drain();
    for (int round = 0; round < 16; round++) begin
      for (int way = 0; way < 4; way++) begin
        send_read({8'(8'h70 + way), 6'h31, 9'(4 * round + way + 64)}, round);
      end
    end
    drain();
    check_counts_zero("after set-writes to the four ways of a root set");

    foreach (written_addrs[index]) begin
      send(written_addrs[index], 1'b0, 4'h0);
    end
    drain();
    case_clear_burst();
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // conflict: full sets, full miss entries, fills against write hits
  // ---------------------------------------------------------------------------
  // Write hits to a set with no reservation are acknowledged as fast while
  // every way of another set of the bank is reserved by a miss.
  task automatic write_hit_latency(logic [22:0] line, output longint latency);
    ack_latency_max = 0;
    measure_ack     = 1'b1;
    for (int index = 0; index < 8; index++) begin
      send_idle(8);
      send_write(line, 16 * index + 5, 4'(index + 2));
    end
    send_idle(30);
    while (request_queue.size() > 0 || fe_req_valid) begin
      @(posedge clk);
    end
    cycles(30);
    measure_ack = 1'b0;
    latency     = ack_latency_max;
  endtask

  // Each call takes tags of its own, because its lines are preloaded after
  // other root lines are cached.
  task automatic hit_under_misses(int bank, int tag);
    logic [22:0] hot;
    logic [22:0] misses [4];
    longint      alone;
    longint      beside;
    hot = leaf_line(bank, 40, tag);
    for (int index = 0; index < 4; index++) begin
      misses[index] = leaf_line(bank, 41, tag + 16 + 15'h0100 * index);
      preload(misses[index], random_line());
      send_read(misses[index], 0);
    end
    send_write(hot, 0, 4'h3);
    drain();
    write_hit_latency(hot, alone);
    evict_leaf(misses[0]);
    dram_latency_min = 500;
    dram_latency_max = 500;
    foreach (misses[index]) begin
      send_idle(4);
      send_read(misses[index], 1);
    end
    cycles(60);
    write_hit_latency(hot, beside);
    $display("bank %0d write hit acknowledge: %0d cycles alone, %0d beside a full set of misses", bank, alone,
             beside);
    if (beside > alone) begin
      bench_error($sformatf("bank %0d write hits waited beside misses of another set: %0d cycles, %0d alone", bank,
                            beside, alone));
    end
    drain();
  endtask

  // Bank 0 takes misses in entries 0 to 16 first, so that writes to four
  // lines of one set take entries 17 to 20. A write to a fifth line of the
  // set must wait for a fill before it is ordered, so its acknowledge comes
  // no sooner than the DRAM latency. Zero-region reads bring the root lines
  // in first, so that the misses reach the bank together.
  task automatic fifth_line_behind_deep_entries(int tag);
    logic [22:0] others [17];
    logic [22:0] lines [5];
    foreach (others[index]) begin
      others[index] = leaf_line(0, 16 + index, tag);
      preload(others[index], random_line());
    end
    foreach (lines[index]) begin
      lines[index] = leaf_line(0, 60, tag + 2 * (index + 1));
      preload(lines[index], random_line());
      send_read(lines[index] ^ 23'h100, 0);
    end
    send_read(others[0] ^ 23'h100, 0);
    drain();

    dram_latency_min = 600;
    dram_latency_max = 600;
    ack_latency_max  = 0;
    measure_ack      = 1'b1;
    foreach (others[index]) begin
      send_read(others[index], index);
    end
    foreach (lines[index]) begin
      send_write(lines[index], index, 4'(index + 9));
    end
    drain();
    measure_ack = 1'b0;
    $display("bank 0 fifth write of a reserved set acknowledged after %0d cycles", ack_latency_max);
    if (ack_latency_max < 600) begin
      bench_error($sformatf("bank 0 ordered a fifth write of a set with all ways reserved after %0d cycles",
                            ack_latency_max));
    end
    foreach (lines[index]) begin
      send_read(lines[index], index);
    end
    drain();
  endtask

  // A write to bank 0 waits long in entry 28 for its fill, while the misses
  // of entries 0 to 27 finish. Reads that hit other sets then still go at one
  // a cycle and answer within 12 cycles. The deep request is a write, so that
  // no older read holds back the responses in request order.
  task automatic hits_beside_deep_entry(int tag);
    logic [22:0] hot [16];
    logic [22:0] others [28];
    logic [22:0] deep;
    foreach (hot[index]) begin
      hot[index] = leaf_line(0, 44 + index, tag);
      send_write(hot[index], index, 4'h6);
    end
    foreach (others[index]) begin
      others[index] = leaf_line(0, index, tag + 15'h0100);
      preload(others[index], random_line());
    end
    deep = leaf_line(0, 28, tag + 15'h0100);
    preload(deep, random_line());
    drain();

    dram_latency_min = 120;
    dram_latency_max = 120;
    foreach (others[index]) begin
      send_read(others[index], index);
    end
    while (dram_memory.reads_of(dram_memory.leaf_table_addr(others[27])) == 0) begin
      @(posedge clk);
    end
    dram_latency_min = 900;
    dram_latency_max = 900;
    send_write(deep, 1, 4'h9);
    cycles(300);

    latency_max     = 0;
    measure_latency = 1'b1;
    for (int index = 0; index < 160; index++) begin
      send_read(hot[index % 16], index % 128);
    end
    while (request_queue.size() > 0 || fe_req_valid) begin
      @(posedge clk);
    end
    cycles(30);
    measure_latency = 1'b0;
    $display("bank 0 hit latency beside a waiting entry 28: %0d cycles", latency_max);
    if (latency_max > 12) begin
      bench_error($sformatf("bank 0 hits beside a waiting entry 28 took %0d cycles", latency_max));
    end
    drain();
  endtask

  // Bank 2 holds k plain misses in entries 0 to k-1, so the next miss takes
  // entry k, and two or three requests join it. Every entry is released only
  // after its last joined request has replayed.
  function automatic logic [22:0] entry_round_line(int round, int set);
    return leaf_line(2, set, 15'h2400 + 15'(2 * round));
  endfunction

  task automatic load_entry_rounds();
    for (int round = 0; round < 32; round++) begin
      for (int set = 0; set <= round; set++) begin
        preload(entry_round_line(round, set), random_line());
      end
      preload(entry_round_line(round, 63), random_line());
    end
  endtask

  task automatic joins_in_every_entry();
    logic [22:0] line;
    dram_latency_min = 150;
    dram_latency_max = 200;
    for (int round = 0; round < 32; round++) begin
      send_read(entry_round_line(round, 63), round);
      drain();
      for (int set = 0; set < round; set++) begin
        send_read(entry_round_line(round, set), set);
      end
      line = entry_round_line(round, round);
      send_read(line, 3);
      send_write(line, 3 + round, 4'(round + 1));
      send_read(line, 3 + round);
      if (round % 2 == 1) begin
        send_read(line, 3);
      end
      drain();
    end
  endtask

  task automatic test_conflict();
    logic [22:0] set_lines [$];
    logic [22:0] miss_lines [$];
    logic [22:0] deep_lines [$];
    int          deep_banks [3] = '{0, 2, 3};
    logic [22:0] join_lines [$];
    logic [22:0] hot_line;
    logic [22:0] fill_lines [$];
    logic [22:0] sequence_line;
    logic [31:0] status;
    longint      start_cycle;
    longint      start_count;
    logic [22:0] case_lines [5];
    logic [22:0] case_misses [33];
    logic [22:0] release_lines [48];
    logic [22:0] replay_lines [$];
    start_up();

    // Tables are loaded before any root line is cached.
    for (int index = 0; index < 5; index++) begin
      set_lines.push_back(leaf_line(2, 33, 15'h0100 * (index + 1) + 15'h0007));
      preload(set_lines[index], random_line());
      case_lines[index] = case_line(15'h0040 + index);
      preload(case_lines[index], random_line());
    end
    for (int index = 0; index < 40; index++) begin
      miss_lines.push_back(leaf_line(1, index, 15'h0601 + 2 * (index % 4)));
      preload(miss_lines[index], random_line());
    end
    for (int index = 0; index < 24; index++) begin
      join_lines.push_back(leaf_line(2, index, 15'h0611 + 2 * (index % 4)));
      preload(join_lines[index], random_line());
    end
    for (int index = 0; index < 6; index++) begin
      fill_lines.push_back(leaf_line(3, 50, 15'h0A11 + 15'h0100 * index));
      preload(fill_lines[index], random_line());
    end
    foreach (case_misses[index]) begin
      case_misses[index] = leaf_line(0, index, 15'h0050 + index % 4);
      preload(case_misses[index], random_line());
    end
    foreach (release_lines[index]) begin
      release_lines[index] = case_line(15'h0100 + 2 * index);
      preload(release_lines[index], random_line());
    end
    for (int index = 0; index < 144; index++) begin
      replay_lines.push_back(case_line(15'h0160 + index));
      preload(replay_lines[index], random_line());
    end
    preload(case_line(15'h0060), random_line());
    preload(case_line(15'h0074), random_line());
    load_entry_rounds();

    // model counterexamples
    case_five_lines(case_lines, case_misses);
    case_join_places(case_line(15'h0060));
    case_drain_during_compare(case_line(15'h0070));
    case_release(case_line(15'h0070), release_lines);
    case_check_word_merge(case_line(15'h0071), case_line(15'h0072), case_line(15'h0074));
    case_replay_behind_joined_write(case_line(15'h0075), leaf_line(0, 6, 15'h0075), replay_lines);

    // five leaf lines in one bank set
    dram_latency_min = 30;
    dram_latency_max = 120;
    foreach (set_lines[index]) begin
      send_read(set_lines[index], index);
    end
    for (int index = 0; index < 60; index++) begin
      if (chance(50)) begin
        send_read(set_lines[random_range(0, 4)], random_range(0, 127));
      end else begin
        send_write(set_lines[random_range(0, 4)], random_range(0, 127), 4'(random32()));
      end
    end
    drain();

    // more than 32 misses in one bank
    dram_latency_min = 150;
    dram_latency_max = 250;
    foreach (miss_lines[index]) begin
      send_read(miss_lines[index], index);
      send_write(miss_lines[index], 127 - index, 4'(index));
      send_read(miss_lines[index], 127 - index);
    end
    cycles(60);
    csr_read_register(REG_STATUS, status);
    if (status[1] !== 1'b0) begin
      bench_error($sformatf("STATUS.idle is 1 with misses in flight (STATUS %h)", status));
    end
    drain();

    // two joined requests on each of 24 misses in bank 2
    foreach (join_lines[index]) begin
      send_read(join_lines[index], index);
      send_write(join_lines[index], 64 + index, 4'(index + 1));
      send_read(join_lines[index], 64 + index);
    end
    drain();

    // joined requests in each bank 2 entry
    joins_in_every_entry();

    hit_under_misses(2, 15'h0E21);
    hit_under_misses(0, 15'h4E21);
    fifth_line_behind_deep_entries(15'h6A01);
    hits_beside_deep_entry(15'h5C01);

    // fills and write hits in one set
    dram_latency_min = 3;
    dram_latency_max = 12;
    hot_line = leaf_line(3, 50, 15'h0A01);
    send_write(hot_line, 0, 4'h5);
    drain();
    for (int round = 0; round < 3; round++) begin
      foreach (fill_lines[index]) begin
        send_write(hot_line, random_range(0, 127), 4'(random32()));
        send_read(fill_lines[index], random_range(0, 127));
        send_write(hot_line, random_range(0, 127), 4'(random32()));
        send_write(fill_lines[index], random_range(0, 127), 4'(random32()));
        send_write(hot_line, random_range(0, 127), 4'(random32()));
      end
    end
    drain();
    send_line_reads(hot_line);
    send_line_reads(fill_lines[5]);
    send_line_reads(fill_lines[4]);
    drain();

    // sequential writes to one leaf line
    sequence_line = leaf_line(0, 12, 15'h0C0C);
    send_write(sequence_line, 0, 4'h1);
    drain();
    start_count = accepted_total;
    for (int nibble = 0; nibble < 128; nibble++) begin
      send_write(sequence_line, nibble, 4'(nibble + 3));
    end
    while (accepted_total == start_count) begin
      @(posedge clk);
    end
    start_cycle = last_accept_cycle;
    while (accepted_total < start_count + 128) begin
      @(posedge clk);
    end
    if (last_accept_cycle > start_cycle) begin
      $display("FIGURE sequential_write_pct %0d", 127 * 100 / (last_accept_cycle - start_cycle));
    end
    drain();
    send_line_reads(sequence_line);
    drain();

    // more than 32 misses at once in each of the other banks, so that every
    // miss entry of each bank reads from DRAM
    dram_latency_min = 150;
    dram_latency_max = 250;
    for (int index = 0; index < 34; index++) begin
      foreach (deep_banks[bank_index]) begin
        deep_lines.push_back(leaf_line(deep_banks[bank_index], index, 15'h0621 + 2 * (index % 4)));
        preload(deep_lines[deep_lines.size() - 1], random_line());
      end
    end
    foreach (deep_lines[index]) begin
      send_read(deep_lines[index], index % 128);
    end
    drain();
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // fills: back-to-back DRAM returns to one cache
  // ---------------------------------------------------------------------------
  task automatic held_fills(int cache, int expected, output real interval, output longint held);
    longint start_reads;
    longint previous;
    int     quiet;
    start_reads = dram_reads[cache];
    fill_count[cache] = 0;
    dram_hold_responses = 1'b1;
    quiet = 0;
    while (quiet < 100 && dram_reads[cache] - start_reads < expected) begin
      previous = dram_reads[cache];
      @(posedge clk);
      quiet = (dram_reads[cache] == previous) ? quiet + 1 : 0;
    end
    held = dram_reads[cache] - start_reads;
    cycles(4);
    dram_hold_responses = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 2000 && fill_count[cache] < held; wait_cycles++) begin
      @(posedge clk);
    end
    interval = 0.0;
    if (fill_count[cache] > 1) begin
      interval = real'(fill_last_cycle[cache] - fill_first_cycle[cache]) / real'(fill_count[cache] - 1);
    end
  endtask

  // A cache moves a line every 8/C cycles, 2 at C = 4.
  task automatic check_line_rate(string what, longint count, longint expected, real interval, int limit = 2);
    if (count != expected) begin
      bench_error($sformatf("%s: %0d lines timed, expected %0d", what, count, expected));
    end else if (interval > real'(limit)) begin
      bench_error($sformatf("%s: one line every %0.2f cycles, more than %0d", what, interval, limit));
    end
  endtask

  // Every way of sets 0 to sets-1 of each listed bank is made dirty, so that
  // the flush walk meets dirty lines alone at its start. The lines are
  // loaded after a flush has emptied the caches, with their root bits set,
  // so that no root line turns dirty and the root writes nothing back.
  task automatic dirty_banks(int banks [$], int sets, int tag);
    logic [22:0] lines [$];
    flush_and_check_image();
    foreach (banks[bank_index]) begin
      for (int set = 0; set < sets; set++) begin
        for (int way = 0; way < 4; way++) begin
          lines.push_back(leaf_line(banks[bank_index], set, tag + 2 * way));
          preload(lines[lines.size() - 1], random_line());
        end
      end
    end
    enable_block();
    foreach (lines[index]) begin
      send_write(lines[index], index % 128, 4'(index % 15 + 1));
    end
    drain();
  endtask

  // A flush with the scheduler always ready, timed from the first write-back
  // to the last. Only the dirty lines of the listed banks may be written.
  task automatic timed_flush(int banks [$], output longint count, output real interval);
    longint first;
    longint last;
    longint others;
    dram_req_ready_pct = 100;
    for (int cache = 0; cache < 5; cache++) begin
      writeback_count[cache] = 0;
    end
    disable_block();
    wait_status(32'h3);
    first  = -1;
    last   = 0;
    count  = 0;
    others = writeback_count[ROOT_CACHE_INDEX];
    for (int cache = 0; cache < 4; cache++) begin
      if (!(cache inside {banks})) begin
        others += writeback_count[cache];
      end else if (writeback_count[cache] > 0) begin
        count += writeback_count[cache];
        if (first < 0 || writeback_first_cycle[cache] < first) begin
          first = writeback_first_cycle[cache];
        end
        if (writeback_last_cycle[cache] > last) begin
          last = writeback_last_cycle[cache];
        end
      end
    end
    interval = 0.0;
    if (count > 1) begin
      interval = real'(last - first) / real'(count - 1);
    end
    if (others != 0) begin
      bench_error($sformatf("flush wrote back %0d lines of other caches", others));
    end
  endtask

  // Write-backs of one bank back to back, then of all four banks at once,
  // which share the DRAM port.
  task automatic flush_write_backs();
    longint count;
    real    interval;
    dirty_banks('{1}, 16, 15'h1E01);
    timed_flush('{1}, count, interval);
    $display("bank 1 flush: %0d dirty lines written back back to back", count);
    $display("FIGURE writeback_interval_cycles %0.2f", interval);
    check_line_rate("bank 1 write-backs", count, 64, interval);
    dirty_banks('{0, 1, 2, 3}, 8, 15'h1E11);
    timed_flush('{0, 1, 2, 3}, count, interval);
    $display("four banks flushed together: %0d write-backs, one every %0.2f cycles on the DRAM port", count,
             interval);
    if (count != 128) begin
      bench_error($sformatf("four banks flushed together wrote back %0d lines, expected 128", count));
    end
  endtask

  // Set-writes make all 256 lines of the root dirty, and their leaf lines
  // are pushed out before the flush, so that the root alone writes back in
  // it. The leaf lines use 16 bank sets, whose last four lines each are
  // pushed out by four reads of clean lines, which miss in turn and so take
  // every way. Those clean lines lie in the same root lines, with their root
  // bits loaded as set.
  task automatic root_flush_write_backs();
    logic [13:0] root_lines [256];
    logic [22:0] clean_lines [$];
    longint      count;
    longint      bank_lines;
    real         interval;
    flush_and_check_image();
    for (int index = 0; index < 256; index++) begin
      root_lines[index] = {8'(8'hA0 + index / 64), 6'(index % 64)};
    end
    for (int group = 0; group < 16; group++) begin
      for (int way = 0; way < 4; way++) begin
        clean_lines.push_back({root_lines[16 * way + group], 1'b1, 6'(48 + group / 4), 2'(group % 4)});
        preload(clean_lines[clean_lines.size() - 1], random_line());
      end
    end
    enable_block();
    foreach (root_lines[index]) begin
      send_write({root_lines[index], 1'b0, 6'(48 + (index % 16) / 4), 2'(index % 4)}, index % 128,
                 4'(index % 15 + 1));
    end
    foreach (clean_lines[index]) begin
      send_read(clean_lines[index], index % 128);
    end
    settle();

    // flush timed on the scheduler port
    dram_req_ready_pct = 100;
    for (int cache = 0; cache < 5; cache++) begin
      writeback_count[cache] = 0;
    end
    disable_block();
    wait_status(32'h3);
    count      = writeback_count[ROOT_CACHE_INDEX];
    bank_lines = writeback_count[0] + writeback_count[1] + writeback_count[2] + writeback_count[3];
    interval   = 0.0;
    if (count > 1) begin
      interval = real'(writeback_last_cycle[ROOT_CACHE_INDEX] - writeback_first_cycle[ROOT_CACHE_INDEX]) /
                 real'(count - 1);
    end
    $display("root flush: %0d write-backs, one every %0.2f cycles", count, interval);
    if (bank_lines != 0) begin
      bench_error($sformatf("root flush: the banks wrote back %0d lines, expected none", bank_lines));
    end
    check_line_rate("root write-backs", count, 256, interval);
  endtask

  // Every way of the bank is dirty, and reads of 256 other lines of the same
  // sets follow back to back, so that each miss evicts a dirty line and the
  // bank fills and writes back in turn. The root lines of the read lines are
  // cached first. Fills are timed when the scheduler's return is taken, and
  // write-backs when their request is taken.
  task automatic mixed_line_rate(int bank);
    logic [22:0] lines [$];
    real         fill_interval;
    real         writeback_interval;
    dram_latency_min   = 1;
    dram_latency_max   = 1;
    dram_shuffle       = 1'b0;
    dram_req_ready_pct = 100;
    dirty_banks('{bank}, 64, 15'h1E41);
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 64; set++) begin
        lines.push_back(leaf_line(bank, set, 15'h2E51 + 2 * way));
        preload(lines[lines.size() - 1], random_line());
      end
      send_read(leaf_line((bank + 1) % 4, 0, 15'h2E51 + 2 * way), 0);
    end
    drain();

    fill_count[bank]      = 0;
    writeback_count[bank] = 0;
    foreach (lines[index]) begin
      send_read(lines[index], index % 128);
    end
    settle();
    if (fill_count[bank] != 256 || writeback_count[bank] != 256) begin
      bench_error($sformatf("bank %0d mixed stream: %0d fills and %0d write-backs, expected 256 each", bank,
                            fill_count[bank], writeback_count[bank]));
    end
    fill_interval      = 0.0;
    writeback_interval = 0.0;
    if (fill_count[bank] > 1) begin
      fill_interval = real'(fill_last_cycle[bank] - fill_first_cycle[bank]) / real'(fill_count[bank] - 1);
    end
    if (writeback_count[bank] > 1) begin
      writeback_interval = real'(writeback_last_cycle[bank] - writeback_first_cycle[bank]) /
                           real'(writeback_count[bank] - 1);
    end
    $display("bank %0d mixed stream: %0d fills and %0d write-backs", bank, fill_count[bank],
             writeback_count[bank]);
    $display("mixed fill_interval %0.2f writeback_interval %0.2f", fill_interval, writeback_interval);
  endtask

  // Pseudo-LRU never takes the line that its set used last. Root lines
  // A, B and C fill three ways of an unused root set, and a read of D
  // misses. While D's fill is on its way, reads of A, B and C hit, and the
  // fill then answers the read of D, which is the set's last use. A miss on
  // a fifth root line must take another way, so a second read of D fetches
  // nothing from DRAM.
  task automatic root_last_use_kept();
    logic [13:0] root_lines [5];
    int          reads_before;
    foreach (root_lines[index]) begin
      root_lines[index] = {8'(8'hE0 + index), 6'h3C};
    end
    dram_latency_min = 20;
    dram_latency_max = 20;
    for (int index = 0; index < 3; index++) begin
      send_read({root_lines[index], 9'(index)}, 0);
      drain();
    end
    dram_latency_min = 150;
    dram_latency_max = 150;
    send_read({root_lines[3], 9'd3}, 0);
    for (int index = 0; index < 3; index++) begin
      send_read({root_lines[index], 9'(index + 8)}, 1);
    end
    drain();
    dram_latency_min = 20;
    dram_latency_max = 20;
    send_read({root_lines[4], 9'd4}, 0);
    drain();
    reads_before = dram_memory.reads_of({root_base[29:14], root_lines[3]});
    send_read({root_lines[3], 9'd11}, 2);
    drain();
    if (dram_memory.reads_of({root_base[29:14], root_lines[3]}) != reads_before) begin
      bench_error($sformatf("root line %h, the last use of its set, was the victim of the next miss",
                            root_lines[3]));
    end
  endtask

  // Reads presented back to back, each a miss of the cache. The scheduler
  // returns every read 2 cycles after taking it (latency 1 in its model), so
  // that the cache sets the pace. Fills are timed when the scheduler's return
  // is taken, and write-backs when their request is taken. The interval
  // returned is the larger of the two.
  task automatic timed_misses(string what, int cache, logic [22:0] lines [$], int write_backs, int limit,
                              output real interval);
    real fill_interval;
    real writeback_interval;
    dram_latency_min   = 1;
    dram_latency_max   = 1;
    dram_shuffle       = 1'b0;
    dram_req_ready_pct = 100;
    fill_count[cache]      = 0;
    writeback_count[cache] = 0;
    foreach (lines[index]) begin
      send_read(lines[index], index % 128);
    end
    settle();

    fill_interval      = 0.0;
    writeback_interval = 0.0;
    if (fill_count[cache] > 1) begin
      fill_interval = real'(fill_last_cycle[cache] - fill_first_cycle[cache]) / real'(fill_count[cache] - 1);
    end
    if (writeback_count[cache] > 1) begin
      writeback_interval = real'(writeback_last_cycle[cache] - writeback_first_cycle[cache]) /
                           real'(writeback_count[cache] - 1);
    end
    $display("%s: %0d fills, one every %0.2f cycles, %0d write-backs, one every %0.2f cycles", what,
             fill_count[cache], fill_interval, writeback_count[cache], writeback_interval);
    check_line_rate({what, ", fills"}, fill_count[cache], lines.size(), fill_interval, limit);
    interval = fill_interval;
    if (write_backs == 0 && writeback_count[cache] != 0) begin
      bench_error($sformatf("%s: %0d write-backs, expected none", what, writeback_count[cache]));
    end else if (write_backs > 0) begin
      check_line_rate({what, ", write-backs"}, writeback_count[cache], write_backs, writeback_interval, limit);
      if (writeback_interval > interval) begin
        interval = writeback_interval;
      end
    end
  endtask

  // Bank tags tag to tag+7 in all 64 sets of the bank, 512 lines held in
  // DRAM with their root bits set. Tags tag+4 to tag+7 first fill the free
  // ways, and after a write to each of them tags tag to tag+3 push them out,
  // a fill and a dirty write-back per miss. Tags tag+4 to tag+7 then come
  // back over the clean lines. A fill with its write-back moves two lines,
  // so it may take 4 cycles. The bank must be empty and its root lines
  // uncached, as after a flush. The case takes no flush of its own, to keep
  // the run short.
  task automatic bank_line_rate(int bank, int tag);
    logic [22:0] low_lines [$];
    logic [22:0] high_lines [$];
    real         interval;
    for (int offset = 0; offset < 8; offset++) begin
      for (int set = 0; set < 64; set++) begin
        if (offset < 4) begin
          low_lines.push_back(leaf_line(bank, set, tag + offset));
        end else begin
          high_lines.push_back(leaf_line(bank, set, tag + offset));
        end
        preload(leaf_line(bank, set, tag + offset), random_line());
      end
    end
    enable_block();

    // root lines cached by zero regions of the next bank
    for (int offset = 0; offset < 8; offset += 2) begin
      send_read(leaf_line((bank + 1) % 4, 0, tag + offset), 0);
    end
    drain();

    // free ways
    timed_misses($sformatf("bank %0d into free ways", bank), bank, high_lines, 0, 2, interval);
    $display("FIGURE stream_fill_interval_cycles %0.2f", interval);

    // dirty victims
    foreach (high_lines[index]) begin
      send_write(high_lines[index], index % 128, 4'(index % 15 + 1));
    end
    drain();
    timed_misses($sformatf("bank %0d over dirty lines", bank), bank, low_lines, 256, 4, interval);
    $display("FIGURE dirty_evict_fill_interval_cycles %0.2f", interval);

    // clean victims
    timed_misses($sformatf("bank %0d over clean lines", bank), bank, high_lines, 0, 2, interval);
    $display("FIGURE evict_fill_interval_cycles %0.2f", interval);
  endtask

  // Root tags root_tag to root_tag+3 in all 64 root sets fill the free ways
  // after a flush, and root_tag+4 to root_tag+7 then push them out. Their
  // root bits are all 0, so no read reaches a bank.
  task automatic root_line_rate(int root_tag);
    logic [22:0] lines [$];
    real         interval;
    flush_and_check_image();
    enable_block();
    for (int round = 0; round < 2; round++) begin
      lines.delete();
      for (int offset = 4 * round; offset < 4 * round + 4; offset++) begin
        for (int set = 0; set < 64; set++) begin
          lines.push_back({8'(root_tag + offset), 6'(set), 9'(set)});
        end
      end
      timed_misses(round == 0 ? "root into free ways" : "root over clean lines", ROOT_CACHE_INDEX, lines, 0, 2,
                   interval);
      if (round == 0) begin
        $display("FIGURE root_stream_fill_interval_cycles %0.2f", interval);
      end else begin
        $display("FIGURE root_evict_fill_interval_cycles %0.2f", interval);
      end
    end
  endtask

  task automatic test_fills();
    logic [22:0] lines [$];
    logic [22:0] set_lines [$];
    logic [22:0] root_probe [$];
    real         interval;
    longint      held;
    start_up();
    dram_latency_min = 1;
    dram_latency_max = 1;
    dram_shuffle     = 1'b0;
    preload(case_line(15'h0031), random_line());
    case_refill_after_write_back(case_line(15'h0031));
    refill_sweep();
    dram_latency_min = 1;
    dram_latency_max = 1;

    // bank 3, with its root line cached first
    for (int index = 0; index < 24; index++) begin
      lines.push_back(leaf_line(3, index * 2, 15'h0E00 + (index % 2)));
      preload(lines[index], random_line());
    end
    send_read(leaf_line(3, 63, 15'h0E00), 0);
    drain();
    foreach (lines[index]) begin
      send_read(lines[index], index);
    end
    held_fills(3, 24, interval, held);
    $display("bank 3 fills: %0d held, then returned back to back", held);
    $display("FIGURE fill_interval_cycles %0.2f", interval);
    check_line_rate("bank 3 fills", held, 24, interval);
    drain();

    // bank 0, four lines of one set after another, so that installs of a
    // set queue up and the later fills take the higher fill buffers
    for (int index = 0; index < 30; index++) begin
      set_lines.push_back(leaf_line(0, 40 + (index + 2) / 3, 15'h0E10 + 2 * ((index + 2) % 3)));
      preload(set_lines[index], random_line());
    end
    for (int index = 0; index < 4; index++) begin
      send_read(leaf_line(0, 39, 15'h0E10 + 2 * index), 0);
    end
    drain();
    foreach (set_lines[index]) begin
      send_read(set_lines[index], 3 * index);
    end
    held_fills(0, 30, interval, held);
    drain();
    foreach (set_lines[index]) begin
      send_read(set_lines[index], 127 - index);
    end
    drain();

    // root fills, one root line in each of 12 root sets
    for (int index = 0; index < 12; index++) begin
      root_probe.push_back(leaf_line(index % 4, 20 + index, {8'h51, 6'(index), 1'b0}));
      preload(root_probe[index], random_line());
    end
    foreach (root_probe[index]) begin
      send_read(root_probe[index], 127 - index);
    end
    held_fills(ROOT_CACHE_INDEX, 12, interval, held);
    $display("root fills: %0d held, then returned back to back", held);
    $display("FIGURE root_fill_interval_cycles %0.2f", interval);
    check_line_rate("root fills", held, 12, interval);
    drain();

    // both at once
    dram_latency_max = 60;
    dram_shuffle     = 1'b1;
    foreach (lines[index]) begin
      send_write(lines[index], 64 + index, 4'(index));
      send_read(lines[index], 64 + index);
    end
    foreach (root_probe[index]) begin
      for (int nibble = index % 4; nibble < 128; nibble += 4) begin
        send_read(root_probe[index], nibble);
      end
    end
    root_last_use_kept();
    drain();
    mixed_line_rate(2);
    flush_write_backs();
    root_flush_write_backs();

    // root tags 90 to 97, then bank 0 tags 3600 to 3607 (root lines 1B00 to
    // 1B03), which the root case leaves empty since it reaches no bank
    root_line_rate(8'h90);
    bank_line_rate(0, 15'h3600);
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // ecc: injected single and double errors in bank and root fills
  // ---------------------------------------------------------------------------
  task automatic ecc_arm(int cache, bit double_error, int column, int position, bit tag_word = 1'b0);
    logic [31:0] value;
    logic [31:0] data;
    value = {17'h0, tag_word, 6'(position), 3'(column), double_error, 3'(cache), 1'b1};
    csr_write_register(REG_ECC_INJECT, value);
    for (int attempt = 0; attempt < 20; attempt++) begin
      csr_read_register(REG_ECC_INJECT, data);
      if (data[0] === 1'b0) begin
        break;
      end
    end
    if (data[0] !== 1'b0) begin
      bench_error($sformatf("ECC_INJECT.armed did not clear (%h)", data));
    end
    if (data[14:1] !== value[14:1]) begin
      bench_error($sformatf("ECC_INJECT reads %h after arming with %h", data, value));
    end
  endtask

  task automatic ecc_counts(int cache, output int corrected, output int uncorrectable);
    logic [31:0] data;
    csr_read_register(REG_ECC_COUNT0 + 6'(cache), data);
    corrected     = int'(data[15:0]);
    uncorrectable = int'(data[31:16]);
  endtask

  task automatic ecc_clear_count(int cache);
    csr_write_register(REG_ECC_COUNT0 + 6'(cache), 32'h0001_0001);
    csr_expect(REG_ECC_COUNT0 + 6'(cache), 32'h0, "ECC count after a clearing write");
  endtask

  task automatic expect_counts(int cache, bit double_error);
    int corrected;
    int uncorrectable;
    ecc_counts(cache, corrected, uncorrectable);
    if (double_error ? (uncorrectable == 0) : (corrected == 0 || uncorrectable != 0)) begin
      bench_error($sformatf("cache %0d %s error: counts corrected %0d, uncorrectable %0d", cache,
                            double_error ? "double" : "single", corrected, uncorrectable));
    end
  endtask

  task automatic check_dram_leaf(logic [22:0] line);
    if (dram_memory.leaf(line) !== model.leaf_line(line)) begin
      bench_error($sformatf("leaf line %h in DRAM differs from the model after write-back", line));
    end
  endtask

  task automatic ecc_bank_single(int bank);
    logic [22:0] line;
    int column;
    int position;
    line     = leaf_line(bank, 17, 15'h1A2B + 4 * bank);
    column   = 3;
    position = 9;
    preload(line, random_line());
    ecc_arm(bank, 1'b0, column, position);

    // read
    send_read(line, 16 * column + position / 4);
    send_read(line, 16 * column);
    send_read(line, 16 * ((column + 4) % 8));
    drain();
    expect_counts(bank, 1'b0);

    // write, then eviction
    send_write(line, 16 * column + position / 4, 4'hC);
    send_read(line, 16 * column + position / 4);
    drain();
    evict_leaf(line);
    check_dram_leaf(line);
    send_line_reads(line);
    drain();
    ecc_clear_count(bank);
  endtask

  task automatic ecc_bank_double(int bank);
    logic [22:0]  line;
    logic [511:0] data;
    logic [63:0]  flips;
    int column;
    int position;
    line     = leaf_line(bank, 40, 15'h0B0D + 4 * bank);
    column   = 6;
    position = 33;

    // The injected pair are the only ones, so the raw line reads all zero.
    data = '0;
    data[64 * column + position]     = 1'b1;
    data[64 * column + position + 1] = 1'b1;
    flips = data[64 * column +: 64];
    preload(line, data);
    ecc_arm(bank, 1'b1, column, position);

    // read
    model.poison_column(line, column, flips);
    send_read(line, 16 * column + position / 4);
    send_read(line, 16 * column + 4);
    send_read(line, 16 * ((column + 1) % 4 + 4));
    send_read(line, 0);
    drain();
    expect_counts(bank, 1'b1);

    // A clean victim is not written back and is never taken as all-zero.
    evict_leaf(line);
    model.drop_raw(line);
    send_read(line, 16 * column + position / 4);
    drain();
    evict_leaf(line);

    // write into the poisoned column, then a dirty eviction
    ecc_arm(bank, 1'b1, column, position);
    model.poison_column(line, column, flips);
    send_read(line, 16 * column + position / 4);
    send_write(line, 16 * column + 4, 4'h9);
    send_read(line, 16 * column + 4);
    send_read(line, 16 * column + position / 4);
    drain();
    expect_counts(bank, 1'b1);
    evict_leaf(line);
    model.write_back_raw(line);
    check_dram_leaf(line);
    send_line_reads(line);
    drain();
    ecc_clear_count(bank);
  endtask

  // An uncorrectable root column is counted only, and its bits are taken as 1.
  task automatic ecc_root(bit double_error, logic [13:0] root_line);
    logic [511:0] data;
    logic [63:0]  column_bits;
    int column;
    int position;
    column   = 5;
    position = 20;
    preload({root_line, 3'(column), 6'(position)}, random_line());
    ecc_arm(ROOT_CACHE_INDEX, double_error, column, position);
    if (double_error) begin
      ones_root_columns[{root_line, 3'(column)}] = 1'b1;
    end

    // read
    send_read({root_line, 3'(column), 6'(position)}, 7);
    send_read({root_line, 3'(column), 6'(position + 1)}, 8);
    send_read({root_line, 3'((column + 1) % 8), 6'(position)}, 9);
    drain();
    expect_counts(ROOT_CACHE_INDEX, double_error);

    // write, then eviction
    send_write({root_line, 3'(column), 6'(position + 2)}, 10, 4'h3);
    send_read({root_line, 3'(column), 6'(position + 2)}, 10);
    drain();
    evict_root(root_line);
    data        = dram_memory.read({root_base[29:14], root_line});
    column_bits = data[64 * column +: 64];
    if (double_error && column_bits !== '1) begin
      bench_error($sformatf("uncorrectable root column written back as %h, not all ones", column_bits));
    end
    if (!double_error && (column_bits[position] !== 1'b1 || column_bits[position + 2] !== 1'b1)) begin
      bench_error($sformatf("root column written back as %h after a corrected error", column_bits));
    end
    send_read({root_line, 3'(column), 6'(position)}, 7);
    send_read({root_line, 3'(column), 6'(position + 1)}, 8);
    send_read({root_line, 3'(column), 6'(position + 2)}, 10);
    drain();
    ecc_clear_count(ROOT_CACHE_INDEX);
  endtask

  // A later write of ECC_INJECT with armed 0 changes no pending injection,
  // and the read that allocates a line with an injected error elsewhere is
  // answered clean and not counted.
  task automatic ecc_bank_fields(int bank);
    logic [22:0]  line;
    logic [511:0] data;
    int           corrected;
    int           uncorrectable;
    line = leaf_line(bank, 23, 15'h1C3D + 4 * bank);
    data = random_line();
    preload(line, data);
    ecc_arm(bank, 1'b0, 2, 17);
    csr_write_register(REG_ECC_INJECT, {18'h0, 6'd40, 3'd6, 1'b1, 3'(bank), 1'b0});
    send_read(line, 16 * 6 + 10);
    drain();
    ecc_counts(bank, corrected, uncorrectable);
    if (corrected != 0 || uncorrectable != 0) begin
      bench_error($sformatf("bank %0d counted %0d/%0d for a read of a column with no error", bank, corrected,
                            uncorrectable));
    end
    send_read(line, 16 * 2 + 4);
    send_read(line, 16 * 6 + 10);
    drain();
    ecc_counts(bank, corrected, uncorrectable);
    if (corrected != 1 || uncorrectable != 0) begin
      bench_error($sformatf("bank %0d single error armed before a field rewrite: counts corrected %0d, uncorrectable %0d",
                            bank, corrected, uncorrectable));
    end
    ecc_clear_count(bank);
  endtask

  // Writes to every column of a half whose one column is uncorrectable, back
  // to back, so that each merges into the word that the one before buffered.
  task automatic ecc_bank_double_half(int bank, int column);
    logic [22:0]  line;
    logic [511:0] data;
    logic [63:0]  flips;
    int           half;
    line = leaf_line(bank, 29, 15'h0D0B + 4 * bank);
    half = column / 4;
    data = random_line();
    preload(line, data);
    flips = '0;
    flips[11] = 1'b1;
    flips[12] = 1'b1;
    ecc_arm(bank, 1'b1, column, 11);
    model.poison_column(line, column, flips);
    send_read(line, 16 * ((column + 4) % 8) + 3);
    drain();
    for (int offset = 0; offset < 4; offset++) begin
      send_write(line, 16 * (4 * half + (column + offset) % 4) + 2 + offset, 4'(offset + 9));
    end
    for (int offset = 0; offset < 4; offset++) begin
      send_read(line, 16 * (4 * half + offset) + 2 + (4 + offset - column % 4) % 4);
      send_read(line, 16 * (4 * half + offset) + 3);
    end
    drain();
    evict_leaf(line);
    model.write_back_raw(line);
    check_dram_leaf(line);
    ecc_clear_count(bank);
  endtask

  // A double error in the tag word of line L. The next read of L finds its
  // way invalid, fetches L again and answers with error 1, as does every
  // read of L's set until a flush starts. Reads of another set are clean.
  // Position 22 is the last coded bit, whose pair is bit 0.
  task automatic ecc_bank_tag(int bank, int position);
    logic [22:0] line;
    logic [22:0] neighbour;
    logic [22:0] other;
    int          corrected;
    int          uncorrectable;
    line      = leaf_line(bank, 45, 15'h0E0F + 4 * bank);
    neighbour = leaf_line(bank, 45, 15'h0E2F + 4 * bank);
    other     = leaf_line(bank, 46, 15'h0E0F + 4 * bank);
    preload(line, random_line());
    preload(neighbour, random_line());
    preload(other, random_line());
    ecc_arm(bank, 1'b1, 0, position, 1'b1);

    // The install that takes the error answers from the fill. Any later
    // lookup of the set finds the error, so L is alone in flight.
    send_read(line, 3);
    drain();
    ecc_counts(bank, corrected, uncorrectable);
    if (corrected != 0 || uncorrectable != 0) begin
      bench_error($sformatf("bank %0d counted %0d/%0d before the tag word was read", bank, corrected,
                            uncorrectable));
    end

    // the set is lost from the read that finds the error on
    model.lose_set(line);
    send_read(line, 3);
    send_read(line, 70);
    send_read(neighbour, 5);
    send_read(other, 3);
    send_read(other, 4);
    send_write(line, 9, 4'hA);
    send_read(line, 9);
    send_write(neighbour, 100, 4'h6);
    send_read(neighbour, 100);
    drain();
    expect_counts(bank, 1'b1);
    ecc_clear_count(bank);

    // a flush clears the mark
    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(line, 9);
    send_read(line, 3);
    send_read(neighbour, 100);
    drain();
    check_counts_zero("after the flush of a lost set");
  endtask

  // The error is still in the tag word when the block is flushed. The flush
  // finds it and marks the set, which stays lost after the flush until the
  // next one.
  task automatic ecc_bank_tag_flush(int bank);
    logic [22:0] line;
    logic [22:0] neighbour;
    logic [22:0] other;
    line      = leaf_line(bank, 47, 15'h0E4F + 4 * bank);
    neighbour = leaf_line(bank, 47, 15'h0E5F + 4 * bank);
    other     = leaf_line(bank, 48, 15'h0E5F + 4 * bank);
    preload(line, random_line());
    preload(neighbour, random_line());
    preload(other, random_line());
    ecc_arm(bank, 1'b1, 0, 12, 1'b1);
    send_read(line, 3);
    drain();
    disable_block();
    wait_status(32'h3);
    model.lose_set(line);
    enable_block();
    send_read(line, 3);
    send_read(neighbour, 3);
    send_read(other, 3);
    drain();
    expect_counts(bank, 1'b1);
    ecc_clear_count(bank);
    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(line, 3);
    drain();
    check_counts_zero("after a second flush");
  endtask

  // An all-zero line whose root bit is a stale 1 takes a tag word error.
  // The read that finds it fetches the line again, clean and all zero, and
  // a later eviction of that copy must not clear the root bit while the set
  // is lost, or the next read of the line is answered by the root with
  // error 0.
  task automatic ecc_bank_lost_clear(int bank);
    logic [22:0]  line;
    logic [511:0] root;
    line = leaf_line(bank, 50, 15'h0F1F + 4 * bank);
    preload(line, '0);
    root = dram_memory.read(dram_memory.root_table_addr(line));
    root[line[8:0]] = 1'b1;
    dram_memory.load_root(line[22:9], root);
    ecc_arm(bank, 1'b1, 0, 7, 1'b1);
    send_read(line, 3);
    drain();

    // lost from here on, the copy in the cache is all zero and clean
    model.lose_set(line);
    send_read(line, 3);
    drain();
    evict_leaf(line);
    send_read(line, 3);
    send_read(line, 64);
    drain();
    expect_counts(bank, 1'b1);
    ecc_clear_count(bank);
  endtask

  // A tag word bit above the coded 23 is reserved, so the request is dropped.
  // Both lines share a root line, so both are loaded before the first read.
  task automatic ecc_bank_tag_reserved(int bank);
    logic [22:0] line;
    int          positions [2] = '{23, 37};
    foreach (positions[index]) begin
      preload(leaf_line(bank, 51 + index, 15'h0F3F + 4 * bank), random_line());
    end
    foreach (positions[index]) begin
      line = leaf_line(bank, 51 + index, 15'h0F3F + 4 * bank);
      ecc_arm(bank, 1'b1, 0, positions[index], 1'b1);
      send_read(line, 3);
      drain();
      send_read(line, 3);
      send_read(line, 90);
      drain();
    end
    check_counts_zero("after tag word errors at reserved bits");
  endtask

  // A root tag word bit from the coded 15 up is reserved, so the request is
  // dropped. Each arming is followed by a set-write into a zero region of
  // the root line, which would take a tag word error that was armed.
  task automatic ecc_root_tag_dropped(logic [13:0] root_line);
    logic [22:0] line;
    logic [22:0] written;
    int          positions [2] = '{15, 20};
    line = {root_line, 3'(5), 6'(20)};
    preload(line, random_line());
    foreach (positions[index]) begin
      written = {root_line, 3'(5), 6'(30 + index)};
      ecc_arm(ROOT_CACHE_INDEX, 1'b1, 5, positions[index], 1'b1);
      send_read(line, 7);
      send_write(written, 9, 4'h3);
      send_read(written, 9);
      send_read(line, 8);
      drain();
    end
    check_counts_zero("after root tag word errors at reserved bits");
  endtask

  // A double error in the tag word of a dirty root line R. The set-write
  // that sets the bit of leaf line L takes the error, so R's way is invalid
  // with L's bit unwritten. The next lookup of R's set flags it and fetches
  // the older copy of R, in which L's bit is 0. Every read of the set from
  // then on has error 1, the zero region reads of L included, and reads of
  // another root set are clean. After a flush the older copy answers L with
  // 0000 and error 0.
  task automatic ecc_root_tag_lost(logic [13:0] root_line, int position);
    logic [22:0] line;
    logic [22:0] kept;
    logic [22:0] written;
    logic [22:0] neighbour;
    logic [22:0] other;
    int          corrected;
    int          uncorrectable;
    line      = {root_line, 9'd37};
    kept      = {root_line, 9'd300};
    written   = {root_line, 9'd204};
    neighbour = {root_line ^ 14'h0C0, 9'd37};
    other     = {root_line ^ 14'h001, 9'd300};
    preload(kept, random_line());
    preload(other, random_line());

    // the neighbour's root line is cached in the set before the error
    send_read(neighbour, 7);
    drain();
    ecc_arm(ROOT_CACHE_INDEX, 1'b1, 0, position, 1'b1);

    // R comes in clean, and the write that dirties it takes the error
    send_write(line, 5, 4'hF);
    drain();
    cycles(20);
    ecc_counts(ROOT_CACHE_INDEX, corrected, uncorrectable);
    if (corrected != 0 || uncorrectable != 0) begin
      bench_error($sformatf("root counted %0d/%0d before the tag word was read", corrected, uncorrectable));
    end

    // lost from the read that finds the error on
    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    send_read(line, 5);
    send_read(neighbour, 7);
    send_read(line, 6);
    send_read(kept, 10);
    send_read(other, 3);
    send_write(written, 9, 4'h6);
    send_read(written, 9);
    send_write(line, 70, 4'h0);
    send_read(line, 70);
    send_read(kept, 10);
    drain();

    // A forwarded read of the lost set that hits in its bank, alone, so its
    // response reaches the reorder buffer at the earliest edge, five cycles
    // after the root's mark.
    send_read(kept, 11);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);

    // a flush clears the flag, and the older copy of R stays in DRAM
    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(line, 5);
    send_read(kept, 10);
    send_read(written, 9);
    send_read(neighbour, 7);
    drain();
    check_counts_zero("after the flush of a lost root set");
  endtask

  // The error is still in R's tag word when the block is flushed. The flush
  // read-out finds it and flags the set, which stays lost after the flush
  // until the next one.
  task automatic ecc_root_tag_flush(logic [13:0] root_line);
    logic [22:0] line;
    logic [22:0] kept;
    line = {root_line, 9'd41};
    kept = {root_line, 9'd310};
    preload(kept, random_line());
    ecc_arm(ROOT_CACHE_INDEX, 1'b1, 0, 14, 1'b1);
    send_write(line, 3, 4'h5);
    drain();
    disable_block();
    wait_status(32'h3);
    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    enable_block();
    send_read(line, 3);
    send_read(kept, 3);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);
    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(line, 3);
    send_read(kept, 3);
    drain();
    check_counts_zero("after a second flush of a lost root set");
  endtask

  // A single error in the tag word of a dirty root line is corrected at
  // every lookup, and the flush writes the line back with its new bit.
  task automatic ecc_root_tag_single(logic [13:0] root_line);
    logic [22:0] line;
    line = {root_line, 9'd77};
    ecc_arm(ROOT_CACHE_INDEX, 1'b0, 0, 12, 1'b1);
    send_write(line, 8, 4'h9);
    drain();
    send_read(line, 8);
    send_read(line, 9);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b0);
    ecc_clear_count(ROOT_CACHE_INDEX);
    disable_block();
    wait_status(32'h3);
    ecc_clear_count(ROOT_CACHE_INDEX);
    enable_block();
    send_read(line, 8);
    drain();
    check_counts_zero("after the flush of a corrected root tag word");
  endtask

  // Six writes to lines of the bank set of a leaf line push it out of its
  // bank. Their root lines lie in other root sets than the line's, so no
  // lookup of its root set passes the root meanwhile.
  task automatic evict_leaf_elsewhere(logic [22:0] line);
    logic [5:0] root_set;
    evict_round++;
    root_set = line[14:9];
    for (int index = 1; index <= 6; index++) begin
      send_write({8'(8'hC0 + 8 * evict_round + index), root_set ^ 6'(6'h20 + index), line[8:0]}, index, 4'h1);
    end
    settle();
  endtask

  // Arms a double error for the tag word of root line R and lets a
  // set-write into a zero region of R take it. The entry drains in the
  // quiet cycles that follow, so the next access of R's set that reads the
  // tag words finds the loss.
  task automatic root_tag_loss(logic [22:0] line, int nibble, logic [3:0] tags, int position);
    ecc_arm(ROOT_CACHE_INDEX, 1'b1, 0, position, 1'b1);
    send_write(line, nibble, tags);
    drain();
    cycles(20);
  endtask

  task automatic wait_reads(int limit);
    for (int count = 0; count < limit && model.outstanding_reads() > 0; count++) begin
      @(posedge clk);
    end
    if (model.outstanding_reads() > 0) begin
      bench_error($sformatf("%0d reads still outstanding", model.outstanding_reads()));
    end
  endtask

  // Marked reads of a lost root set take every reorder-buffer entry while
  // writes with held acknowledges keep their slots busy, so a mark's ticket
  // equals a busy slot, beside a zero region answer and beside a forward.
  // No write may be acknowledged twice. The same entries are then reused by
  // reads of a clean root set, which must have error 0.
  task automatic ecc_root_mark_tickets(logic [13:0] root_line);
    logic [22:0] line;
    logic [22:0] kept;
    logic [22:0] written;
    logic [22:0] clean;
    logic [22:0] clean_kept;
    line       = {root_line, 9'd50};
    kept       = {root_line, 9'd260};
    written    = {root_line ^ 14'h001, 9'd52};
    clean      = {root_line ^ 14'h001, 9'd53};
    clean_kept = {root_line ^ 14'h001, 9'd261};
    preload(kept, random_line());
    preload(clean_kept, random_line());
    root_tag_loss(line, 5, 4'hC, 6);
    model.lose_root_set(root_line);
    model.lose_root_bit(line);

    ack_ready_pct = 0;
    for (int nibble = 0; nibble < 24; nibble++) begin
      send_write(written, nibble, 4'(nibble % 15 + 1));
    end
    cycles(200);
    for (int nibble = 0; nibble < 128; nibble++) begin
      send_read(line, nibble);
    end
    for (int nibble = 0; nibble < 128; nibble++) begin
      send_read(kept, nibble);
    end
    wait_reads(5000);
    if (model.outstanding_writes() != 24) begin
      bench_error($sformatf("%0d of 24 writes outstanding while their acknowledges are held",
                            model.outstanding_writes()));
    end
    ack_ready_pct = 100;
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);

    for (int nibble = 0; nibble < 128; nibble++) begin
      send_read(clean, nibble);
    end
    for (int nibble = 0; nibble < 128; nibble++) begin
      send_read(clean_kept, nibble);
    end
    drain();
    disable_block();
    wait_status(32'h3);
    enable_block();
    check_counts_zero("after the flush of a marked root set");
  endtask

  // The access that finds the loss is a read that hits another way of the
  // set. It is exempt and answers as a zero region with error 0, and the
  // read decided in the next cycle has error 1.
  task automatic ecc_root_lost_exempt(logic [13:0] root_line, logic [13:0] other_line);
    logic [22:0] line;
    logic [22:0] zero;
    longint      accepted;
    line = {root_line, 9'd20};
    zero = {other_line, 9'd100};
    send_read(zero, 0);
    drain();
    root_tag_loss(line, 2, 4'hA, 9);

    accepted = accepted_total;
    send_read(zero, 1);
    send_read(zero, 2);
    send_read(line, 2);
    send_read(zero, 3);
    wait (accepted_total != accepted);
    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);

    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(zero, 1);
    send_read(line, 2);
    drain();
    check_counts_zero("after the flush of a root set lost at a read");
  endtask

  // The loss is found by the decision of a clear. Leaf line L' of the lost
  // root line R is all zero in bank 0 and is evicted after R's tag word has
  // failed, with no lookup of R's set in between. The clear's decision
  // counts the error and flags the set, so the next read, which hits
  // another way of the set, has error 1.
  task automatic ecc_root_lost_by_clear(logic [13:0] root_line, logic [13:0] other_line);
    logic [22:0] zeroed;
    logic [22:0] line;
    logic [22:0] zero;
    int          corrected;
    int          uncorrectable;
    zeroed = {root_line, 9'd40};
    line   = {root_line, 9'd41};
    zero   = {other_line, 9'd100};
    send_write(zeroed, 0, 4'h1);
    drain();
    send_write(zeroed, 0, 4'h0);
    send_read(zero, 0);
    drain();
    root_tag_loss(line, 3, 4'h7, 5);

    evict_leaf_elsewhere(zeroed);
    ecc_counts(ROOT_CACHE_INDEX, corrected, uncorrectable);
    if (uncorrectable == 0) begin
      bench_error("no clear decision found the root tag word error");
    end
    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    send_read(zero, 1);
    send_read(line, 3);
    drain();
    ecc_clear_count(ROOT_CACHE_INDEX);

    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(zero, 1);
    send_read(line, 3);
    drain();
    check_counts_zero("after the flush of a root set lost at a clear");
  endtask

  // What a root loss leaves in the leaf table. L1 is written back with
  // nibble 0 set and leaves its bank, and L2 stays in its bank with nibble
  // 4 set. Once the root line is lost, a set-write to L1 is forwarded with
  // zero_fill and installs a zero line in place of L1's older tags, and a
  // clearing write to L2 is dropped at the root, so the bank writes nibble
  // 4 back. The write to L1 is seen through the root's own loss first.
  task automatic ecc_root_lost_damage(logic [13:0] root_line);
    logic [22:0] first;
    logic [22:0] second;
    logic [22:0] third;
    logic [511:0] data;
    first  = {root_line, 9'd80};
    second = {root_line, 9'd81};
    third  = {root_line, 9'd82};
    send_write(first, 0, 4'h3);
    send_write(second, 4, 4'h5);
    drain();
    evict_leaf_elsewhere(first);
    root_tag_loss(third, 1, 4'h1, 11);

    // a write's lookup finds the loss
    model.lose_root_set(root_line);
    model.lose_root_bit(first);
    model.lose_root_bit(second);
    model.lose_root_bit(third);
    send_write(first, 9, 4'h6);
    send_read(first, 0);
    send_read(first, 9);
    send_write(second, 4, 4'h0);
    send_read(second, 4);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);

    disable_block();
    wait_status(32'h3);
    data = dram_memory.leaf(first);
    if (data[3:0] !== 4'h0 || data[39:36] !== 4'h6) begin
      bench_error($sformatf("leaf line %h holds nibbles 0 and 9 as %h and %h, not zero filled",
                            first, data[3:0], data[39:36]));
    end
    data = dram_memory.leaf(second);
    if (data[19:16] !== 4'h5 || dram_memory.root_bit(second) !== 1'b0) begin
      bench_error($sformatf("leaf line %h holds nibble 4 as %h with root bit %b, not the dropped clear's 5 and 0",
                            second, data[19:16], dram_memory.root_bit(second)));
    end
    enable_block();
    send_read(first, 0);
    send_read(first, 9);
    send_read(second, 4);
    drain();
    check_counts_zero("after the flush of a damaged root set");
  endtask

  // Reads of a lost root set stream while CONTROL.enable is cleared. Every
  // read accepted before acceptance stops has error 1, because the flags
  // clear only when the flush starts. The reads left over are accepted after
  // the flush and have error 0.
  task automatic ecc_root_lost_disable(logic [13:0] root_line);
    logic [22:0] line;
    logic [22:0] kept;
    line = {root_line, 9'd60};
    kept = {root_line, 9'd300};
    preload(kept, random_line());
    root_tag_loss(line, 6, 4'h2, 7);
    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    send_read(line, 6);
    drain();
    for (int index = 0; index < 200; index++) begin
      send_read(line, index % 128);
      send_read(kept, index % 128);
    end
    cycles(40);
    disable_block();
    wait_status(32'h3);
    enable_block();
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);
    disable_block();
    wait_status(32'h3);
    enable_block();
    check_counts_zero("after reads of a lost root set across a disable");
  endtask

  // The injection is taken by a clear that clears a bit. Leaf line L' of
  // root line R is all zero in bank 0 and is pushed out by reads of lines
  // in other root sets, so no set-write comes between the arming and the
  // clear. R is lost, and the bit that a set-write gave leaf line L before
  // the arming falls back to 0.
  task automatic ecc_root_tag_clear(logic [13:0] root_line);
    logic [22:0] zeroed;
    logic [22:0] line;
    logic [22:0] readers [6];
    zeroed = {root_line, 9'd44};
    line   = {root_line, 9'd45};
    for (int index = 0; index < 6; index++) begin
      readers[index] = {8'(8'hA0 + index), root_line[5:0] ^ 6'(6'h28 + index), zeroed[8:0]};
      preload(readers[index], random_line());
    end
    send_write(zeroed, 0, 4'h1);
    send_write(line, 2, 4'h9);
    drain();
    send_write(zeroed, 0, 4'h0);
    drain();
    ecc_arm(ROOT_CACHE_INDEX, 1'b1, 0, 4, 1'b1);
    foreach (readers[index]) begin
      send_read(readers[index], index);
    end
    settle();
    check_counts_zero("before the set of a clear's injected tag word is read");

    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    model.lose_root_bit(zeroed);
    send_read(line, 2);
    send_read(zeroed, 0);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);
    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(line, 2);
    drain();
    check_counts_zero("after the flush of a root set lost at a clear's bit write");
  endtask

  // The loss is found by a replay. Reads Q1 and Q2 of root line Y wait for
  // Y's fill, and a set-write to root line R of the same set takes the
  // error meanwhile. Y's install answers Q1 without reading the tag words,
  // so Q1 is exempt, and Q2's replay finds the loss and hits Y, so Q2 is
  // exempt too. A read accepted after Q2's response has error 1.
  task automatic ecc_root_lost_by_replay(logic [13:0] root_line, logic [13:0] waiting_line);
    logic [22:0] line;
    logic [22:0] written;
    logic [22:0] first;
    logic [22:0] second;
    line    = {root_line, 9'd90};
    written = {root_line, 9'd93};
    first   = {waiting_line, 9'd91};
    second  = {waiting_line, 9'd92};
    preload(second, random_line());
    send_write(line, 1, 4'h4);
    drain();
    send_read(line, 1);
    drain();

    dram_latency_min = 400;
    dram_latency_max = 400;
    ecc_arm(ROOT_CACHE_INDEX, 1'b1, 0, 13, 1'b1);
    send_read(first, 3);
    send_read(second, 3);
    send_write(written, 5, 4'h2);
    drain();
    dram_latency_min = 10;
    dram_latency_max = 30;

    model.lose_root_set(root_line);
    model.lose_root_bit(line);
    model.lose_root_bit(written);
    send_read(second, 4);
    send_read(first, 4);
    send_read(line, 1);
    send_read(written, 5);
    drain();
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);
    disable_block();
    wait_status(32'h3);
    enable_block();
    send_read(second, 4);
    drain();
    check_counts_zero("after the flush of a root set lost at a replay");
  endtask

  // A double error at every pair of neighbouring bits of a root tag word, in
  // every way. Root set 48+p holds four root lines, and each in turn takes
  // the pair at bit p through a set-write into its zero region. The compare
  // without correction must never take such a word for its own tag, so the
  // next read of the written leaf line misses, fetches the older copy and
  // is answered as a zero region.
  task automatic ecc_root_tag_pairs();
    logic [13:0] root_line;
    logic [22:0] line;
    for (int position = 0; position < 15; position++) begin
      for (int way = 0; way < 4; way++) begin
        send_read({8'(8'hB0 + way), 6'(48 + position), 9'(way)}, 0);
      end
    end
    drain();
    for (int position = 0; position < 15; position++) begin
      for (int way = 0; way < 4; way++) begin
        root_line = {8'(8'hB0 + way), 6'(48 + position)};
        line      = {root_line, 9'(64 * way + position + 8)};
        root_tag_loss(line, way, 4'(way + 2), position);
        model.lose_root_set(root_line);
        model.lose_root_bit(line);
        send_read(line, way);
        drain();
      end
    end
    expect_counts(ROOT_CACHE_INDEX, 1'b1);
    ecc_clear_count(ROOT_CACHE_INDEX);
    disable_block();
    wait_status(32'h3);
    enable_block();
    check_counts_zero("after the flush of root sets lost at every tag word pair");
  endtask

  // A single error in the tag word of every way of a set. The bit in set 34
  // has syndrome bits 1 to 3 in its code column, and the one in set 35
  // bits 0, 4 and 5, so each syndrome bit of each way is seen. Every lookup
  // of the set after the installs corrects and counts, and no read has
  // error 1.
  task automatic ecc_bank_tag_single(int bank);
    int          positions [2] = '{3, 16};
    logic [22:0] lines [2][4];
    foreach (lines[set_index, way]) begin
      lines[set_index][way] = leaf_line(bank, 34 + set_index, 15'h2C41 + 16 * bank + 2 * way);
      preload(lines[set_index][way], random_line());
    end
    foreach (positions[set_index]) begin
      for (int way = 0; way < 4; way++) begin
        ecc_arm(bank, 1'b0, 0, positions[set_index], 1'b1);
        send_read(lines[set_index][way], way);
        drain();
      end
      for (int way = 0; way < 4; way++) begin
        send_read(lines[set_index][way], 40 + way);
      end
      for (int way = 0; way < 4; way++) begin
        send_write(lines[set_index][way], 60 + way, 4'(way + 1));
        send_read(lines[set_index][way], 60 + way);
      end
      drain();
      expect_counts(bank, 1'b0);
      ecc_clear_count(bank);
    end
  endtask

  task automatic expect_exact_counts(int cache, int corrected, int uncorrectable, string what);
    int seen_corrected;
    int seen_uncorrectable;
    ecc_counts(cache, seen_corrected, seen_uncorrectable);
    if (seen_corrected != corrected || seen_uncorrectable != uncorrectable) begin
      bench_error($sformatf("cache %0d %s: counts corrected %0d, uncorrectable %0d, expected %0d and %0d", cache,
                            what, seen_corrected, seen_uncorrectable, corrected, uncorrectable));
    end
  endtask

  // A double error in column c of a line, and writes to column c' of the
  // same half. Each write reads the whole half, c included, so each counts
  // once, whether it takes the half from the macros or, behind another
  // write, from the write buffer. A read counts only its own column.
  task automatic ecc_bank_write_counts(int bank);
    logic [22:0] line;
    logic [63:0] flips;
    int          column;
    int          other;
    line   = leaf_line(bank, 31, 15'h1D5B + 4 * bank);
    column = 5;
    other  = 6;
    preload(line, random_line());
    flips = '0;
    flips[20] = 1'b1;
    flips[21] = 1'b1;
    ecc_arm(bank, 1'b1, column, 20);
    model.poison_column(line, column, flips);

    // the fill, answered for a column of the other half
    send_read(line, 16 * 1 + 3);
    settle();
    expect_exact_counts(bank, 0, 0, "after the fill of a line with a double error");

    // one write from the macros
    send_write(line, 16 * other + 2, 4'h9);
    settle();
    expect_exact_counts(bank, 0, 1, "after a write beside an uncorrectable column");
    ecc_clear_count(bank);

    // two writes on consecutive cycles, the second from the buffer
    send_write(line, 16 * other + 3, 4'h5);
    send_write(line, 16 * other + 4, 4'h6);
    settle();
    expect_exact_counts(bank, 0, 2, "after two writes in a row beside an uncorrectable column");
    ecc_clear_count(bank);

    // reads behind a write: column c counts, column c' does not
    send_write(line, 16 * other + 5, 4'h7);
    send_read(line, 16 * column + 5);
    send_read(line, 16 * other + 5);
    settle();
    expect_exact_counts(bank, 0, 2, "after a write and reads of both columns");
    evict_leaf(line);
    model.write_back_raw(line);
    check_dram_leaf(line);
    ecc_clear_count(bank);
  endtask

  // A single error in column 7 of a root line that no access reads before
  // its write-back, so only the write-back's correction counts it.
  task automatic ecc_root_write_back_single(logic [13:0] root_line);
    logic [511:0] data;
    logic [63:0]  column_bits;
    int column;
    int position;
    column   = 7;
    position = 39;
    ecc_arm(ROOT_CACHE_INDEX, 1'b0, column, position);

    // fill answered from column 0, then a set-write in column 2
    send_read({root_line, 3'd0, 6'd3}, 11);
    drain();
    expect_exact_counts(ROOT_CACHE_INDEX, 0, 0, "after a fill answered from a clean column");
    send_write({root_line, 3'd2, 6'd11}, 5, 4'h6);
    drain();
    expect_exact_counts(ROOT_CACHE_INDEX, 0, 0, "after a set-write into a clean column");

    // the write-back corrects and counts the error once
    evict_root(root_line);
    expect_exact_counts(ROOT_CACHE_INDEX, 1, 0, "after the write-back of a single error in column 7");
    data        = dram_memory.read({root_base[29:14], root_line});
    column_bits = data[64 * column +: 64];
    if (column_bits !== '0 || data[64 * 2 + 11] !== 1'b1) begin
      bench_error($sformatf("root line %h written back with column 7 %h and column 2 %h", root_line,
                            column_bits, data[64 * 2 +: 64]));
    end
    send_read({root_line, 3'(column), 6'(position)}, 2);
    send_read({root_line, 3'd2, 6'd11}, 5);
    drain();
    ecc_clear_count(ROOT_CACHE_INDEX);
  endtask

  task automatic test_ecc();
    start_up();
    dram_latency_min = 10;
    dram_latency_max = 30;
    ecc_bank_write_counts(0);
    ecc_bank_write_counts(3);
    ecc_bank_fields(1);
    ecc_bank_double_half(2, 6);
    ecc_bank_double_half(3, 1);
    ecc_bank_single(1);
    ecc_bank_double(2);
    ecc_bank_single(3);
    ecc_bank_double(0);
    ecc_root(1'b0, 14'h2B5A);
    ecc_root(1'b1, 14'h1C63);
    ecc_bank_tag(1, 5);
    ecc_bank_tag(2, 22);
    ecc_bank_tag_flush(3);
    ecc_bank_tag_reserved(1);
    ecc_bank_lost_clear(0);
    ecc_root_tag_dropped(14'h3A41);
    for (int bank = 0; bank < 4; bank++) begin
      ecc_bank_tag_single(bank);
    end
    ecc_root_tag_lost(14'h0D2E, 3);
    ecc_root_tag_lost(14'h196C, 14);
    ecc_root_tag_flush(14'h152D);
    ecc_root_tag_single(14'h2A27);
    ecc_root_mark_tickets(14'h0A05);
    ecc_root_lost_exempt(14'h1409, 14'h2C09);
    ecc_root_lost_by_clear(14'h0711, 14'h3311);
    ecc_root_lost_damage(14'h2615);
    ecc_root_lost_disable(14'h1B19);
    ecc_root_tag_clear(14'h0E1D);
    ecc_root_lost_by_replay(14'h3121, 14'h1A21);
    ecc_root_tag_pairs();
    ecc_root_write_back_single(14'h1F12);
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // dram_image: random tables, traffic over them, root ECC sweep, flush
  // ---------------------------------------------------------------------------
  // Root lines take random bits, many of them stale. A set bit may have a
  // leaf line with random tags behind it. Requests go to a few leaf lines of
  // each root line, shared across root lines so that bank sets overflow too.
  logic [13:0] image_roots [$];
  logic [13:0] sweep_roots [$];
  logic [13:0] spare_roots [$];
  logic [22:0] image_lines [$];

  task automatic load_image_tables(int root_sets, int lines_per_set, int active_bits);
    logic [511:0] bits;
    logic [13:0]  root_line;
    int           positions [$];
    for (int index = 0; index < active_bits; index++) begin
      positions.push_back(random_range(0, 511));
    end
    for (int set = 0; set < root_sets; set++) begin
      for (int way = 0; way < lines_per_set; way++) begin
        root_line = {8'(8'h90 + 3 * way + set), 6'(set * 5 + 3)};
        image_roots.push_back(root_line);
        if (way < 4) begin
          sweep_roots.push_back(root_line);
        end else begin
          spare_roots.push_back(root_line);
        end
        bits = random_line() & random_line() | random_line() & random_line();
        foreach (positions[index]) begin
          case (random_range(0, 3))
            0: bits[positions[index]] = 1'b0;
            1: bits[positions[index]] = 1'b1;
            default: begin
              bits[positions[index]] = 1'b1;
              preload({root_line, 9'(positions[index])}, random_line());
            end
          endcase
          image_lines.push_back({root_line, 9'(positions[index])});
        end
        dram_memory.load_root(root_line, bits | dram_memory.read({root_base[29:14], root_line}));
      end
    end
  endtask

  function automatic void image_traffic(int count, int read_pct);
    logic [22:0] line;
    for (int index = 0; index < count; index++) begin
      line = image_lines[random_range(0, image_lines.size() - 1)];
      if (chance(read_pct)) begin
        send_read(line, random_range(0, 127));
      end else begin
        send_write(line, random_range(0, 127), chance(25) ? 4'h0 : 4'(random32()));
      end
    end
  endfunction

  // A leaf line of the column whose root bit is 0, so that a set-write to it
  // dirties the root line.
  function automatic logic [22:0] clear_root_bit(logic [13:0] root_line, int column);
    logic [511:0] bits;
    bits = dram_memory.read({root_base[29:14], root_line});
    for (int position = 64 * column; position < 64 * column + 64; position++) begin
      if (bits[position] == 1'b0) begin
        return {root_line, 9'(position)};
      end
    end
    bench_error($sformatf("root line %h has no bit at 0 in column %0d", root_line, column));
    return {root_line, 9'(64 * column)};
  endfunction

  // One injected error in the first fill of each root line, at every bit
  // position of a column in turn. The read that brings the line in looks at
  // the injected column, so its install corrects and counts the error. A
  // set-write then dirties the line, so its write-back corrects it as well.
  // The swept lines fit the root cache, and the reads are answered at the
  // root, so no eviction or clear adds to the counts.
  task automatic root_error_sweep(int first, int count, bit double_error);
    logic [13:0] root_line;
    int          column;
    int          position;
    int          corrected;
    int          uncorrectable;
    for (int index = first; index < first + count; index++) begin
      root_line = sweep_roots[index];
      position  = index % 64;
      column    = (index + index / 8) % 8;
      ecc_arm(ROOT_CACHE_INDEX, double_error, column, position);
      if (double_error) begin
        ones_root_columns[{root_line, 3'(column)}] = 1'b1;
      end
      send_read(clear_root_bit(root_line, column), random_range(0, 127));
      drain();
      ecc_counts(ROOT_CACHE_INDEX, corrected, uncorrectable);
      if (double_error ? (uncorrectable != 1 || corrected != 0) : (corrected != 1 || uncorrectable != 0)) begin
        bench_error($sformatf("root %s error at column %0d bit %0d: counts corrected %0d, uncorrectable %0d",
                              double_error ? "double" : "single", column, position, corrected, uncorrectable));
      end
      ecc_clear_count(ROOT_CACHE_INDEX);
      send_write(clear_root_bit(root_line, (column + 3) % 8), random_range(0, 127), 4'h8);
    end
    drain();
  endtask

  // Requests to root lines that all miss at once, several to each line, so
  // that the root's miss entries run out and their joined requests replay.
  task automatic root_miss_burst();
    logic [13:0] root_line;
    dram_latency_min = 150;
    dram_latency_max = 250;
    for (int round = 0; round < 3; round++) begin
      foreach (spare_roots[index]) begin
        root_line = spare_roots[index];
        case (round)
          0:       send_read({root_line, 9'(random_range(0, 511))}, random_range(0, 127));
          1:       send_write(clear_root_bit(root_line, random_range(0, 7)), random_range(0, 127), 4'h6);
          default: send_read(image_lines[random_range(0, image_lines.size() - 1)], random_range(0, 127));
        endcase
      end
    end
    drain();
  endtask

  // Reads of leaf lines of the same bank set whose root bits are 1 push a
  // line out of its bank without dirtying another one.
  task automatic evict_with_reads(logic [22:0] line);
    int found;
    found = 0;
    for (int index = 5; index < image_roots.size() && found < 5; index++) begin
      if (dram_memory.root_bit({image_roots[index], line[8:0]}) === 1'b1) begin
        send_read({image_roots[index], line[8:0]}, found);
        found++;
      end
    end
    if (found < 5) begin
      bench_error($sformatf("too few stale root bits to push leaf line %h out of its bank", line));
    end
    settle();
  endtask

  // Dirty root lines, then a flush while the scheduler takes no request.
  // The flush cannot end, so STATUS.init_done stays 0 until the scheduler
  // takes the write-backs.
  task automatic flush_behind_stalled_scheduler();
    logic [31:0]  status;
    logic [13:0]  root_line;
    logic [22:0]  line;
    bit [29:0]    addrs [$];
    flush_and_check_image();
    enable_block();
    for (int index = 0; index < 2; index++) begin
      line = clear_root_bit(image_roots[index], 2 * index + 1);
      send_write(line, 0, 4'h7);
      drain();
      evict_with_reads(line);
    end
    dram_req_ready_pct = 0;
    disable_block();
    for (int attempt = 0; attempt < 24; attempt++) begin
      csr_read_register(REG_STATUS, status);
      if (status[0] !== 1'b0) begin
        bench_error($sformatf("STATUS %h during a flush whose root write-backs the scheduler has not taken", status));
        break;
      end
    end
    dram_req_ready_pct = 100;
    wait_status(32'h3);
    check_image();
    enable_block();
  endtask

  // All four ways of root set 63, the end of the flush walk, are dirty. The
  // scheduler takes two of their write-backs and then stops, so the third
  // waits assembled in the DRAM port and the last waits behind it for its
  // grant. The flush ends only once that line is written, so STATUS.init_done
  // must stay 0 while the scheduler holds.
  task automatic flush_with_root_write_back_held();
    logic [31:0] status;
    logic [13:0] root_line;
    longint      start;
    flush_and_check_image();
    enable_block();
    dram_watch_lines.delete();
    for (int way = 0; way < 4; way++) begin
      root_line = {8'(8'hE0 + way), 6'd63};
      dram_watch_lines.push_back({root_base[29:14], root_line});
      send_write({root_line, 9'(way)}, random_range(0, 127), 4'h3);
    end
    drain();
    dram_watch_writes = 1;
    dram_watch_armed  = 1'b1;
    disable_block();

    start = cycle;
    while (!dram_watch_holding && cycle - start < 5000) begin
      @(posedge clk);
    end
    if (!dram_watch_holding) begin
      bench_error("the flush wrote back fewer than two lines of root set 63");
    end
    for (int attempt = 0; attempt < 30; attempt++) begin
      csr_read_register(REG_STATUS, status);
      if (status[0] !== 1'b0) begin
        bench_error($sformatf("STATUS %h while a root write-back of the flush waits for its grant", status));
        break;
      end
    end

    dram_watch_armed   = 1'b0;
    dram_watch_holding = 1'b0;
    wait_status(32'h3);
    check_image();
    enable_block();
  endtask

  task automatic test_dram_image();
    start_up(1'b0);
    load_image_tables(16, 5, 24);
    enable_block();
    dram_latency_min = 10;
    dram_latency_max = 40;
    root_error_sweep(0, 60, 1'b0);
    root_error_sweep(60, 4, 1'b1);
    root_miss_burst();
    random_settings();
    image_traffic(1500, 55);
    drain();
    dram_req_ready_pct = 100;
    flush_behind_stalled_scheduler();
    flush_with_root_write_back_held();
    final_counts = 1'b0;
    for (int cache = 0; cache < 4; cache++) begin
      csr_expect(REG_ECC_COUNT0 + 6'(cache), 32'h0, $sformatf("ECC_COUNT%0d with errors in the root alone", cache));
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // csr: every register
  // ---------------------------------------------------------------------------
  task automatic test_csr();
    logic [31:0] data;
    logic [5:0]  reserved [14] = '{6'h06, 6'h07, 6'h0D, 6'h0E, 6'h0F, 6'h10, 6'h15, 6'h21, 6'h22, 6'h23,
                                   6'h25, 6'h28, 6'h2C, 6'h3F};
    start_up(1'b0);

    // reset values
    csr_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after reset");

    // read-only and reserved
    csr_write_register(REG_ID, 32'h0);
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_write_register(REG_STATUS, 32'h0);
    csr_expect(REG_STATUS, 32'h3, "STATUS after a write");
    // reserved, several one high address bit away from a register
    foreach (reserved[index]) begin
      csr_write_register(reserved[index], 32'hFFFF_FFFF);
    end
    foreach (reserved[index]) begin
      csr_expect(reserved[index], 32'h0, "reserved address");
    end
    csr_expect(REG_CONTROL, 32'h0, "CONTROL after reserved writes");
    csr_expect(REG_LEAF_BASE, 32'(leaf_base), "LEAF_BASE after reserved writes");
    csr_expect(REG_ROOT_BASE, 32'(root_base), "ROOT_BASE after reserved writes");
    csr_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after reserved writes");

    // read-write fields
    for (int cache = 0; cache < 5; cache++) begin
      csr_expect(REG_ECC_COUNT0 + 6'(cache), 32'h0, "ECC count after reset");
      csr_write_register(REG_ECC_COUNT0 + 6'(cache), 32'hFFFF_FFFF);
      csr_expect(REG_ECC_COUNT0 + 6'(cache), 32'h0, "ECC count after a write");
    end
    csr_write_register(REG_ECC_INJECT, 32'hFFFF_FFFE);
    csr_expect(REG_ECC_INJECT, INJECT_MASK & 32'hFFFF_FFFE, "ECC_INJECT fields");
    csr_write_register(REG_ECC_INJECT, 32'h0000_2AAA);
    csr_expect(REG_ECC_INJECT, 32'h0000_2AAA, "ECC_INJECT fields");
    csr_write_register(REG_ECC_INJECT, 32'h0);
    program_bases(30'h3FFF_FFFF, 30'h3FFF_FFFF);
    program_bases(30'h0, 30'h0);
    program_bases(30'h2080_0000, 30'h1234_C000);
    csr_write_register(REG_CONTROL, 32'hFFFF_FFFE);
    csr_expect(REG_CONTROL, 32'h0, "CONTROL with bit 0 clear");

    // Bases are refused while the block is enabled.
    enable_block();
    csr_expect(REG_CONTROL, 32'h1, "CONTROL after enable");
    csr_write_register(REG_LEAF_BASE, 32'h1F80_0000);
    csr_write_register(REG_ROOT_BASE, 32'h0567_C000);
    csr_expect(REG_LEAF_BASE, 32'h2080_0000, "LEAF_BASE written while enabled");
    csr_expect(REG_ROOT_BASE, 32'h1234_C000, "ROOT_BASE written while enabled");
    csr_expect(REG_STATUS, 32'h3, "STATUS enabled and idle");

    // STATUS.idle during misses, counters after a corrected error
    dram_latency_min = 200;
    dram_latency_max = 260;
    for (int index = 0; index < 8; index++) begin
      preload(leaf_line(index % 4, index, 15'h0444), random_line());
      send_read(leaf_line(index % 4, index, 15'h0444), index);
    end
    cycles(40);
    csr_read_register(REG_STATUS, data);
    if (data !== 32'h1) begin
      bench_error($sformatf("STATUS %h with misses in flight, expected 1", data));
    end
    drain();
    dram_latency_min = 10;
    dram_latency_max = 20;
    preload(leaf_line(0, 9, 15'h0555), random_line());
    ecc_arm(0, 1'b0, 1, 4);
    send_read(leaf_line(0, 9, 15'h0555), 17);
    drain();
    csr_expect(REG_ECC_COUNT0, 32'h0000_0001, "ECC_COUNT0 after one corrected read");
    ecc_clear_count(0);

    // disable, then the bases are writable again
    disable_block();
    wait_status(32'h3);
    csr_expect(REG_CONTROL, 32'h0, "CONTROL after disable");
    program_bases(30'h1F80_0000, 30'h0567_C000);
    program_bases(30'h2080_0000, 30'h1234_C000);
    clear_tables();
    enable_block();
    for (int index = 0; index < 8; index++) begin
      send_read(leaf_line(index % 4, index, 15'h0444), index);
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // enable: disable, flush, move the bases, enable again
  // ---------------------------------------------------------------------------
  task automatic test_enable();
    logic [22:0] line;
    bit [29:0]   addrs [$];
    start_up();
    dram_latency_min = 10;
    dram_latency_max = 60;
    for (int index = 0; index < 600; index++) begin
      line = leaf_line(random_range(0, 3), random_range(0, 7), 15'h0600 + random_range(0, 6));
      if (chance(70)) begin
        send_write(line, random_range(0, 127), 4'(random32()));
      end else begin
        send_read(line, random_range(0, 127));
      end
    end

    // Enable set again before the flush: acceptance resumes after it.
    cycles(150);
    disable_block();
    enable_block();
    cycles(150);

    // Disable in mid-traffic under back-pressure: the queue stops and what
    // is in flight finishes before the flush.
    rsp_ready_pct      = 40;
    ack_ready_pct      = 40;
    dram_req_ready_pct = 70;
    disable_block();
    wait_status(32'h3);
    if (model.outstanding() != 0) begin
      bench_error($sformatf("%0d requests still outstanding after disable and flush", model.outstanding()));
    end

    // flushed tables
    foreach (touched_lines[flushed]) begin
      if (model.line_has_tags(flushed)) begin
        if (dram_memory.root_bit(flushed) !== 1'b1) begin
          bench_error($sformatf("root bit of leaf line %h is 0 after flush, line holds tags", flushed));
        end
        check_dram_leaf(flushed);
      end else if (dram_memory.root_bit(flushed) === 1'b1 && dram_memory.leaf(flushed) !== '0) begin
        bench_error($sformatf("leaf line %h holds tags in DRAM after flush, expected none", flushed));
      end
    end

    // move the bases, clear the new tables
    foreach (written_addrs[index]) begin
      addrs.push_back(written_addrs[index]);
    end
    program_bases(30'h3F80_0000, 30'h0001_4000);
    clear_tables();
    rsp_ready_pct      = 100;
    ack_ready_pct      = 100;
    dram_req_ready_pct = 100;
    enable_block();
    foreach (addrs[index]) begin
      send(addrs[index], 1'b0, 4'h0);
    end
    drain();
    for (int index = 0; index < 200 && index < addrs.size(); index++) begin
      send(addrs[index], 1'b1, 4'(random32()));
      send(addrs[random_range(0, index)], 1'b0, 4'h0);
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // resets: each alone and both, mid-traffic and across register transfers
  // ---------------------------------------------------------------------------
  task automatic access_after_core_reset();
    // The queued request is presented from the first cycle after the reset.
    send_write(leaf_line(0, 1, 15'h0099), 5, 4'h6);
    send_read(leaf_line(0, 1, 15'h0099), 5);
  endtask

  task automatic measure_transfer(output int clk_cycles, output int cfg_cycles);
    longint      start_clk;
    longint      start_cfg;
    logic [31:0] data;
    start_clk = cycle;
    start_cfg = cfg_cycle;
    csr_read_register(REG_ID, data);
    clk_cycles = int'(cycle - start_clk);
    cfg_cycles = int'(cfg_cycle - start_cfg);
  endtask

  // One transfer with a core reset starting a given number of clk cycles in.
  task automatic core_reset_in_transfer(int offset, bit write, int length);
    logic [31:0] data;
    logic [31:0] value;
    bit          completed;
    value = 32'(offset * 2) & INJECT_MASK;
    fork
      csr_access(write, write ? REG_ECC_INJECT : REG_ID, value, data, completed);
      begin
        repeat (offset) @(posedge clk);
        core_reset_pulse(length);
      end
    join
    if (!completed) begin
      bench_error($sformatf("register transfer lost across a core reset at offset %0d", offset));
    end else if (!write && data !== ID_VALUE) begin
      bench_error($sformatf("ID read across a core reset at offset %0d returned %h", offset, data));
    end
    csr_read_register(REG_ECC_INJECT, data);
    if (write && data !== value && data !== 32'h0) begin
      bench_error($sformatf("ECC_INJECT %h after a write of %h across a core reset", data, value));
    end
    csr_write_register(REG_ECC_INJECT, 32'h0);
  endtask

  task automatic cfg_reset_in_transfer(int offset, bit write, int length);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous_value;
    bit          completed;
    csr_read_register(REG_ECC_INJECT, previous_value);
    value = 32'(offset * 4 + 2) & INJECT_MASK;
    fork
      csr_access(write, write ? REG_ECC_INJECT : REG_CONTROL, value, data, completed);
      begin
        repeat (offset) @(posedge cfg_clk);
        cfg_reset_pulse(length);
      end
    join

    // access in the first cycle after the reset
    csr_expect(REG_ID, ID_VALUE, $sformatf("first read after a register port reset at offset %0d", offset));
    csr_read_register(REG_ECC_INJECT, data);
    if (write && data !== value && data !== previous_value) begin
      bench_error($sformatf("ECC_INJECT %h after a write of %h cut by a register port reset", data, value));
    end
  endtask

  // Lines behind root lines that miss, so that every bank and the root hold
  // busy miss entries when the reset comes. After it the same lines are loaded
  // again and read, and must be fetched afresh.
  task automatic reset_with_misses();
    logic [22:0] lines [$];
    logic [511:0] contents [$];
    for (int index = 0; index < 48; index++) begin
      lines.push_back(leaf_line(index % 4, index / 4 + 20, {8'(8'hC0 + index / 3), 7'(index % 3)}));
      contents.push_back(random_line());
      preload(lines[index], contents[index]);
    end
    dram_latency_min = 60;
    dram_latency_max = 200;
    fe_gap_pct       = 0;
    rsp_ready_pct    = 100;
    ack_ready_pct    = 100;
    foreach (lines[index]) begin
      send_read(lines[index], index);
      send_write(lines[index], 127 - index, 4'(index | 1));
    end
    cycles(random_range(150, 260));
    fork
      core_reset_pulse(core_reset_min);
      begin
        cycles(5);
        request_queue.delete();
      end
    join
    // Tables are loaded before the block is enabled and caches a line.
    wait_status(32'h3);
    program_bases(leaf_base, root_base);
    foreach (lines[index]) begin
      preload(lines[index], contents[index]);
    end
    enable_block();
    dram_latency_min = 5;
    dram_latency_max = 40;
    foreach (lines[index]) begin
      send_read(lines[index], index);
      send_read(lines[index], 127 - index);
    end
    drain();
    random_settings();
  endtask

  task automatic test_reset_core();
    int clk_cycles;
    int cfg_cycles;
    logic [31:0] data;
    start_up();
    random_settings();

    // mid-traffic, twice
    for (int round = 0; round < 2; round++) begin
      random_traffic(300, 50);
      cycles(random_range(100, 300));
      fork
        core_reset_pulse(core_reset_min);
        begin
          cycles(5);
          request_queue.delete();
          access_after_core_reset();
          @(posedge rst_n);
          csr_expect(REG_ID, ID_VALUE, "first register read after a core reset");
        end
      join
      csr_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset");
      cycles(20);
      if (model.outstanding() != 0) begin
        bench_error("a request was accepted before the block was enabled again");
      end
      recover_after_core_reset();
      random_traffic(200, 50);
      drain();
    end

    // misses in flight in every cache
    reset_with_misses();

    // across each cycle of a register transfer
    fe_gap_pct = 0;
    measure_transfer(clk_cycles, cfg_cycles);
    $display("register transfer: %0d clk cycles, %0d cfg_clk cycles", clk_cycles, cfg_cycles);
    for (int offset = 0; offset <= clk_cycles + 2; offset += 2) begin
      core_reset_in_transfer(offset, offset % 4 == 2, core_reset_min);
    end

    // a request held through a long reset is answered after it
    fork
      core_reset_pulse(4 * core_reset_min);
      begin
        cycles(core_reset_min);
        csr_expect(REG_ID, ID_VALUE, "register read started in a core reset");
      end
    join
    recover_after_core_reset();
    random_traffic(200, 50);
    finish_test();
  endtask

  task automatic test_reset_cfg();
    int clk_cycles;
    int cfg_cycles;
    start_up();
    random_settings();

    // mid-traffic: the core carries on
    random_traffic(600, 50);
    cycles(200);
    cfg_reset_pulse(cfg_reset_min);
    csr_expect(REG_ID, ID_VALUE, "first register read after a register port reset");
    csr_expect(REG_CONTROL, 32'h1, "CONTROL after a register port reset");

    // across each cycle of a register transfer
    measure_transfer(clk_cycles, cfg_cycles);
    $display("register transfer: %0d clk cycles, %0d cfg_clk cycles", clk_cycles, cfg_cycles);
    for (int offset = 0; offset <= cfg_cycles + 1; offset++) begin
      cfg_reset_in_transfer(offset, offset % 2 == 1, cfg_reset_min);
    end

    // A request raised during the reset waits for its end.
    fork
      cfg_reset_pulse(2 * cfg_reset_min);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        begin
          logic [31:0] data;
          bit          completed;
          csr_access(1'b0, REG_ID, '0, data, completed, 1'b0);
          if (data !== ID_VALUE) begin
            bench_error($sformatf("ID read raised in a register port reset returned %h", data));
          end
        end
      end
    join
    random_traffic(200, 50);
    finish_test();
  endtask

  task automatic test_reset_both();
    int clk_cycles;
    int cfg_cycles;
    start_up();
    random_settings();
    measure_transfer(clk_cycles, cfg_cycles);
    for (int round = 0; round <= cfg_cycles; round += 2) begin
      random_traffic(150, 50);
      cycles(random_range(50, 150));
      fork
        begin
          logic [31:0] data;
          bit          completed;
          csr_access(1'b0, REG_STATUS, '0, data, completed);
        end
        begin
          repeat (round) @(posedge cfg_clk);
          fork
            core_reset_pulse(core_reset_min);
            cfg_reset_pulse(cfg_reset_min);
            begin
              cycles(5);
              request_queue.delete();
              access_after_core_reset();
            end
          join
        end
      join
      csr_expect(REG_ID, ID_VALUE, "first register read after both resets");
      csr_expect(REG_CONTROL, 32'h0, "CONTROL after both resets");
      recover_after_core_reset();
      drain();
    end
    random_traffic(200, 50);
    finish_test();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    #1;
    $display("test %s, seed %0d, clk period %0.4f ns, core reset %0d cycles", test_name, seed, period_ns,
             core_reset_min);
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "clears":      test_clears();
      "conflict":    test_conflict();
      "fills":       test_fills();
      "ecc":         test_ecc();
      "dram_image":  test_dram_image();
      "csr":         test_csr();
      "enable":      test_enable();
      "reset_core":  test_reset_core();
      "reset_cfg":   test_reset_cfg();
      "reset_both":  test_reset_both();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // watchdog
  initial begin
    #80us;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
