// =============================================================================
// ttc_secded_correct.sv  SEC-DED correction from a syndrome
// =============================================================================

module ttc_secded_correct
  import ttc_pkg::*;
#(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] syndrome,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);

  // Column table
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

  logic [DATA_BITS-1:0] flip;
  logic                 check_bit_error;

  // Data bits whose column matches
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMNS[bit_index]);
    end
  end

  assign check_bit_error = ($countones(syndrome) == 1);
  assign corrected       = data ^ flip;
  assign single_error    = (|flip) | check_bit_error;
  assign double_error    = (syndrome != '0) & ~single_error;

endmodule
