// =============================================================================
// ttc_bank_ecc_events.sv  One output pulse per ECC event
// =============================================================================

module ttc_bank_ecc_events (
  input  logic clk,
  input  logic rst_n,
  input  logic lookup_event,
  input  logic victim_event,
  output logic pulse
);

  // two sources can report in one cycle, so events wait in a small count
  logic [2:0] pending;
  logic [2:0] pending_next;
  logic       lookup_held;
  logic       victim_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held <= 1'b0;
      victim_held <= 1'b0;
    end else begin
      lookup_held <= lookup_event;
      victim_held <= victim_event;
    end
  end

  always_comb begin
    pending_next = pending + 3'(lookup_held) + 3'(victim_held);
    if (pending_next != '0) begin
      pending_next = pending_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pulse   <= 1'b0;
    end else begin
      pending <= pending_next;
      pulse   <= (pending + 3'(lookup_held) + 3'(victim_held)) != '0;
    end
  end

endmodule
