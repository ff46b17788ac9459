// =============================================================================
// check_scan_shift_tb.sv  Scan shift bench of a laid-out level's netlist
// =============================================================================

// CHECK_SCAN_LEVEL names the netlist's module and CHECK_SCAN_CHAINS its
// chain count, and CHECK_SCAN_CFG_CLK is defined for a level with a cfg_clk
// port. The pattern length and each chain's length and inversion come as
// plusargs (+pattern_bits=N +length0=N +invert0=B and so on).
module check_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS          = `CHECK_SCAN_CHAINS;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Only the clocks and the scan ports are driven. Every other input floats,
  // so nothing but the chain itself can carry the pattern. Both clocks run at
  // the shift period, as the mode shift sets them.
  `CHECK_SCAN_LEVEL dut (
    .clk      (clk),
`ifdef CHECK_SCAN_CFG_CLK
    .cfg_clk  (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always begin
    #(SHIFT_PERIOD_NS / 2.0);
    clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------
  int unsigned pattern_bits;
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned longest;
  bit          table_ok;

  initial begin
    table_ok = 1'b1;
    longest = 0;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits) || pattern_bits == 0) begin
      $display("scan_shift: no pattern length");
      table_ok = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("scan_shift: no length for chain %0d", chain);
        table_ok = 1'b0;
        value = 0;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: no inversion for chain %0d", chain);
        table_ok = 1'b0;
        value = 0;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain gets its own pseudo-random pattern. The bits sent are kept,
  // so the output after cycle t is compared with the bit sent in cycle
  // t - length. From an unknown start, the first known output must appear
  // exactly after the chain's length.
  bit          sent [CHAINS][$];
  int          first_known [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  task automatic send_next_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
    end
  endtask

  // The first bit is driven ahead of the first rising edge at 5 ns. After
  // the falling edge that ends cycle t, the output holds the bit sent in
  // cycle t - length, and the next bit goes in.
  initial begin
    int unsigned cycle;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      first_known[chain] = -1;
    end
    send_next_bits();

    cycle = 0;
    while (table_ok && cycle < longest + pattern_bits) begin
      @(negedge clk);
      cycle++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain] + pattern_bits) continue;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      send_next_bits();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d invert %0d first_known %0d compared %0d mismatches %0d unknown %0d",
               chain, length[chain], invert[chain], first_known[chain], compared[chain],
               mismatches[chain], unknown[chain]);
    end
    $display("scan_shift: done cycles %0d", cycle);
    $finish;
  end

endmodule
