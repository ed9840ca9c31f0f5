`timescale 1ns/1ps
// Simulation models of the two SRAM macros, with a check of their control pins

module lsu_tb_sram_core #(
  parameter int ROWS = 256,
  parameter int BITS = 48
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [$clog2(ROWS)-1:0] A_ADDR,
  input  logic [BITS-1:0]         A_DIN,
  input  logic [BITS-1:0]         A_BM,
  input  logic                    A_BIST_EN,
  output logic [BITS-1:0]         A_DOUT
);

  logic [BITS-1:0] memory [ROWS];
  logic [BITS-1:0] read_word;
  logic [BITS-1:0] written;

  // A write with A_REN also high shows the written word on A_DOUT. Every
  // other cycle without a read keeps A_DOUT as it was.
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      memory[A_ADDR] <= written;
      if (A_REN)
        read_word <= written;
    end else if (A_MEN && A_REN) begin
      read_word <= memory[A_ADDR];
    end
  end

  assign A_DOUT = read_word;

  // The design ties the BIST port off and tests the memory through the
  // functional port, so only the BIST enable is looked at.
  always @(posedge A_CLK)
    if (A_BIST_EN !== 1'b0)
      $error("%m: A_BIST_EN is %b, but the BIST port is not modelled", A_BIST_EN);

  // The macro needs its control pins and bit mask steady around the rising
  // A_CLK edge, and zero-delay logic shows that only by moving them in the
  // edge's own time step. A move is judged at the next A_CLK event, because
  // within the edge's time step it may come ahead of the edge itself. Pins
  // start unknown, so watching starts at the first rising edge.
  bit      watching;
  realtime rise_time;
  realtime moved_time;
  string   moved;

  function automatic void pin_moved(string pin, string value);
    if (!watching || $realtime == rise_time)
      return;
    if (moved == "") begin
      moved = $sformatf("%s to %s", pin, value);
      moved_time = $realtime;
    end else if (moved_time == $realtime) begin
      moved = $sformatf("%s, %s to %s", moved, pin, value);
    end
  endfunction

  always @(A_MEN)
    pin_moved("A_MEN", $sformatf("%b", A_MEN));

  always @(A_WEN)
    pin_moved("A_WEN", $sformatf("%b", A_WEN));

  always @(A_REN)
    pin_moved("A_REN", $sformatf("%b", A_REN));

  always @(A_BM)
    pin_moved("A_BM", $sformatf("%h", A_BM));

  always @(A_CLK) begin
    if (moved != "" && !(A_CLK === 1'b1 && moved_time == $realtime)) begin
      $error("%m: %s at %.3f ns, %.3f ns after the rising A_CLK edge", moved, moved_time, moved_time - rise_time);
      moved = "";
    end
    if (A_CLK === 1'b1) begin
      watching = 1;
      rise_time = $realtime;
      moved = "";
    end
  end

  final
    if (moved != "")
      $error("%m: %s at %.3f ns, %.3f ns after the rising A_CLK edge", moved, moved_time, moved_time - rise_time);

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  lsu_tb_sram_core #(
    .ROWS (256),
    .BITS (48)
  ) core (
    .A_CLK     (A_CLK),
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_REN     (A_REN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_BM      (A_BM),
    .A_BIST_EN (A_BIST_EN),
    .A_DOUT    (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  lsu_tb_sram_core #(
    .ROWS (64),
    .BITS (64)
  ) core (
    .A_CLK     (A_CLK),
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_REN     (A_REN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_BM      (A_BM),
    .A_BIST_EN (A_BIST_EN),
    .A_DOUT    (A_DOUT)
  );

endmodule
