// =============================================================================
// ttc_root_fifo.sv  Small shift-register FIFO with a registered head
// =============================================================================

module ttc_root_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] filled;

  // ---------------------------------------------------------------------------
  // Occupancy, entry 0 is the head
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (push & ~pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // A push goes to the first free entry, or one lower when the head leaves in
  // the same cycle.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic shift_in;
      logic write_here;
      shift_in   = pop & (index < DEPTH - 1) & ((index + 1 < DEPTH) ? filled[(index + 1) % DEPTH] : 1'b0);
      write_here = push & (pop ? (((index + 1 < DEPTH) ? filled[(index + 1) % DEPTH] : 1'b0) == 1'b0) & filled[index]
                              : ~filled[index] & ((index == 0) | filled[(index + DEPTH - 1) % DEPTH]));
      if (write_here) begin
        storage[index] <= push_data;
      end else if (shift_in) begin
        storage[index] <= storage[(index + 1) % DEPTH];
      end
    end
  end

  assign head  = storage[0];
  assign empty = ~filled[0];

endmodule
