// Hsiao SEC-DED check-bit encoder

module lsu_ecc_enc #(
  parameter int DATA_BITS  = 32,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  localparam lsu_ecc_pkg::hsiao_matrix_t ROWS = lsu_ecc_pkg::hsiao_rows(DATA_BITS, CHECK_BITS);

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
    assign check[row] = ^(data & ROWS[row * 64 +: DATA_BITS]);
  end

endmodule
