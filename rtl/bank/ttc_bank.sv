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

  // ---------------------------------------------------------------------------
  // Tag initialization
  // ---------------------------------------------------------------------------
  logic       init_busy;
  logic [5:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set  <= '0;
    end else if (init_busy) begin
      init_set  <= init_set + 6'd1;
      init_busy <= (init_set != 6'd63);
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [2*WAYS-1:0][WORD_BITS-1:0]     data_read_data;
  logic [WORD_BITS-1:0]                 check_read_data;
  logic [WAYS-1:0][BANK_TAG_WORD-1:0]   tag_read_data;

  ttc_bank_storage u_storage (
    .clk              (clk),
    .address          (init_set),
    .data_enable      ({2*WAYS{init_busy}}),
    .data_write       ({2*WAYS{init_busy}}),
    .data_write_data  ('0),
    .data_read_data   (data_read_data),
    .check_enable     (init_busy),
    .check_write      (init_busy),
    .check_write_data ('0),
    .check_read_data  (check_read_data),
    .tag_enable       ({WAYS{init_busy}}),
    .tag_write        ({WAYS{init_busy}}),
    .tag_write_data   ('0),
    .tag_read_data    (tag_read_data)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= !init_busy;
    end
  end

  assign lk_credit         = 1'b0;
  assign rs_valid          = 1'b0;
  assign rs_ticket         = '0;
  assign rs_tags           = '0;
  assign rs_error          = 1'b0;
  assign ak_valid          = 1'b0;
  assign ak_ticket         = '0;
  assign cl_valid          = 1'b0;
  assign cl_line           = '0;
  assign cl_seq            = '0;
  assign mq_valid          = 1'b0;
  assign mq_write          = 1'b0;
  assign mq_line           = '0;
  assign mq_entry          = '0;
  assign mq_data_valid     = 1'b0;
  assign mq_data           = '0;
  assign mf_credit         = 1'b0;
  assign idle              = init_done;
  assign ecc_corrected     = 1'b0;
  assign ecc_uncorrectable = 1'b0;
  assign scan_out          = '0;

endmodule
