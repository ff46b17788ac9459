// =============================================================================
// ttc_feedthrough.sv  Two-stage read-return feedthrough
// =============================================================================

module ttc_feedthrough
  import ttc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [RRB_BITS-1:0] in_data,
  output logic                out_valid,
  output logic [RRB_BITS-1:0] out_data
);

  logic                south_valid;
  logic [RRB_BITS-1:0] south_data;
  logic                south_clk;
  logic                north_clk;

  // Valid stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      south_valid <= in_valid;
      out_valid   <= south_valid;
    end
  end

  // Data stages, loaded only with a transfer
  ttc_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  ttc_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (south_valid),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge south_clk) begin
    south_data <= in_data;
  end

  always_ff @(posedge north_clk) begin
    out_data <= south_data;
  end

endmodule
