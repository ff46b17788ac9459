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

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ CHECK_BITS'(hsiao_column(CHECK_BITS, bit_index));
      end
    end
  end

endmodule
