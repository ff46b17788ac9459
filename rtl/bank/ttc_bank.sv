// =============================================================================
// ttc_bank.sv  Leaf-line bank partition
// =============================================================================

module ttc_bank
  import ttc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lookup from the root, through the crossbar
  input  logic                   lk_valid,
  input  logic [LINE_BITS-1:0]   lk_line,
  input  logic [NIBBLE_BITS-1:0] lk_nibble,
  input  logic                   lk_write,
  input  logic [3:0]             lk_tags,
  input  logic [TICKET_BITS-1:0] lk_ticket,
  input  logic                   lk_zero_fill,
  input  logic [SEQ_BITS-1:0]    lk_seq,
  output logic                   lk_credit,

  // read response and write acknowledge
  output logic                   rs_valid,
  output logic [TICKET_BITS-1:0] rs_ticket,
  output logic [3:0]             rs_tags,
  output logic                   rs_error,
  output logic                   ak_valid,
  output logic [TICKET_BITS-1:0] ak_ticket,

  // clear toward the root
  output logic                   cl_valid,
  output logic [LINE_BITS-1:0]   cl_line,
  output logic [SEQ_BITS-1:0]    cl_seq,
  input  logic                   cl_credit,

  // DRAM request headers and write-back data
  output logic                   mq_valid,
  output logic                   mq_write,
  output logic [LINE_BITS-1:0]   mq_line,
  output logic [ENTRY_BITS-1:0]  mq_entry,
  input  logic                   mq_credit,
  input  logic                   mq_grant,
  output logic                   mq_data_valid,
  output logic [BEAT_BITS-1:0]   mq_data,

  // fill beats
  input  logic                   mf_valid,
  input  logic [ENTRY_BITS-1:0]  mf_entry,
  input  logic [BEAT_BITS-1:0]   mf_data,
  output logic                   mf_credit,

  // control
  input  logic                   ctl_flush,
  output logic                   init_done,
  output logic                   idle,

  // ECC
  input  logic                   ecc_inject,
  input  logic                   ecc_inject_double,
  input  logic [2:0]             ecc_inject_column,
  input  logic [5:0]             ecc_inject_bit,
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrectable,

  // scan
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

endmodule
