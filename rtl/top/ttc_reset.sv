// =============================================================================
// ttc_reset.sv  Reset synchronizers and core reset distribution
// =============================================================================

module ttc_reset
  import ttc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,

  output logic [BANKS-1:0] bank_rst_n,
  output logic             root_rst_n,
  output logic             ingress_rst_n,
  output logic             crossbar_rst_n,
  output logic             dram_rst_n,
  output logic             register_rst_n,
  output logic             feedthrough_rst_n,
  output logic             cfg_sync_rst_n
);

  logic             core_sync_rst_n;
  logic             core_trunk_rst_n;
  logic [BANKS-1:0] bank_stage_rst_n;
  logic             root_stage_rst_n;
  logic             ingress_stage_rst_n;
  logic             crossbar_stage_rst_n;
  logic             dram_stage_rst_n;
  logic             register_stage_rst_n;
  logic             feedthrough_stage_rst_n;

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------
  ttc_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  // A trunk register carries the reset from the west edge along the north
  // band, then two registers for each destination, the second placed beside
  // the logic it resets. With one, the wires from the trunk to the register
  // port and the DRAM port missed the clock. Synthesis must keep these
  // registers apart.
  always_ff @(posedge clk) begin
    core_trunk_rst_n <= core_sync_rst_n;
  end

  always_ff @(posedge clk) begin
    bank_stage_rst_n        <= {BANKS{core_trunk_rst_n}};
    root_stage_rst_n        <= core_trunk_rst_n;
    ingress_stage_rst_n     <= core_trunk_rst_n;
    crossbar_stage_rst_n    <= core_trunk_rst_n;
    dram_stage_rst_n        <= core_trunk_rst_n;
    register_stage_rst_n    <= core_trunk_rst_n;
    feedthrough_stage_rst_n <= core_trunk_rst_n;
  end

  always_ff @(posedge clk) begin
    bank_rst_n        <= bank_stage_rst_n;
    root_rst_n        <= root_stage_rst_n;
    ingress_rst_n     <= ingress_stage_rst_n;
    crossbar_rst_n    <= crossbar_stage_rst_n;
    dram_rst_n        <= dram_stage_rst_n;
    register_rst_n    <= register_stage_rst_n;
    feedthrough_rst_n <= feedthrough_stage_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Configuration clock
  // ---------------------------------------------------------------------------
  ttc_reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_sync_rst_n)
  );

endmodule
