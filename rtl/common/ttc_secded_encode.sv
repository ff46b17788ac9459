// =============================================================================
// ttc_secded_encode.sv  SEC-DED check bits of one word
// =============================================================================

module ttc_secded_encode
  import ttc_pkg::*;
#(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  // Column table
  // Built once at elaboration, so simulators do not call the function per bit.
  typedef logic [CHECK_BITS-1:0] column_t;
  typedef column_t [DATA_BITS-1:0] table_t;

  function automatic table_t column_table();
    table_t columns;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      columns[bit_index] = CHECK_BITS'(hsiao_column(CHECK_BITS, bit_index));
    end
    return columns;
  endfunction

  localparam table_t COLUMNS = column_table();

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ COLUMNS[bit_index];
      end
    end
  end

endmodule
