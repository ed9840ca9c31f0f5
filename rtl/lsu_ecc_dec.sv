// Hsiao SEC-DED decoder: corrects one bit, flags two

module lsu_ecc_dec #(
  parameter int DATA_BITS  = 32,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);

  localparam lsu_ecc_pkg::hsiao_matrix_t ROWS = lsu_ecc_pkg::hsiao_rows(DATA_BITS, CHECK_BITS);

  logic [CHECK_BITS-1:0] recomputed;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  check_bit_error;

  lsu_ecc_enc #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_enc (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // Syndrome equal to a data column
  for (genvar column = 0; column < DATA_BITS; column++) begin : g_flip
    logic [CHECK_BITS-1:0] pattern;
    for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
      assign pattern[row] = ROWS[row * 64 + column];
    end
    assign flip[column] = (syndrome == pattern);
  end

  // A single set syndrome bit is an error in that check bit alone
  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  assign corrected = data ^ flip;
  assign single_error = (|flip) | check_bit_error;
  assign double_error = (syndrome != '0) & ~single_error;

endmodule
