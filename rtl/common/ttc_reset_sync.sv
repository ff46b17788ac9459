// =============================================================================
// ttc_reset_sync.sv  Reset synchronizer for an asynchronous reset input
// =============================================================================

// The scan flip-flop has no asynchronous reset, so both stages sample the
// raw input and release and assertion are both taken on clock edges.
module ttc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
