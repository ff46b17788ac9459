// =============================================================================
// ttc_ecc_counter.sv  Saturating 16-bit ECC event counter
// =============================================================================

module ttc_ecc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic [7:0] low;
  logic [7:0] high;
  logic       low_full;
  logic       high_full;
  logic       step;

  // Each half keeps a registered all-ones flag, so the carry into the upper
  // half and the saturation test need no 16-bit chain.
  assign step  = event_pulse & !(low_full & high_full);
  assign count = {high, low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low       <= '0;
      high      <= '0;
      low_full  <= 1'b0;
      high_full <= 1'b0;
    end else if (clear) begin
      low       <= 8'(event_pulse);
      high      <= '0;
      low_full  <= 1'b0;
      high_full <= 1'b0;
    end else if (step) begin
      low      <= low + 1'b1;
      low_full <= low == 8'hFE;
      if (low_full) begin
        high      <= high + 1'b1;
        high_full <= high == 8'hFE;
      end
    end
  end

endmodule
