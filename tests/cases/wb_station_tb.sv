// =============================================================================
// wb_station_tb.sv  Write-back station assertion from an all-ones start
// =============================================================================

module wb_station_tb;
  import ttc_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 west_valid = 1'b1;
  logic                 east_valid = 1'b1;
  logic [BEAT_BITS-1:0] west_data = '1;
  logic [BEAT_BITS-1:0] east_data = '1;
  logic                 out_valid;
  logic [BEAT_BITS-1:0] out_data;
  bit                   both_after_reset;

  ttc_wb_station dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .west_valid (west_valid),
    .west_data  (west_data),
    .east_valid (east_valid),
    .east_data  (east_data),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  always #5 clk = ~clk;

  initial begin
    both_after_reset = $test$plusargs("both_after_reset");

    // all-ones start, as before the sources' resets have acted
    repeat (2) @(posedge clk);

    // a low pulse of five edges and a release, as the synchronizer and
    // distribution registers can hold from a random start, while the
    // sources are still unreset
    rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // the shortest core reset reaches the unit as seven low edges
    rst_n <= 1'b0;
    @(posedge clk);
    west_valid <= 1'b0;
    east_valid <= 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    // one input a cycle, then both at once on request
    repeat (2) @(posedge clk);
    west_valid <= 1'b1;
    @(posedge clk);
    west_valid <= 1'b0;
    east_valid <= 1'b1;
    @(posedge clk);
    east_valid <= both_after_reset;
    west_valid <= both_after_reset;
    repeat (3) @(posedge clk);
    $display("wb_station_tb: end of run");
    $finish;
  end

endmodule
