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

endmodule
