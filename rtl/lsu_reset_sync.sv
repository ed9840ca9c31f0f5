// Reset synchronizer: asynchronous assertion, release after two edges

module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan needs the reset pin under direct control from the port. The
  // multiplexer is a kit cell because the SRAM pin registers read the reset
  // as data, and synthesis would otherwise fold it into their logic and
  // leave the reset tree without a root of its own.
  sg13g2_mux2_1 u_test_mux (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
