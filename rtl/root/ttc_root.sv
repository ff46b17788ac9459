// =============================================================================
// ttc_root.sv  Root bitmap partition
// =============================================================================

module ttc_root
  import ttc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // request from ingress
  input  logic                      rq_valid,
  input  logic                      rq_write,
  input  logic [ADDR_BITS-1:0]      rq_addr,
  input  logic [3:0]                rq_tags,
  input  logic [TICKET_BITS-1:0]    rq_ticket,
  output logic                      rq_credit,

  // forward to a bank; the bank is fw_line[1:0]
  output logic                      fw_valid,
  output logic [LINE_BITS-1:0]      fw_line,
  output logic [NIBBLE_BITS-1:0]    fw_nibble,
  output logic                      fw_write,
  output logic [3:0]                fw_tags,
  output logic [TICKET_BITS-1:0]    fw_ticket,
  output logic                      fw_zero_fill,
  output logic [SEQ_BITS-1:0]       fw_seq,
  input  logic [BANKS-1:0]          fw_credit,

  // zero-region read response and dropped-write acknowledge
  output logic                      rr_valid,
  output logic [TICKET_BITS-1:0]    rr_ticket,
  output logic                      ra_valid,
  output logic [TICKET_BITS-1:0]    ra_ticket,

  // clears from the banks, through the crossbar
  input  logic                      cl_valid,
  input  logic [1:0]                cl_bank,
  input  logic [LINE_BITS-1:0]      cl_line,
  input  logic [SEQ_BITS-1:0]       cl_seq,
  output logic                      cl_credit,

  // DRAM request headers and write-back data
  output logic                      mq_valid,
  output logic                      mq_write,
  output logic [ROOT_LINE_BITS-1:0] mq_line,
  output logic [ENTRY_BITS-1:0]     mq_entry,
  input  logic                      mq_credit,
  input  logic                      mq_grant,
  output logic                      mq_data_valid,
  output logic [BEAT_BITS-1:0]      mq_data,

  // fill beats
  input  logic                      mf_valid,
  input  logic [ENTRY_BITS-1:0]     mf_entry,
  input  logic [BEAT_BITS-1:0]      mf_data,
  output logic                      mf_credit,

  // control
  input  logic                      ctl_flush,
  output logic                      init_done,
  output logic                      idle,

  // ECC
  input  logic                      ecc_inject,
  input  logic                      ecc_inject_double,
  input  logic [2:0]                ecc_inject_column,
  input  logic [5:0]                ecc_inject_bit,
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable,

  // scan
  input  logic                      scan_en,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out
);

endmodule
