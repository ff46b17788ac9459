// =============================================================================
// ttc_secded_syndrome.sv  SEC-DED syndrome of one stored word
// =============================================================================

module ttc_secded_syndrome #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [CHECK_BITS-1:0] syndrome
);

  logic [CHECK_BITS-1:0] expected;

  ttc_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

endmodule
