// =============================================================================
// ttc_wb_station.sv  Registered 2:1 write-back station
// =============================================================================

module ttc_wb_station
  import ttc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 west_valid,
  input  logic [BEAT_BITS-1:0] west_data,
  input  logic                 east_valid,
  input  logic [BEAT_BITS-1:0] east_data,

  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data
);

  // The DRAM port spaces its grants two cycles apart and a line is two
  // beats, so at most one input is valid in a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= west_valid | east_valid;
    end
  end

  logic data_clk;

  ttc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (west_valid | east_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= west_valid ? west_data : east_data;
  end

`ifndef SYNTHESIS
  // The inputs are other units' registers, which hold any value until a
  // reset has reached them, so the check waits for this unit's first reset.
  // From a random start the synchronizer and distribution registers ahead of
  // this reset may themselves hold a short low pulse, which ends before the
  // senders are reset (specification, section 7.2). Up to six such registers
  // precede a partition's units and five a top unit's, so a pulse lasts at
  // most five edges, while the shortest core reset holds a unit's reset low
  // for at least seven. The check therefore starts after a reset seen low at
  // six edges in a row.
  localparam int unsigned RESET_SEEN_EDGES = 6;

  logic        reset_seen;
  int unsigned reset_low_edges;

  initial begin
    reset_seen      = 1'b0;
    reset_low_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_low_edges < RESET_SEEN_EDGES) begin
        reset_low_edges <= reset_low_edges + 1;
      end
      if (reset_low_edges + 1 >= RESET_SEEN_EDGES) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_low_edges <= 0;
    end
  end

  one_input : assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1)) !(west_valid && east_valid));
`endif

endmodule
