// =============================================================================
// ttc_root_macros.sv  Root cache SRAM macros
// =============================================================================

module ttc_root_macros
  import ttc_pkg::*;
(
  input  logic                      clk,
  input  logic [SET_BITS-1:0]       address,

  // data macros, index way * 2 + half
  input  logic [2*WAYS-1:0]         data_enable,
  input  logic [2*WAYS-1:0]         data_write,
  input  logic [WORD_BITS-1:0]      data_write_data [2],
  output logic [WORD_BITS-1:0]      data_read_data [2*WAYS],

  // check macro
  input  logic                      check_enable,
  input  logic                      check_write,
  input  logic [WORD_BITS-1:0]      check_write_data,
  output logic [WORD_BITS-1:0]      check_read_data,

  // tag macros
  input  logic [WAYS-1:0]           tag_enable,
  input  logic [WAYS-1:0]           tag_write,
  input  logic [ROOT_TAG_WORD-1:0]  tag_write_data,
  output logic [ROOT_TAG_WORD-1:0]  tag_read_data [WAYS]
);

  // ---------------------------------------------------------------------------
  // Data, two halves per way
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // Check bytes of all ways
  // ---------------------------------------------------------------------------
  ttc_sram_64x256 u_check (
    .clk        (clk),
    .enable     (check_enable),
    .write      (check_write),
    .address    (address),
    .write_data (check_write_data),
    .read_data  (check_read_data)
  );

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    ttc_sram_64x21 u_tag (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write[way]),
      .address    (address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[way])
    );
  end

endmodule
