// 256 x 48 single-port SRAM holding one 39-bit SEC-DED word per row

module lsu_sram_256x48 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic [47:0] macro_din;
  logic [47:0] macro_dout;

  assign macro_din = {9'b0, write_data};
  assign read_data = macro_dout[38:0];

  // spare columns of the macro
  logic unused_dout;
  assign unused_dout = ^macro_dout[47:39];

  // Every write stores a whole word, so the bit mask stays high. BIST is
  // unused because this MCU tests memory through the functional port, and
  // A_DLY is tied high as the datasheet asks.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (48'b0),
    .A_BIST_BM   (48'b0)
  );

endmodule
