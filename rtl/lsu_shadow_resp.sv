// Shadow response: the response register and its check bits delayed two
// cycles for the shadow core. The check bits are tested at the main port
// and again at the end of the delay line.

module lsu_shadow_resp (
  input  logic        clk,
  input  logic        rst_n,

  // response register
  input  logic        rsp_valid,
  input  logic        rsp_err,
  input  logic [63:0] rsp_data,
  input  logic [13:0] rsp_check,

  // delay-line injection
  input  logic        inject,
  input  logic [77:0] inject_mask,
  output logic        inject_used,

  // shadow port
  output logic        s_rsp_valid,
  output logic        s_rsp_err,
  output logic [63:0] s_rsp_rdata,

  // check results, one cycle each
  output logic        main_error,
  output logic        shadow_error
);

  logic        delay_valid;
  logic        delay_err;
  logic [63:0] delay_data;
  logic [13:0] delay_check;
  logic [13:0] shadow_check;

  assign inject_used = inject && rsp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_err <= 1'b0;
      delay_data <= '0;
      delay_check <= '0;
      s_rsp_valid <= 1'b0;
      s_rsp_err <= 1'b0;
      s_rsp_rdata <= '0;
      shadow_check <= '0;
    end else begin
      delay_valid <= rsp_valid;
      delay_err <= rsp_err;
      if (inject_used) begin
        {delay_check, delay_data} <= {rsp_check, rsp_data} ^ inject_mask;
      end else begin
        {delay_check, delay_data} <= {rsp_check, rsp_data};
      end
      s_rsp_valid <= delay_valid;
      s_rsp_err <= delay_err;
      s_rsp_rdata <= delay_data;
      shadow_check <= delay_check;
    end
  end

  // recompute the check bits at both ends
  logic [13:0] main_expected;
  logic [13:0] shadow_expected;

  lsu_ecc_enc #(
    .DATA_BITS  (32),
    .CHECK_BITS (7)
  ) u_main_low (
    .data  (rsp_data[31:0]),
    .check (main_expected[6:0])
  );

  lsu_ecc_enc #(
    .DATA_BITS  (32),
    .CHECK_BITS (7)
  ) u_main_high (
    .data  (rsp_data[63:32]),
    .check (main_expected[13:7])
  );

  lsu_ecc_enc #(
    .DATA_BITS  (32),
    .CHECK_BITS (7)
  ) u_shadow_low (
    .data  (s_rsp_rdata[31:0]),
    .check (shadow_expected[6:0])
  );

  lsu_ecc_enc #(
    .DATA_BITS  (32),
    .CHECK_BITS (7)
  ) u_shadow_high (
    .data  (s_rsp_rdata[63:32]),
    .check (shadow_expected[13:7])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_error <= 1'b0;
      shadow_error <= 1'b0;
    end else begin
      main_error <= rsp_valid && (main_expected != rsp_check);
      shadow_error <= s_rsp_valid && (shadow_expected != shadow_check);
    end
  end

endmodule
