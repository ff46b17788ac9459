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

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic                      request_valid;
  logic                      request_write;
  logic [ADDR_BITS-1:0]      request_addr;
  logic [3:0]                request_tags;
  logic [TICKET_BITS-1:0]    request_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write  <= rq_write;
    request_addr   <= rq_addr;
    request_tags   <= rq_tags;
    request_ticket <= rq_ticket;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0]     data_write_data [2];
  logic [WORD_BITS-1:0]     data_read_data [2*WAYS];
  logic [WORD_BITS-1:0]     check_read_data;
  logic [ROOT_TAG_WORD-1:0] tag_read_data [WAYS];
  logic [2*WAYS-1:0]        data_enable;

  assign data_write_data[0] = mf_data[WORD_BITS-1:0];
  assign data_write_data[1] = mf_data[BEAT_BITS-1:BEAT_BITS-WORD_BITS];

  for (genvar way = 0; way < WAYS; way++) begin : g_enable
    assign data_enable[2*way]   = request_valid & ~request_addr[15];
    assign data_enable[2*way+1] = request_valid & request_addr[15];
  end

  ttc_root_macros u_macros (
    .clk              (clk),
    .address          (request_addr[21:16]),
    .data_enable      (data_enable),
    .data_write       ({2*WAYS{mf_valid}}),
    .data_write_data  (data_write_data),
    .data_read_data   (data_read_data),
    .check_enable     (request_valid),
    .check_write      (mf_valid),
    .check_write_data (mf_data[WORD_BITS-1:0]),
    .check_read_data  (check_read_data),
    .tag_enable       ({WAYS{request_valid}}),
    .tag_write        ({WAYS{mf_valid}}),
    .tag_write_data   (mf_data[ROOT_TAG_WORD-1:0]),
    .tag_read_data    (tag_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read station
  // ---------------------------------------------------------------------------
  logic                   read_valid;
  logic [TICKET_BITS-1:0] read_ticket;
  logic [ADDR_BITS-1:0]   read_addr;
  logic [WAYS-1:0]        read_hit;
  logic [COLUMN_BITS-1:0] read_column [WAYS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ticket <= request_ticket;
    read_addr   <= request_addr;
  end

  logic             decide_valid;
  logic [WAYS-1:0]  decide_hit;
  logic [WAYS-1:0]  decide_bit;
  logic [TICKET_BITS-1:0] decide_ticket;
  logic [ADDR_BITS-1:0]   decide_addr;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign read_hit[way] = tag_read_data[way][8] & (tag_read_data[way][7:0] == read_addr[29:22]);
    assign read_column[way] = data_read_data[2*way + read_addr[15]][64*read_addr[14:13] +: 64]
                            ^ {56'd0, check_read_data[8*(8*way + read_addr[15:13]) +: 8]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_hit    <= read_hit;
    decide_ticket <= read_ticket;
    decide_addr   <= read_addr;
    for (int way = 0; way < WAYS; way++) begin
      decide_bit[way] <= read_column[way][read_addr[12:7]];
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic root_bit;

  assign root_bit = |(decide_hit & decide_bit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      rr_valid <= 1'b0;
    end else begin
      fw_valid <= decide_valid & root_bit;
      rr_valid <= decide_valid & ~root_bit;
    end
  end

  always_ff @(posedge clk) begin
    fw_line   <= decide_addr[29:7];
    fw_nibble <= decide_addr[6:0];
    fw_ticket <= decide_ticket;
    rr_ticket <= decide_ticket;
  end

  assign fw_write          = 1'b0;
  assign fw_tags           = '0;
  assign fw_zero_fill      = 1'b0;
  assign fw_seq            = '0;
  assign rq_credit         = request_valid;
  assign ra_valid          = 1'b0;
  assign ra_ticket         = '0;
  assign cl_credit         = 1'b0;
  assign mq_valid          = 1'b0;
  assign mq_write          = 1'b0;
  assign mq_line           = '0;
  assign mq_entry          = '0;
  assign mq_data_valid     = 1'b0;
  assign mq_data           = '0;
  assign mf_credit         = 1'b0;
  assign init_done         = 1'b1;
  assign idle              = 1'b1;
  assign ecc_corrected     = 1'b0;
  assign ecc_uncorrectable = 1'b0;
  assign scan_out          = '0;

endmodule
