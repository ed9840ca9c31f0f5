// Hsiao SEC-DED check matrix shared by encoder and decoder

package lsu_ecc_pkg;

  // Row j of the matrix sits in bits 64j+63:64j
  typedef logic [511:0] hsiao_matrix_t;

  // Data bit i takes the i-th column of weight 3 in increasing numeric
  // order, then of weight 5 once those run out. Row j lists the data bits
  // that check bit j covers.
  function automatic hsiao_matrix_t hsiao_rows(input int data_bits, input int check_bits);
    hsiao_matrix_t rows;
    int column;
    int ones;
    rows = '0;
    column = 0;
    for (int weight = 3; weight <= check_bits; weight = weight + 2) begin
      for (int value = 0; value < (1 << check_bits); value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < check_bits; bit_index++) begin
          ones = ones + ((value >> bit_index) & 1);
        end
        if (ones == weight && column < data_bits) begin
          for (int row = 0; row < check_bits; row++) begin
            rows[row * 64 + column] = 1'((value >> row) & 1);
          end
          column = column + 1;
        end
      end
    end
    return rows;
  endfunction

endpackage
