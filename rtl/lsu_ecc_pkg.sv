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

  // column of a data bit, as the syndrome of an error in that bit
  function automatic logic [6:0] column(input hsiao_matrix_t rows, input int bit_index);
    logic [6:0] result;
    for (int row = 0; row < 7; row++) begin
      result[row] = rows[row * 64 + bit_index];
    end
    return result;
  endfunction

  // syndromes of one corrected error, (39,32) code: a data column or a
  // single check bit
  function automatic logic [127:0] correctable(input hsiao_matrix_t rows);
    logic [127:0] result;
    result = '0;
    for (int row = 0; row < 7; row++) begin
      result[1 << row] = 1'b1;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      result[column(rows, bit_index)] = 1'b1;
    end
    return result;
  endfunction

endpackage
