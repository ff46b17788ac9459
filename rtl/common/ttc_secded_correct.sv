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

  logic [DATA_BITS-1:0] flip;
  logic                 check_bit_error;

  // data bits whose column matches
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      flip[bit_index] = (syndrome == CHECK_BITS'(hsiao_column(CHECK_BITS, bit_index)));
    end
  end

  assign check_bit_error = ($countones(syndrome) == 1);
  assign corrected       = data ^ flip;
  assign single_error    = (|flip) | check_bit_error;
  assign double_error    = (syndrome != '0) & ~single_error;

endmodule
