// =============================================================================
// ttc.sv  Kintamani-TTC top level
// =============================================================================

module ttc
  import ttc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // front-end requests
  input  logic                   fe_req_valid,
  output logic                   fe_req_ready,
  input  logic [ADDR_BITS-1:0]   fe_req_addr,
  input  logic [ID_BITS-1:0]     fe_req_id,
  input  logic                   fe_req_write,
  input  logic [3:0]             fe_req_tags,

  // read responses, in request order
  output logic                   fe_rsp_valid,
  input  logic                   fe_rsp_ready,
  output logic [ID_BITS-1:0]     fe_rsp_id,
  output logic [3:0]             fe_rsp_tags,
  output logic                   fe_rsp_error,

  // write acknowledges
  output logic                   fe_ack_valid,
  input  logic                   fe_ack_ready,
  output logic [ID_BITS-1:0]     fe_ack_id,

  // DRAM scheduler port
  output logic                   dram_req_valid,
  input  logic                   dram_req_ready,
  output logic                   dram_req_write,
  output logic [ADDR_BITS-1:0]   dram_req_addr,
  output logic [7:0]             dram_req_tag,
  output logic [511:0]           dram_req_data,
  input  logic                   dram_rsp_valid,
  output logic                   dram_rsp_ready,
  input  logic [7:0]             dram_rsp_tag,
  input  logic [511:0]           dram_rsp_data,

  // read-return feedthrough
  input  logic                   rrb_in_valid,
  input  logic [RRB_BITS-1:0]    rrb_in_data,
  output logic                   rrb_out_valid,
  output logic [RRB_BITS-1:0]    rrb_out_data,

  // register port, on cfg_clk
  input  logic                   csr_req,
  output logic                   csr_ack,
  input  logic                   csr_write,
  input  logic [5:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic [31:0]            csr_rdata,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CACHES       = BANKS + 1;
  localparam int ROOT         = BANKS;
  localparam int LINK_STAGES  = 2;
  localparam int CONTROL_BITS = 13;
  localparam int STATUS_BITS  = 4;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                   bank_rst_n;
  logic                               root_rst_n;
  logic                               ingress_rst_n;
  logic                               crossbar_rst_n;
  logic                               dram_rst_n;
  logic                               register_rst_n;
  logic                               feedthrough_rst_n;
  logic                               cfg_sync_rst_n;

  logic                               accept_enable;
  logic                               ingress_enable;
  logic [ADDR_BITS-LINE_BITS-1:0]     leaf_base;
  logic [ADDR_BITS-ROOT_LINE_BITS-1:0] root_base;
  logic                               ctl_flush;
  logic [CACHES-1:0]                  cache_init_done;
  logic [CACHES-1:0]                  cache_idle;
  logic                               ingress_idle;
  logic                               crossbar_idle;
  logic                               dram_idle;
  logic [2:0]                         unit_idle;
  logic [CACHES-1:0]                  ecc_inject;
  logic                               ecc_inject_double;
  logic [2:0]                         ecc_inject_column;
  logic [5:0]                         ecc_inject_bit;
  logic                               ecc_inject_tag;

  logic [CACHES-1:0]                  link_rst_n;
  logic [CACHES-1:0]                  cache_flush;
  logic [CACHES-1:0]                  cache_inject;
  logic [CACHES-1:0]                  cache_inject_double;
  logic [CACHES-1:0][2:0]             cache_inject_column;
  logic [CACHES-1:0][5:0]             cache_inject_bit;
  logic [CACHES-1:0]                  cache_inject_tag;
  logic [CACHES-1:0]                  cache_corrected;
  logic [CACHES-1:0]                  cache_uncorrectable;
  logic [CACHES-1:0]                  linked_init_done;
  logic [CACHES-1:0]                  linked_idle;
  logic [CACHES-1:0]                  linked_corrected;
  logic [CACHES-1:0]                  linked_uncorrectable;
  logic [2:0]                         linked_unit_idle;
  logic [CONTROL_BITS-2:0]            control_trunk;
  logic [CACHES-1:0]                  inject_trunk;
  logic [LINK_STAGES-1:0]             enable_stage;
  logic [LINK_STAGES-1:0][2:0]        unit_idle_stage;

  logic                               rq_valid;
  logic                               rq_write;
  logic [ADDR_BITS-1:0]               rq_addr;
  logic [3:0]                         rq_tags;
  logic [TICKET_BITS-1:0]             rq_ticket;
  logic                               rq_credit;

  logic                               fw_valid;
  logic [LINE_BITS-1:0]               fw_line;
  logic [NIBBLE_BITS-1:0]             fw_nibble;
  logic                               fw_write;
  logic [3:0]                         fw_tags;
  logic [TICKET_BITS-1:0]             fw_ticket;
  logic                               fw_zero_fill;
  logic [SEQ_BITS-1:0]                fw_seq;
  logic [BANKS-1:0]                   fw_credit;
  logic [BANKS-1:0]                   lk_valid;
  logic [BANKS-1:0]                   lk_credit;

  logic [CACHES-1:0]                  response_valid;
  logic [CACHES-1:0][TICKET_BITS-1:0] response_ticket;
  logic [CACHES-1:0][3:0]             response_tags;
  logic [CACHES-1:0]                  response_error;
  logic [CACHES-1:0]                  ack_valid;
  logic [CACHES-1:0][TICKET_BITS-1:0] ack_ticket;
  logic                               root_answer_valid;
  logic                               root_mark_valid;
  logic                               forward_marked;

  logic [BANKS-1:0]                   bank_cl_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]    bank_cl_line;
  logic [BANKS-1:0][SEQ_BITS-1:0]     bank_cl_seq;
  logic [BANKS-1:0]                   bank_cl_credit;
  logic                               root_cl_valid;
  logic [1:0]                         root_cl_bank;
  logic [LINE_BITS-1:0]               root_cl_line;
  logic [SEQ_BITS-1:0]                root_cl_seq;
  logic                               root_cl_credit;

  logic [CACHES-1:0]                  mq_valid;
  logic [CACHES-1:0]                  mq_write;
  logic [CACHES-1:0][LINE_BITS-1:0]   mq_line;
  logic [CACHES-1:0][ENTRY_BITS-1:0]  mq_entry;
  logic [CACHES-1:0]                  mq_credit;
  logic [CACHES-1:0]                  mq_grant;
  logic [ROOT_LINE_BITS-1:0]          root_mq_line;
  logic [BANKS-1:0]                   bank_wb_valid;
  logic [BANKS-1:0][BEAT_BITS-1:0]    bank_wb_data;
  logic [2:0]                         wb_valid;
  logic [2:0][BEAT_BITS-1:0]          wb_data;
  logic [CACHES-1:0]                  mf_valid;
  logic [CACHES-1:0][ENTRY_BITS-1:0]  mf_entry;
  logic [CACHES-1:0][BEAT_BITS-1:0]   mf_data;
  logic [CACHES-1:0]                  mf_credit;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  ttc_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .bank_rst_n        (bank_rst_n),
    .root_rst_n        (root_rst_n),
    .ingress_rst_n     (ingress_rst_n),
    .crossbar_rst_n    (crossbar_rst_n),
    .dram_rst_n        (dram_rst_n),
    .register_rst_n    (register_rst_n),
    .feedthrough_rst_n (feedthrough_rst_n),
    .cfg_sync_rst_n    (cfg_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  ttc_register_port #(
    .LINK_STAGES (LINK_STAGES)
  ) u_register_port (
    .clk               (clk),
    .rst_n             (register_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_sync_rst_n),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .cache_init_done   (linked_init_done),
    .cache_idle        (linked_idle),
    .unit_idle         (linked_unit_idle),
    .ecc_corrected     (linked_corrected),
    .ecc_uncorrectable (linked_uncorrectable),
    .accept_enable     (accept_enable),
    .leaf_base         (leaf_base),
    .root_base         (root_base),
    .ctl_flush         (ctl_flush),
    .ecc_inject        (ecc_inject),
    .ecc_inject_double (ecc_inject_double),
    .ecc_inject_column (ecc_inject_column),
    .ecc_inject_bit    (ecc_inject_bit),
    .ecc_inject_tag    (ecc_inject_tag)
  );

  // ---------------------------------------------------------------------------
  // Register links
  // ---------------------------------------------------------------------------
  // The register port stands at the west end and the far banks 600 um away,
  // so every control and status bit between them passes LINK_STAGES
  // registers, which the placer spreads along the route. The register port
  // counts these cycles in its idle and flush windows. The unit idle flags and
  // accept_enable pass as many stages, so every idle flag keeps its timing
  // relative to the others.
  assign link_rst_n = {root_rst_n, bank_rst_n};
  assign unit_idle  = {dram_idle, crossbar_idle, ingress_idle};

  // The first control stage is shared by all caches, so that the register
  // port's own registers drive one load each and stay beside the port.
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      control_trunk <= '0;
      inject_trunk  <= '0;
    end else begin
      control_trunk <= {ctl_flush, ecc_inject_tag, ecc_inject_double, ecc_inject_column, ecc_inject_bit};
      inject_trunk  <= ecc_inject;
    end
  end

  for (genvar cache = 0; cache < CACHES; cache++) begin : g_link
    logic [LINK_STAGES-1:1][CONTROL_BITS-1:0] control_stage;
    logic [LINK_STAGES-1:0][STATUS_BITS-1:0]  status_stage;

    always_ff @(posedge clk) begin
      if (!link_rst_n[cache]) begin
        control_stage <= '0;
        status_stage  <= '0;
      end else begin
        control_stage[1] <= {control_trunk[CONTROL_BITS-2], inject_trunk[cache], control_trunk[CONTROL_BITS-3:0]};
        status_stage[0]  <= {cache_init_done[cache], cache_idle[cache], cache_corrected[cache], cache_uncorrectable[cache]};
        for (int stage = 2; stage < LINK_STAGES; stage++) begin
          control_stage[stage] <= control_stage[stage-1];
        end
        for (int stage = 1; stage < LINK_STAGES; stage++) begin
          status_stage[stage] <= status_stage[stage-1];
        end
      end
    end

    assign {cache_flush[cache], cache_inject[cache], cache_inject_tag[cache], cache_inject_double[cache],
            cache_inject_column[cache], cache_inject_bit[cache]} = control_stage[LINK_STAGES-1];
    assign {linked_init_done[cache], linked_idle[cache], linked_corrected[cache],
            linked_uncorrectable[cache]} = status_stage[LINK_STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (!ingress_rst_n) begin
      enable_stage    <= '0;
      unit_idle_stage <= '0;
    end else begin
      enable_stage[0]    <= accept_enable;
      unit_idle_stage[0] <= unit_idle;
      for (int stage = 1; stage < LINK_STAGES; stage++) begin
        enable_stage[stage]    <= enable_stage[stage-1];
        unit_idle_stage[stage] <= unit_idle_stage[stage-1];
      end
    end
  end

  assign ingress_enable   = enable_stage[LINK_STAGES-1];
  assign linked_unit_idle = unit_idle_stage[LINK_STAGES-1];

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  ttc_ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .accept_enable   (ingress_enable),
    .fe_req_valid    (fe_req_valid),
    .fe_req_ready    (fe_req_ready),
    .fe_req_addr     (fe_req_addr),
    .fe_req_id       (fe_req_id),
    .fe_req_write    (fe_req_write),
    .fe_req_tags     (fe_req_tags),
    .fe_rsp_valid    (fe_rsp_valid),
    .fe_rsp_ready    (fe_rsp_ready),
    .fe_rsp_id       (fe_rsp_id),
    .fe_rsp_tags     (fe_rsp_tags),
    .fe_rsp_error    (fe_rsp_error),
    .fe_ack_valid    (fe_ack_valid),
    .fe_ack_ready    (fe_ack_ready),
    .fe_ack_id       (fe_ack_id),
    .rq_valid        (rq_valid),
    .rq_write        (rq_write),
    .rq_addr         (rq_addr),
    .rq_tags         (rq_tags),
    .rq_ticket       (rq_ticket),
    .rq_credit       (rq_credit),
    .response_valid  (response_valid),
    .response_ticket (response_ticket),
    .response_tags   (response_tags),
    .response_error  (response_error),
    .ack_valid       (ack_valid),
    .ack_ticket      (ack_ticket),
    .forward_mark    (forward_marked),
    .forward_ticket  (fw_ticket),
    .idle            (ingress_idle)
  );

  // ---------------------------------------------------------------------------
  // Root partition
  // ---------------------------------------------------------------------------
  // The root's zero-region answers carry zero tags. The root marks a read
  // for error 1 with ra_valid beside its answer or its forward, and a marked
  // forward sets the error of the read's reorder-buffer entry.
  assign response_tags[ROOT]  = 4'b0;
  assign response_valid[ROOT] = root_answer_valid;
  assign response_error[ROOT] = root_answer_valid & root_mark_valid;
  assign ack_valid[ROOT]      = root_mark_valid & ~root_answer_valid & ~fw_valid;
  assign forward_marked       = root_mark_valid & fw_valid;

  ttc_root u_root (
    .clk               (clk),
    .rst_n             (root_rst_n),
    .rq_valid          (rq_valid),
    .rq_write          (rq_write),
    .rq_addr           (rq_addr),
    .rq_tags           (rq_tags),
    .rq_ticket         (rq_ticket),
    .rq_credit         (rq_credit),
    .fw_valid          (fw_valid),
    .fw_line           (fw_line),
    .fw_nibble         (fw_nibble),
    .fw_write          (fw_write),
    .fw_tags           (fw_tags),
    .fw_ticket         (fw_ticket),
    .fw_zero_fill      (fw_zero_fill),
    .fw_seq            (fw_seq),
    .fw_credit         (fw_credit),
    .rr_valid          (root_answer_valid),
    .rr_ticket         (response_ticket[ROOT]),
    .ra_valid          (root_mark_valid),
    .ra_ticket         (ack_ticket[ROOT]),
    .cl_valid          (root_cl_valid),
    .cl_bank           (root_cl_bank),
    .cl_line           (root_cl_line),
    .cl_seq            (root_cl_seq),
    .cl_credit         (root_cl_credit),
    .mq_valid          (mq_valid[ROOT]),
    .mq_write          (mq_write[ROOT]),
    .mq_line           (root_mq_line),
    .mq_entry          (mq_entry[ROOT]),
    .mq_credit         (mq_credit[ROOT]),
    .mq_grant          (mq_grant[ROOT]),
    .mq_data_valid     (wb_valid[2]),
    .mq_data           (wb_data[2]),
    .mf_valid          (mf_valid[ROOT]),
    .mf_entry          (mf_entry[ROOT]),
    .mf_data           (mf_data[ROOT]),
    .mf_credit         (mf_credit[ROOT]),
    .ctl_flush         (cache_flush[ROOT]),
    .init_done         (cache_init_done[ROOT]),
    .idle              (cache_idle[ROOT]),
    .ecc_inject        (cache_inject[ROOT]),
    .ecc_inject_double (cache_inject_double[ROOT]),
    .ecc_inject_column (cache_inject_column[ROOT]),
    .ecc_inject_bit    (cache_inject_bit[ROOT]),
    .ecc_corrected     (cache_corrected[ROOT]),
    .ecc_uncorrectable (cache_uncorrectable[ROOT]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*PART_CHAINS+PART_CHAINS-1:4*PART_CHAINS]),
    .scan_out          (scan_out[4*PART_CHAINS+PART_CHAINS-1:4*PART_CHAINS])
  );

  assign mq_line[ROOT] = LINE_BITS'(root_mq_line);

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  ttc_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (crossbar_rst_n),
    .fw_valid       (fw_valid),
    .fw_bank        (fw_line[1:0]),
    .fw_credit      (fw_credit),
    .lk_valid       (lk_valid),
    .lk_credit      (lk_credit),
    .bank_cl_valid  (bank_cl_valid),
    .bank_cl_line   (bank_cl_line),
    .bank_cl_seq    (bank_cl_seq),
    .bank_cl_credit (bank_cl_credit),
    .root_cl_valid  (root_cl_valid),
    .root_cl_bank   (root_cl_bank),
    .root_cl_line   (root_cl_line),
    .root_cl_seq    (root_cl_seq),
    .root_cl_credit (root_cl_credit),
    .idle           (crossbar_idle)
  );

  // ---------------------------------------------------------------------------
  // Bank partitions
  // ---------------------------------------------------------------------------
  ttc_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .lk_valid          (lk_valid[0]),
    .lk_line           (fw_line),
    .lk_nibble         (fw_nibble),
    .lk_write          (fw_write),
    .lk_tags           (fw_tags),
    .lk_ticket         (fw_ticket),
    .lk_zero_fill      (fw_zero_fill),
    .lk_seq            (fw_seq),
    .lk_credit         (lk_credit[0]),
    .rs_valid          (response_valid[0]),
    .rs_ticket         (response_ticket[0]),
    .rs_tags           (response_tags[0]),
    .rs_error          (response_error[0]),
    .ak_valid          (ack_valid[0]),
    .ak_ticket         (ack_ticket[0]),
    .cl_valid          (bank_cl_valid[0]),
    .cl_line           (bank_cl_line[0]),
    .cl_seq            (bank_cl_seq[0]),
    .cl_credit         (bank_cl_credit[0]),
    .mq_valid          (mq_valid[0]),
    .mq_write          (mq_write[0]),
    .mq_line           (mq_line[0]),
    .mq_entry          (mq_entry[0]),
    .mq_credit         (mq_credit[0]),
    .mq_grant          (mq_grant[0]),
    .mq_data_valid     (bank_wb_valid[0]),
    .mq_data           (bank_wb_data[0]),
    .mf_valid          (mf_valid[0]),
    .mf_entry          (mf_entry[0]),
    .mf_data           (mf_data[0]),
    .mf_credit         (mf_credit[0]),
    .ctl_flush         (cache_flush[0]),
    .init_done         (cache_init_done[0]),
    .idle              (cache_idle[0]),
    .ecc_inject        (cache_inject[0]),
    .ecc_inject_double (cache_inject_double[0]),
    .ecc_inject_column (cache_inject_column[0]),
    .ecc_inject_bit    (cache_inject_bit[0]),
    .ecc_inject_tag    (cache_inject_tag[0]),
    .ecc_corrected     (cache_corrected[0]),
    .ecc_uncorrectable (cache_uncorrectable[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  ttc_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .lk_valid          (lk_valid[1]),
    .lk_line           (fw_line),
    .lk_nibble         (fw_nibble),
    .lk_write          (fw_write),
    .lk_tags           (fw_tags),
    .lk_ticket         (fw_ticket),
    .lk_zero_fill      (fw_zero_fill),
    .lk_seq            (fw_seq),
    .lk_credit         (lk_credit[1]),
    .rs_valid          (response_valid[1]),
    .rs_ticket         (response_ticket[1]),
    .rs_tags           (response_tags[1]),
    .rs_error          (response_error[1]),
    .ak_valid          (ack_valid[1]),
    .ak_ticket         (ack_ticket[1]),
    .cl_valid          (bank_cl_valid[1]),
    .cl_line           (bank_cl_line[1]),
    .cl_seq            (bank_cl_seq[1]),
    .cl_credit         (bank_cl_credit[1]),
    .mq_valid          (mq_valid[1]),
    .mq_write          (mq_write[1]),
    .mq_line           (mq_line[1]),
    .mq_entry          (mq_entry[1]),
    .mq_credit         (mq_credit[1]),
    .mq_grant          (mq_grant[1]),
    .mq_data_valid     (bank_wb_valid[1]),
    .mq_data           (bank_wb_data[1]),
    .mf_valid          (mf_valid[1]),
    .mf_entry          (mf_entry[1]),
    .mf_data           (mf_data[1]),
    .mf_credit         (mf_credit[1]),
    .ctl_flush         (cache_flush[1]),
    .init_done         (cache_init_done[1]),
    .idle              (cache_idle[1]),
    .ecc_inject        (cache_inject[1]),
    .ecc_inject_double (cache_inject_double[1]),
    .ecc_inject_column (cache_inject_column[1]),
    .ecc_inject_bit    (cache_inject_bit[1]),
    .ecc_inject_tag    (cache_inject_tag[1]),
    .ecc_corrected     (cache_corrected[1]),
    .ecc_uncorrectable (cache_uncorrectable[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  ttc_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .lk_valid          (lk_valid[2]),
    .lk_line           (fw_line),
    .lk_nibble         (fw_nibble),
    .lk_write          (fw_write),
    .lk_tags           (fw_tags),
    .lk_ticket         (fw_ticket),
    .lk_zero_fill      (fw_zero_fill),
    .lk_seq            (fw_seq),
    .lk_credit         (lk_credit[2]),
    .rs_valid          (response_valid[2]),
    .rs_ticket         (response_ticket[2]),
    .rs_tags           (response_tags[2]),
    .rs_error          (response_error[2]),
    .ak_valid          (ack_valid[2]),
    .ak_ticket         (ack_ticket[2]),
    .cl_valid          (bank_cl_valid[2]),
    .cl_line           (bank_cl_line[2]),
    .cl_seq            (bank_cl_seq[2]),
    .cl_credit         (bank_cl_credit[2]),
    .mq_valid          (mq_valid[2]),
    .mq_write          (mq_write[2]),
    .mq_line           (mq_line[2]),
    .mq_entry          (mq_entry[2]),
    .mq_credit         (mq_credit[2]),
    .mq_grant          (mq_grant[2]),
    .mq_data_valid     (bank_wb_valid[2]),
    .mq_data           (bank_wb_data[2]),
    .mf_valid          (mf_valid[2]),
    .mf_entry          (mf_entry[2]),
    .mf_data           (mf_data[2]),
    .mf_credit         (mf_credit[2]),
    .ctl_flush         (cache_flush[2]),
    .init_done         (cache_init_done[2]),
    .idle              (cache_idle[2]),
    .ecc_inject        (cache_inject[2]),
    .ecc_inject_double (cache_inject_double[2]),
    .ecc_inject_column (cache_inject_column[2]),
    .ecc_inject_bit    (cache_inject_bit[2]),
    .ecc_inject_tag    (cache_inject_tag[2]),
    .ecc_corrected     (cache_corrected[2]),
    .ecc_uncorrectable (cache_uncorrectable[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  ttc_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .lk_valid          (lk_valid[3]),
    .lk_line           (fw_line),
    .lk_nibble         (fw_nibble),
    .lk_write          (fw_write),
    .lk_tags           (fw_tags),
    .lk_ticket         (fw_ticket),
    .lk_zero_fill      (fw_zero_fill),
    .lk_seq            (fw_seq),
    .lk_credit         (lk_credit[3]),
    .rs_valid          (response_valid[3]),
    .rs_ticket         (response_ticket[3]),
    .rs_tags           (response_tags[3]),
    .rs_error          (response_error[3]),
    .ak_valid          (ack_valid[3]),
    .ak_ticket         (ack_ticket[3]),
    .cl_valid          (bank_cl_valid[3]),
    .cl_line           (bank_cl_line[3]),
    .cl_seq            (bank_cl_seq[3]),
    .cl_credit         (bank_cl_credit[3]),
    .mq_valid          (mq_valid[3]),
    .mq_write          (mq_write[3]),
    .mq_line           (mq_line[3]),
    .mq_entry          (mq_entry[3]),
    .mq_credit         (mq_credit[3]),
    .mq_grant          (mq_grant[3]),
    .mq_data_valid     (bank_wb_valid[3]),
    .mq_data           (bank_wb_data[3]),
    .mf_valid          (mf_valid[3]),
    .mf_entry          (mf_entry[3]),
    .mf_data           (mf_data[3]),
    .mf_credit         (mf_credit[3]),
    .ctl_flush         (cache_flush[3]),
    .init_done         (cache_init_done[3]),
    .idle              (cache_idle[3]),
    .ecc_inject        (cache_inject[3]),
    .ecc_inject_double (cache_inject_double[3]),
    .ecc_inject_column (cache_inject_column[3]),
    .ecc_inject_bit    (cache_inject_bit[3]),
    .ecc_inject_tag    (cache_inject_tag[3]),
    .ecc_corrected     (cache_corrected[3]),
    .ecc_uncorrectable (cache_uncorrectable[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Write-back stations
  // ---------------------------------------------------------------------------
  ttc_wb_station u_station_west (
    .clk        (clk),
    .rst_n      (dram_rst_n),
    .scan_en    (scan_en),
    .west_valid (bank_wb_valid[0]),
    .west_data  (bank_wb_data[0]),
    .east_valid (bank_wb_valid[1]),
    .east_data  (bank_wb_data[1]),
    .out_valid  (wb_valid[0]),
    .out_data   (wb_data[0])
  );

  ttc_wb_station u_station_east (
    .clk        (clk),
    .rst_n      (dram_rst_n),
    .scan_en    (scan_en),
    .west_valid (bank_wb_valid[2]),
    .west_data  (bank_wb_data[2]),
    .east_valid (bank_wb_valid[3]),
    .east_data  (bank_wb_data[3]),
    .out_valid  (wb_valid[1]),
    .out_data   (wb_data[1])
  );

  // ---------------------------------------------------------------------------
  // DRAM port
  // ---------------------------------------------------------------------------
  ttc_dram_port u_dram_port (
    .clk            (clk),
    .rst_n          (dram_rst_n),
    .scan_en        (scan_en),
    .leaf_base      (leaf_base),
    .root_base      (root_base),
    .mq_valid       (mq_valid),
    .mq_write       (mq_write),
    .mq_line        (mq_line),
    .mq_entry       (mq_entry),
    .mq_credit      (mq_credit),
    .mq_grant       (mq_grant),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .mf_valid       (mf_valid),
    .mf_entry       (mf_entry),
    .mf_data        (mf_data),
    .mf_credit      (mf_credit),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_write (dram_req_write),
    .dram_req_addr  (dram_req_addr),
    .dram_req_tag   (dram_req_tag),
    .dram_req_data  (dram_req_data),
    .dram_rsp_valid (dram_rsp_valid),
    .dram_rsp_ready (dram_rsp_ready),
    .dram_rsp_tag   (dram_rsp_tag),
    .dram_rsp_data  (dram_rsp_data),
    .idle           (dram_idle)
  );

  // ---------------------------------------------------------------------------
  // Feedthrough
  // ---------------------------------------------------------------------------
  ttc_feedthrough u_feedthrough (
    .clk       (clk),
    .rst_n     (feedthrough_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rrb_in_valid),
    .in_data   (rrb_in_data),
    .out_valid (rrb_out_valid),
    .out_data  (rrb_out_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched by the layout flow.
  assign scan_out[SCAN_CHAINS-1:5*PART_CHAINS] = '0;

endmodule
