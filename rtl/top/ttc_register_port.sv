// =============================================================================
// ttc_register_port.sv  Register port, clock crossing and registers
// =============================================================================

module ttc_register_port
  import ttc_pkg::*;
#(
  parameter int CACHES      = BANKS + 1,
  parameter int LINK_STAGES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cfg_clk,
  input  logic                                cfg_rst_n,

  // register port, on cfg_clk
  input  logic                                csr_req,
  output logic                                csr_ack,
  input  logic                                csr_write,
  input  logic [5:0]                          csr_addr,
  input  logic [31:0]                         csr_wdata,
  output logic [31:0]                         csr_rdata,

  // cache status, banks first and the root last
  input  logic [CACHES-1:0]                   cache_init_done,
  input  logic [CACHES-1:0]                   cache_idle,
  input  logic [2:0]                          unit_idle,
  input  logic [CACHES-1:0]                   ecc_corrected,
  input  logic [CACHES-1:0]                   ecc_uncorrectable,

  // control
  output logic                                accept_enable,
  output logic [ADDR_BITS-LINE_BITS-1:0]      leaf_base,
  output logic [ADDR_BITS-ROOT_LINE_BITS-1:0] root_base,
  output logic                                ctl_flush,
  output logic [CACHES-1:0]                   ecc_inject,
  output logic                                ecc_inject_double,
  output logic [2:0]                          ecc_inject_column,
  output logic [5:0]                          ecc_inject_bit,
  output logic                                ecc_inject_tag
);

  // ---------------------------------------------------------------------------
  // Addresses and values
  // ---------------------------------------------------------------------------
  localparam logic [5:0]  ADDR_ID         = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL    = 6'h01;
  localparam logic [5:0]  ADDR_STATUS     = 6'h02;
  localparam logic [5:0]  ADDR_LEAF_BASE  = 6'h03;
  localparam logic [5:0]  ADDR_ROOT_BASE  = 6'h04;
  localparam logic [5:0]  ADDR_ECC_INJECT = 6'h05;
  localparam logic [5:0]  ADDR_ECC_COUNT  = 6'h08;
  localparam logic [31:0] ID_VALUE        = 32'h5454_4301;

  // Status settles for this many cycles before idle is reported. This covers
  // a clear or a write-back beat in transit between two units, and a request
  // accepted in the cycles after enable is cleared. Such a request reaches
  // the ingress idle flag four cycles after the write, and the link stages
  // on accept_enable and on the idle flags add their own cycles to that.
  localparam int IDLE_CYCLES  = 8 + 2 * LINK_STAGES;
  // A cache lowers init_done within this many cycles of ctl_flush, counting
  // the link stages both ways and the status register.
  localparam int FLUSH_CYCLES = 9 + 2 * LINK_STAGES;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                        port_req;
  logic                        port_write;
  logic [5:0]                  port_addr;
  logic [ADDR_BITS-1:0]        port_wdata;
  logic                        request_level;
  logic                        hold_write;
  logic [5:0]                  hold_addr;
  logic [ADDR_BITS-1:0]        hold_wdata;
  logic                        done_sync;

  logic                        request_sync;
  logic                        done_level;
  logic                        decode_pending;
  logic                        access_pending;
  logic                        core_write;
  logic [5:0]                  core_addr;
  logic [ADDR_BITS-1:0]        core_wdata;
  logic                        access;
  logic                        write_control;
  logic                        write_leaf_base;
  logic                        write_root_base;
  logic                        write_inject;
  logic [CACHES-1:0]           write_count;
  logic [31:0]                 read_value;
  logic [31:0]                 rdata_hold;

  logic                        enable;
  logic                        inject_armed;
  logic [CACHE_BITS-1:0]       inject_cache;
  logic [CACHES-1:0]           init_done_seen;
  logic [CACHES-1:0]           idle_seen;
  logic [2:0]                  unit_idle_seen;
  logic [CACHES-1:0]           corrected_seen;
  logic [CACHES-1:0]           uncorrectable_seen;
  logic [15:0]                 corrected_count     [CACHES];
  logic [15:0]                 uncorrectable_count [CACHES];
  logic [CACHES-1:0]           count_clear;

  logic                        all_idle;
  logic [$clog2(IDLE_CYCLES+1)-1:0]  idle_count;
  logic                        status_idle;
  logic                        status_init_done;
  logic                        caches_init_done;
  logic                        flush_pending;
  logic                        flush_running;
  logic [$clog2(FLUSH_CYCLES+1)-1:0] flush_count;
  logic                        bases_open;
  logic [ADDR_BITS-LINE_BITS-1:0]      leaf_table_base;
  logic [ADDR_BITS-ROOT_LINE_BITS-1:0] root_table_base;
  logic [ADDR_BITS-LINE_BITS-1:0]      stage_leaf_base;
  logic [ADDR_BITS-ROOT_LINE_BITS-1:0] stage_root_base;
  logic                        disable_write;

  // ---------------------------------------------------------------------------
  // Configuration side
  // ---------------------------------------------------------------------------
  // The csr ports load registers of their own in every cfg_clk cycle, with no
  // reset, so that each port meets its register alone. Address and write
  // data are then held from the request's rising edge until the next one.
  // The core side reads them only while its synchronized request level is
  // high.
  always_ff @(posedge cfg_clk) begin
    port_req   <= csr_req;
    port_write <= csr_write;
    port_addr  <= csr_addr;
    port_wdata <= csr_wdata[ADDR_BITS-1:0];
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= port_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_req && !request_level) begin
      hold_write <= port_write;
      hold_addr  <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  ttc_sync u_done_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (done_level),
    .sync_out (done_sync)
  );

  // csr_rdata is 0 while csr_ack is low. rdata_hold is read only on the
  // rising edge of the synchronized done level, while it is stable.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= done_sync & request_level;
      if (!done_sync || !request_level) begin
        csr_rdata <= '0;
      end else if (!csr_ack) begin
        csr_rdata <= rdata_hold;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side handshake
  // ---------------------------------------------------------------------------
  ttc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // The held fields are copied into clk registers first, so that no logic
  // stands between the crossing and a register. The address is decoded into
  // write strobes in the next cycle, and the access follows a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_pending <= 1'b0;
      access_pending <= 1'b0;
      done_level     <= 1'b0;
    end else if (access_pending) begin
      access_pending <= 1'b0;
      done_level     <= 1'b1;
    end else if (decode_pending) begin
      decode_pending <= 1'b0;
      access_pending <= 1'b1;
    end else if (!request_sync) begin
      done_level <= 1'b0;
    end else if (!done_level) begin
      decode_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !done_level && !decode_pending && !access_pending) begin
      core_write <= hold_write;
      core_addr  <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  assign access = access_pending;

  // Write strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_control   <= 1'b0;
      write_leaf_base <= 1'b0;
      write_root_base <= 1'b0;
      write_inject    <= 1'b0;
      write_count     <= '0;
    end else begin
      write_control   <= decode_pending & core_write & (core_addr == ADDR_CONTROL);
      write_leaf_base <= decode_pending & core_write & (core_addr == ADDR_LEAF_BASE) & bases_open;
      write_root_base <= decode_pending & core_write & (core_addr == ADDR_ROOT_BASE) & bases_open;
      write_inject    <= decode_pending & core_write & (core_addr == ADDR_ECC_INJECT);
      for (int cache = 0; cache < CACHES; cache++) begin
        write_count[cache] <= decode_pending & core_write & (core_addr == ADDR_ECC_COUNT + 6'(cache));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (core_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {31'b0, enable};
      ADDR_STATUS:     read_value = {30'b0, status_idle, status_init_done};
      ADDR_LEAF_BASE:  read_value = {2'b0, leaf_table_base, LINE_BITS'(0)};
      ADDR_ROOT_BASE:  read_value = {2'b0, root_table_base, ROOT_LINE_BITS'(0)};
      ADDR_ECC_INJECT: read_value = {17'b0, ecc_inject_tag, ecc_inject_bit, ecc_inject_column,
                                     ecc_inject_double, inject_cache, inject_armed};
      default: begin
        for (int cache = 0; cache < CACHES; cache++) begin
          if (core_addr == ADDR_ECC_COUNT + 6'(cache)) begin
            read_value = {uncorrectable_count[cache], corrected_count[cache]};
          end
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control and bases
  // ---------------------------------------------------------------------------
  // A core reset clears enable, so software must clear the tables and enable
  // the block again after one.
  assign bases_open = !enable & status_init_done & status_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      leaf_table_base <= '0;
      root_table_base <= '0;
    end else begin
      if (write_control) begin
        enable <= core_wdata[0];
      end
      if (write_leaf_base) begin
        leaf_table_base <= core_wdata[ADDR_BITS-1:LINE_BITS];
      end
      if (write_root_base) begin
        root_table_base <= core_wdata[ADDR_BITS-1:ROOT_LINE_BITS];
      end
    end
  end

  // The base outputs are placed under the root beside the DRAM request
  // registers, across the partition row from the register port. Two copies
  // carry them there. A base changes only while the block is disabled and
  // idle, so the two cycles are never seen. The copies have no reset, to
  // keep the reset net on this side of the row, and they follow the reset
  // value within two cycles.
  always_ff @(posedge clk) begin
    stage_leaf_base <= leaf_table_base;
    stage_root_base <= root_table_base;
    leaf_base       <= stage_leaf_base;
    root_base       <= stage_root_base;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_seen <= '0;
      idle_seen      <= '0;
      unit_idle_seen <= '0;
    end else begin
      init_done_seen <= cache_init_done;
      idle_seen      <= cache_idle;
      unit_idle_seen <= unit_idle;
    end
  end

  assign all_idle = (&idle_seen) & (&unit_idle_seen);

  assign disable_write = write_control & enable & !core_wdata[0];

  // The idle window restarts when enable is cleared, so the flush waits for
  // the requests accepted just before acceptance stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!all_idle || disable_write) begin
      idle_count <= '0;
    end else if (idle_count != ($clog2(IDLE_CYCLES+1))'(IDLE_CYCLES)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign status_idle = idle_count == ($clog2(IDLE_CYCLES+1))'(IDLE_CYCLES);

  // init_done is kept in a register of its own, so the read data and the
  // base strobes start from flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      caches_init_done <= 1'b0;
      status_init_done <= 1'b0;
    end else begin
      caches_init_done <= &init_done_seen;
      status_init_done <= caches_init_done & !flush_pending & !flush_running & !disable_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  // Clearing enable stops acceptance. Once every request in flight has
  // finished, every cache is told to write back and invalidate its lines.
  // A cache finishes once its last beats have left, while its lines may still
  // wait in the DRAM port, so the flush also waits for the port's idle flag
  // (unit_idle bit 2), which passes as many link stages as init_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_running <= 1'b0;
      flush_count   <= '0;
      ctl_flush     <= 1'b0;
    end else begin
      ctl_flush <= 1'b0;
      if (disable_write) begin
        flush_pending <= 1'b1;
      end else if (flush_pending && status_idle) begin
        flush_pending <= 1'b0;
        flush_running <= 1'b1;
        flush_count   <= ($clog2(FLUSH_CYCLES+1))'(FLUSH_CYCLES);
        ctl_flush     <= 1'b1;
      end else if (flush_running) begin
        if (flush_count != '0) begin
          flush_count <= flush_count - 1'b1;
        end else if (caches_init_done && unit_idle_seen[2]) begin
          flush_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= enable & status_init_done;
    end
  end

  // ---------------------------------------------------------------------------
  // ECC injection
  // ---------------------------------------------------------------------------
  // The request is handed to the named cache in the cycle after the write.
  // A cache number above the root's, or a tag word error at a bit above the
  // coded bits of the cache's tag word, clears the request with no effect.
  // The root has no tag input, so it takes a tag word error as two pulses
  // in a row.
  logic inject_dropped;
  logic inject_repeat;

  assign inject_dropped = ecc_inject_tag
                       && (ecc_inject_bit >= ((inject_cache == ROOT_CACHE) ? 6'(ROOT_TAG_CODED) : 6'(BANK_TAG_CODED)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed      <= 1'b0;
      inject_cache      <= '0;
      ecc_inject_double <= 1'b0;
      ecc_inject_column <= '0;
      ecc_inject_bit    <= '0;
      ecc_inject_tag    <= 1'b0;
      ecc_inject        <= '0;
      inject_repeat     <= 1'b0;
    end else begin
      ecc_inject    <= '0;
      inject_repeat <= 1'b0;
      if (inject_repeat) begin
        ecc_inject[ROOT_CACHE] <= 1'b1;
      end
      if (write_inject) begin
        inject_armed      <= core_wdata[0];
        inject_cache      <= core_wdata[3:1];
        ecc_inject_double <= core_wdata[4];
        ecc_inject_column <= core_wdata[7:5];
        ecc_inject_bit    <= core_wdata[13:8];
        ecc_inject_tag    <= core_wdata[14];
      end else if (inject_armed) begin
        inject_armed <= 1'b0;
        for (int cache = 0; cache < CACHES; cache++) begin
          if ((inject_cache == CACHE_BITS'(cache)) && !inject_dropped) begin
            ecc_inject[cache] <= 1'b1;
          end
        end
        inject_repeat <= ecc_inject_tag && (inject_cache == ROOT_CACHE) && !inject_dropped;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC counters
  // ---------------------------------------------------------------------------
  // A write clears both halves, and an error in the same cycle counts after it.
  assign count_clear = write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen     <= '0;
      uncorrectable_seen <= '0;
    end else begin
      corrected_seen     <= ecc_corrected;
      uncorrectable_seen <= ecc_uncorrectable;
    end
  end

  for (genvar cache = 0; cache < CACHES; cache++) begin : g_count
    ttc_ecc_counter u_corrected (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (count_clear[cache]),
      .event_pulse (corrected_seen[cache]),
      .count       (corrected_count[cache])
    );

    ttc_ecc_counter u_uncorrectable (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (count_clear[cache]),
      .event_pulse (uncorrectable_seen[cache]),
      .count       (uncorrectable_count[cache])
    );
  end

endmodule
