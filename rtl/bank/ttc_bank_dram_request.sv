// =============================================================================
// ttc_bank_dram_request.sv  DRAM request headers and their credits
// =============================================================================

module ttc_bank_dram_request
  import ttc_pkg::*;
  import ttc_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  writeback_valid,
  input  logic [LINE_BITS-1:0]  writeback_line,
  output logic                  writeback_sent,

  input  logic                  read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,
  input  logic [LINE_BITS-1:0]  read_line,
  output logic                  read_sent,

  output logic                  mq_valid,
  output logic                  mq_write,
  output logic [LINE_BITS-1:0]  mq_line,
  output logic [ENTRY_BITS-1:0] mq_entry,
  input  logic                  mq_credit,

  output logic                  empty
);

  localparam int CREDIT_BITS = $clog2(DRAM_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_returned;
  logic                   send;

  // A write-back header always goes ahead of read headers, so that a refill
  // of the victim line reaches the scheduler after its write-back.
  assign send           = (credits != '0) && (writeback_valid || read_valid);
  assign writeback_sent = send && writeback_valid;
  assign read_sent      = send && !writeback_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= CREDIT_BITS'(DRAM_CREDITS);
      mq_valid <= 1'b0;
    end else begin
      credits  <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_returned);
      mq_valid <= send;
    end
  end

  // Credit port register, with no reset
  always_ff @(posedge clk) begin
    credit_returned <= mq_credit;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mq_write <= writeback_valid;
      mq_line  <= writeback_valid ? writeback_line : read_line;
      mq_entry <= writeback_valid ? '0 : read_entry;
    end
  end

  assign empty = !writeback_valid && !read_valid && (credits == CREDIT_BITS'(DRAM_CREDITS));

endmodule
