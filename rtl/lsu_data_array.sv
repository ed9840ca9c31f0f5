// Data array: four ways of even and odd 32-bit words, each word stored with
// its seven check bits. Writes are encoded here, reads land in a capture
// register beside each SRAM and all eight words are corrected in D before
// the way select.

module lsu_data_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // A stage: SRAM index is 2 * way + word
  input  logic [7:0]       read,
  input  logic [7:0]       write,
  input  logic [1:0][7:0]  row,
  input  logic [1:0][31:0] wdata,

  // error injection into the next write
  input  logic             inject,
  input  logic [38:0]      inject_mask,
  output logic             inject_used,

  // D stage
  input  logic [1:0]       select_way,
  output logic [63:0]      word,
  output logic [7:0]       single,
  output logic [7:0]       double
);

  // write encoding, with the injection in the even word when both are written
  logic [1:0][6:0]  check;
  logic [1:0][38:0] stored;
  logic             even_written;
  logic             odd_written;

  assign even_written = |(write & 8'h55);
  assign odd_written = |(write & 8'hAA);
  assign inject_used = inject && (even_written || odd_written);

  for (genvar w = 0; w < 2; w++) begin : g_encode
    lsu_ecc_enc #(
      .DATA_BITS  (32),
      .CHECK_BITS (7)
    ) u_enc (
      .data  (wdata[w]),
      .check (check[w])
    );
  end

  assign stored[0] = {check[0], wdata[0]} ^ ((inject && even_written) ? inject_mask : 39'h0);
  assign stored[1] = {check[1], wdata[1]} ^ ((inject && odd_written && !even_written) ? inject_mask : 39'h0);

  // SRAMs and capture registers
  logic [7:0]       captured;
  logic [7:0][38:0] read_data;
  logic [7:0][38:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read & ~write;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_capture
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

  lsu_sram_256x48 u_data_w0_even (
    .clk        (clk),
    .select     (read[0] | write[0]),
    .write      (write[0]),
    .read       (read[0] & ~write[0]),
    .address    (row[0]),
    .write_data (stored[0]),
    .read_data  (read_data[0])
  );

  lsu_sram_256x48 u_data_w0_odd (
    .clk        (clk),
    .select     (read[1] | write[1]),
    .write      (write[1]),
    .read       (read[1] & ~write[1]),
    .address    (row[1]),
    .write_data (stored[1]),
    .read_data  (read_data[1])
  );

  lsu_sram_256x48 u_data_w1_even (
    .clk        (clk),
    .select     (read[2] | write[2]),
    .write      (write[2]),
    .read       (read[2] & ~write[2]),
    .address    (row[0]),
    .write_data (stored[0]),
    .read_data  (read_data[2])
  );

  lsu_sram_256x48 u_data_w1_odd (
    .clk        (clk),
    .select     (read[3] | write[3]),
    .write      (write[3]),
    .read       (read[3] & ~write[3]),
    .address    (row[1]),
    .write_data (stored[1]),
    .read_data  (read_data[3])
  );

  lsu_sram_256x48 u_data_w2_even (
    .clk        (clk),
    .select     (read[4] | write[4]),
    .write      (write[4]),
    .read       (read[4] & ~write[4]),
    .address    (row[0]),
    .write_data (stored[0]),
    .read_data  (read_data[4])
  );

  lsu_sram_256x48 u_data_w2_odd (
    .clk        (clk),
    .select     (read[5] | write[5]),
    .write      (write[5]),
    .read       (read[5] & ~write[5]),
    .address    (row[1]),
    .write_data (stored[1]),
    .read_data  (read_data[5])
  );

  lsu_sram_256x48 u_data_w3_even (
    .clk        (clk),
    .select     (read[6] | write[6]),
    .write      (write[6]),
    .read       (read[6] & ~write[6]),
    .address    (row[0]),
    .write_data (stored[0]),
    .read_data  (read_data[6])
  );

  lsu_sram_256x48 u_data_w3_odd (
    .clk        (clk),
    .select     (read[7] | write[7]),
    .write      (write[7]),
    .read       (read[7] & ~write[7]),
    .address    (row[1]),
    .write_data (stored[1]),
    .read_data  (read_data[7])
  );

  // D stage: correct all eight words, then select the way
  logic [7:0][31:0] corrected;

  for (genvar i = 0; i < 8; i++) begin : g_decode
    lsu_ecc_dec #(
      .DATA_BITS  (32),
      .CHECK_BITS (7)
    ) u_dec (
      .data         (capture[i][31:0]),
      .check        (capture[i][38:32]),
      .corrected    (corrected[i]),
      .single_error (single[i]),
      .double_error (double[i])
    );
  end

  assign word = {corrected[2*select_way + 1], corrected[2*select_way]};

endmodule
