// Data TCM: two halves (address bit 11) of even and odd words with seven
// check bits each. Only the half that was read is corrected in D.

module lsu_tcm (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // A stage: SRAM index is 2 * half + word
  input  logic [3:0]       read,
  input  logic [3:0]       write,
  input  logic [3:0][7:0]  row,
  input  logic [1:0][31:0] wdata,

  // error injection into the next write
  input  logic             inject,
  input  logic [38:0]      inject_mask,
  output logic             inject_used,

  // D stage
  input  logic             half,
  output logic [63:0]      word,
  output logic [1:0]       single,
  output logic [1:0]       double
);

  // write encoding, injection into the first SRAM written
  logic [1:0][6:0]  check;
  logic [3:0]       inject_sram;
  logic [3:0][38:0] stored;

  for (genvar w = 0; w < 2; w++) begin : g_encode
    lsu_ecc_enc #(
      .DATA_BITS  (32),
      .CHECK_BITS (7)
    ) u_enc (
      .data  (wdata[w]),
      .check (check[w])
    );
  end

  always_comb begin
    inject_sram = 4'h0;
    for (int i = 3; i >= 0; i--) begin
      if (write[i]) begin
        inject_sram = 4'b0001 << i;
      end
    end
  end

  assign inject_used = inject && (|write);

  for (genvar i = 0; i < 4; i++) begin : g_stored
    assign stored[i] = {check[i % 2], wdata[i % 2]} ^ ((inject && inject_sram[i]) ? inject_mask : 39'h0);
  end

  // SRAMs and capture registers
  logic [3:0]       captured;
  logic [3:0][38:0] read_data;
  logic [3:0][38:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read & ~write;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic        gated_clk;
    logic [38:0] word_q;

    lsu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (captured[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= read_data[i];
    end

    assign capture[i] = word_q;
  end

  lsu_sram_256x48 u_tcm_h0_even (
    .clk        (clk),
    .select     (read[0] | write[0]),
    .write      (write[0]),
    .read       (read[0] & ~write[0]),
    .address    (row[0]),
    .write_data (stored[0]),
    .read_data  (read_data[0])
  );

  lsu_sram_256x48 u_tcm_h0_odd (
    .clk        (clk),
    .select     (read[1] | write[1]),
    .write      (write[1]),
    .read       (read[1] & ~write[1]),
    .address    (row[1]),
    .write_data (stored[1]),
    .read_data  (read_data[1])
  );

  lsu_sram_256x48 u_tcm_h1_even (
    .clk        (clk),
    .select     (read[2] | write[2]),
    .write      (write[2]),
    .read       (read[2] & ~write[2]),
    .address    (row[2]),
    .write_data (stored[2]),
    .read_data  (read_data[2])
  );

  lsu_sram_256x48 u_tcm_h1_odd (
    .clk        (clk),
    .select     (read[3] | write[3]),
    .write      (write[3]),
    .read       (read[3] & ~write[3]),
    .address    (row[3]),
    .write_data (stored[3]),
    .read_data  (read_data[3])
  );

  // D stage
  logic [1:0][38:0] selected;

  assign selected[0] = half ? capture[2] : capture[0];
  assign selected[1] = half ? capture[3] : capture[1];

  for (genvar w = 0; w < 2; w++) begin : g_decode
    lsu_ecc_dec #(
      .DATA_BITS  (32),
      .CHECK_BITS (7)
    ) u_dec (
      .data         (selected[w][31:0]),
      .check        (selected[w][38:32]),
      .corrected    (word[32*w +: 32]),
      .single_error (single[w]),
      .double_error (double[w])
    );
  end

endmodule
