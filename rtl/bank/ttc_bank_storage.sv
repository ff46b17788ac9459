// =============================================================================
// ttc_bank_storage.sv  The thirteen SRAM macros of one bank
// =============================================================================

module ttc_bank_storage
  import ttc_pkg::*;
(
  input  logic                          clk,

  // one set address for every macro
  input  logic [5:0]                    address,

  // data macros, index 2*way + half
  input  logic [2*WAYS-1:0]             data_enable,
  input  logic [2*WAYS-1:0]             data_write,
  input  logic [1:0][WORD_BITS-1:0]     data_write_data,
  output logic [2*WAYS-1:0][WORD_BITS-1:0] data_read_data,

  // check macro
  input  logic                          check_enable,
  input  logic                          check_write,
  input  logic [WORD_BITS-1:0]          check_write_data,
  output logic [WORD_BITS-1:0]          check_read_data,

  // tag macros, one per way
  input  logic [WAYS-1:0]               tag_enable,
  input  logic [WAYS-1:0]               tag_write,
  input  logic [BANK_TAG_WORD-1:0]      tag_write_data,
  output logic [WAYS-1:0][BANK_TAG_WORD-1:0] tag_read_data
);

  for (genvar index = 0; index < 2 * WAYS; index++) begin : g_data
    ttc_sram_64x256 u_data (
      .clk        (clk),
      .enable     (data_enable[index]),
      .write      (data_write[index]),
      .address    (address),
      .write_data (data_write_data[index % 2]),
      .read_data  (data_read_data[index])
    );
  end

  ttc_sram_64x256 u_check (
    .clk        (clk),
    .enable     (check_enable),
    .write      (check_write),
    .address    (address),
    .write_data (check_write_data),
    .read_data  (check_read_data)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    ttc_sram_64x28 u_tag (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write[way]),
      .address    (address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[way])
    );
  end

endmodule
