// =============================================================================
// ttc_tb_feedthrough.sv  Read-return feedthrough stimulus and checker
// =============================================================================

module ttc_tb_feedthrough
  import ttc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           valid_pct,
  input  bit           marker_request,
  output longint       marker_cycles,

  output logic         rrb_in_valid,
  output logic [543:0] rrb_in_data,
  input  logic         rrb_out_valid,
  input  logic [543:0] rrb_out_data
);

  localparam int DEPTH = 4;

  logic         input_valid [DEPTH];
  logic [543:0] input_data [DEPTH];
  int           reset_cycles = 0;
  int           reset_length = 0;
  int           run_cycles = 0;
  longint       cycle = 0;
  longint       marker_sent = -1;
  logic [543:0] marker_pattern;

  initial begin
    rrb_in_valid  = 1'b0;
    rrb_in_data   = '0;
    marker_cycles = -1;
    for (int index = 0; index < DEPTH; index++) begin
      input_valid[index] = 1'b0;
      input_data[index]  = '0;
    end
    marker_pattern = '0;
    for (int word = 0; word < 17; word++) begin
      marker_pattern[32*word +: 32] = 32'hA5C3_0000 + word;
    end
  end

  function automatic logic [543:0] random_beat();
    logic [543:0] data;
    for (int word = 0; word < 17; word++) begin
      data[32*word +: 32] = random32();
    end
    // keep random data distinct from the marker
    data[31:0] = 32'h0000_FFFF & data[31:0];
    return data;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      run_cycles = 0;
    end else begin
      if (reset_cycles > 0) begin
        reset_length = reset_cycles;
      end
      reset_cycles = 0;
      run_cycles++;
    end

    // history of what the design saw, newest first
    for (int index = DEPTH - 1; index > 0; index--) begin
      input_valid[index] = input_valid[index-1];
      input_data[index]  = input_data[index-1];
    end
    input_valid[0] = rrb_in_valid;
    input_data[0]  = rrb_in_data;

    if (reset_cycles > 8) begin
      core_reset_acted = 1'b1;
    end

    // Transfers near a core reset may be dropped, never altered or invented.
    // Those sampled up to edge 5 after rst_n rises must be dropped, and
    // from edge 7 on every transfer passes, whether or not the first
    // synchronizer stage missed the change.
    if (core_reset_acted && reset_length > 8 && run_cycles >= 1 && run_cycles <= 7) begin
      if (rrb_out_valid !== 1'b0) begin
        bench_error($sformatf("rrb_out_valid %b at edge %0d after the core reset, inside the drop window",
                              rrb_out_valid, run_cycles));
      end
    end else if (core_reset_acted && run_cycles >= 9) begin
      if ($isunknown(rrb_out_valid) || rrb_out_valid !== input_valid[2]) begin
        bench_error($sformatf("rrb_out_valid %b, input valid two cycles earlier %b",
                              rrb_out_valid, input_valid[2]));
      end
    end else if (core_reset_acted && reset_cycles > 8) begin
      if (rrb_out_valid !== 1'b0) begin
        bench_error($sformatf("rrb_out_valid %b during core reset", rrb_out_valid));
      end
    end else if (core_reset_acted && rrb_out_valid === 1'b1 && input_valid[2] !== 1'b1) begin
      bench_error("rrb_out_valid high with no transfer two cycles earlier");
    end
    if (rrb_out_valid === 1'b1 && core_reset_acted) begin
      if (rrb_out_data !== input_data[2]) begin
        bench_error($sformatf("rrb_out_data differs from the input two cycles earlier (low word %h, expected %h)",
                              rrb_out_data[31:0], input_data[2][31:0]));
      end
      if (rrb_out_data === marker_pattern && marker_sent >= 0) begin
        marker_cycles = cycle - marker_sent;
        marker_sent   = -1;
      end
    end

    // stimulus
    // Every edge of a core reset and the first 8 after it sample a
    // transfer, so the drop window is checked at each of its edges.
    if (marker_request && marker_sent < 0 && marker_cycles < 0 && run_cycles > 8) begin
      rrb_in_valid <= 1'b1;
      rrb_in_data  <= marker_pattern;
      marker_sent  = cycle + 1;
    end else begin
      rrb_in_valid <= chance(valid_pct) | (core_reset_acted && run_cycles < 8);
      rrb_in_data  <= random_beat();
    end
  end

endmodule
