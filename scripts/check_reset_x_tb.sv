// =============================================================================
// check_reset_x_tb.sv  Four-state power-up and reset bench of the top
// =============================================================================

module check_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ttc_pkg::*;

  localparam real CLK_PERIOD_NS = 0.8333;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int  RUN_CYCLES    = 3000;
  localparam int  POWER_UP_NS   = 5;

  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_STATUS  = 6'h02;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real  cfg_phase_ns;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg_phase_ns = real'($urandom_range(999)) * CFG_PERIOD_NS / 1000.0;
  end

  always begin
    #(CLK_PERIOD_NS / 2.0);
    clk = !clk;
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = !cfg_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic                   rst_n = 1'bx;
  logic                   cfg_rst_n = 1'bx;

  logic                   fe_req_valid = 1'b0;
  logic                   fe_req_ready;
  logic [ADDR_BITS-1:0]   fe_req_addr = 'x;
  logic [ID_BITS-1:0]     fe_req_id = 'x;
  logic                   fe_req_write = 1'bx;
  logic [3:0]             fe_req_tags = 'x;
  logic                   fe_rsp_valid;
  logic                   fe_rsp_ready = 1'b1;
  logic [ID_BITS-1:0]     fe_rsp_id;
  logic [3:0]             fe_rsp_tags;
  logic                   fe_rsp_error;
  logic                   fe_ack_valid;
  logic                   fe_ack_ready = 1'b1;
  logic [ID_BITS-1:0]     fe_ack_id;
  logic                   dram_req_valid;
  logic                   dram_req_ready = 1'b1;
  logic                   dram_req_write;
  logic [ADDR_BITS-1:0]   dram_req_addr;
  logic [7:0]             dram_req_tag;
  logic [511:0]           dram_req_data;
  logic                   dram_rsp_valid = 1'b0;
  logic                   dram_rsp_ready;
  logic [7:0]             dram_rsp_tag = 'x;
  logic [511:0]           dram_rsp_data = 'x;
  logic                   rrb_in_valid = 1'b0;
  logic [RRB_BITS-1:0]    rrb_in_data = 'x;
  logic                   rrb_out_valid;
  logic [RRB_BITS-1:0]    rrb_out_data;
  logic                   csr_req = 1'b0;
  logic                   csr_ack;
  logic                   csr_write = 1'bx;
  logic [5:0]             csr_addr = 'x;
  logic [31:0]            csr_wdata = 'x;
  logic [31:0]            csr_rdata;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  ttc dut (.*);

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  localparam int CORE_OUTPUTS = 7;

  logic [CORE_OUTPUTS-1:0] core_outputs;
  string                   core_names [CORE_OUTPUTS] = '{
    "fe_req_ready", "fe_rsp_valid", "fe_ack_valid", "dram_req_valid",
    "dram_req_write", "dram_rsp_ready", "rrb_out_valid"
  };

  assign core_outputs = {rrb_out_valid, dram_rsp_ready, dram_req_write, dram_req_valid,
                         fe_ack_valid, fe_rsp_valid, fe_req_ready};

  bit     core_released = 1'b0;
  bit     cfg_released = 1'b0;
  longint cycle = 0;
  longint samples = 0;
  longint unknown = 0;
  bit     core_reported [CORE_OUTPUTS];
  bit     ack_reported = 1'b0;

  // Outputs are sampled on the falling edge, half a cycle after every
  // register of their domain has been updated.
  always @(negedge clk) begin
    if (core_released) begin
      cycle++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        samples++;
        if ($isunknown(core_outputs[index])) begin
          unknown++;
          if (!core_reported[index]) begin
            core_reported[index] = 1'b1;
            $display("reset_x: unknown %s cycle %0d", core_names[index], cycle);
          end
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_released) begin
      samples++;
      if ($isunknown(csr_ack)) begin
        unknown++;
        if (!ack_reported) begin
          ack_reported = 1'b1;
          $display("reset_x: unknown csr_ack cycle %0d", cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------
  task automatic csr_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    @(negedge cfg_clk);
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    csr_req   = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    rdata = csr_rdata;
    csr_req = 1'b0;
    while (csr_ack !== 1'b0 && waited < 400) begin
      @(negedge cfg_clk);
      waited++;
    end
    csr_write = 1'bx;
    csr_addr  = 'x;
    csr_wdata = 'x;
    done = waited < 400;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // rst_n lasts 8 clk cycles and 3 cfg_clk cycles, whichever is longer, and
  // cfg_rst_n 4 cfg_clk cycles, both counted from their own clock's first edge
  // after the fall.
  longint init_cycle = -1;
  longint ready_cycle = -1;

  initial begin
    int core_reset_cycles;
    logic [31:0] status;
    bit done;

    core_reset_cycles = $rtoi(3.0 * CFG_PERIOD_NS / CLK_PERIOD_NS + 0.999);
    if (core_reset_cycles < 8) begin
      core_reset_cycles = 8;
    end

    #(POWER_UP_NS);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_released = 1'b1;
      end
    join
    $display("reset_x: released rst_n %0d cycles, cfg_rst_n 4 cfg_clk cycles", core_reset_cycles);

    // initialization, then enable
    status = '0;
    done = 1'b1;
    while (status !== 32'h3 && done && cycle < RUN_CYCLES) begin
      csr_access(1'b0, REG_STATUS, 'x, status, done);
    end
    if (status === 32'h3) begin
      init_cycle = cycle;
      csr_access(1'b1, REG_CONTROL, 32'h1, status, done);
      while (fe_req_ready !== 1'b1 && cycle < RUN_CYCLES) begin
        @(negedge clk);
      end
      if (fe_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end
    $display("reset_x: summary cycles %0d samples %0d unknown %0d init_done %0d ready %0d",
             cycle, samples, unknown, init_cycle, ready_cycle);
    $finish;
  end

endmodule
