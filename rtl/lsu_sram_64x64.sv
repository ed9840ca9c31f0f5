// 64 x 64 single-port SRAM holding two 28-bit tag fields per row

module lsu_sram_64x64 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  address,
  input  logic [55:0] write_data,
  input  logic [1:0]  write_way,
  output logic [55:0] read_data
);

  logic [63:0] macro_din;
  logic [63:0] macro_dout;
  logic [63:0] macro_mask;

  assign macro_din = {8'b0, write_data};
  assign read_data = macro_dout[55:0];

  // spare columns of the macro
  logic unused_dout;
  assign unused_dout = ^macro_dout[63:56];

  // Per-way bit mask, so that a tag write never rewrites the other way
  assign macro_mask = {8'b0, {28{write_way[1]}}, {28{write_way[0]}}};

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (macro_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

endmodule
