// Data array: four ways of even and odd 32-bit words, each stored with its
// seven check bits. The pipeline decides every access a cycle ahead, so each
// macro pin is driven straight from a flop here, and write words are encoded
// and take their injection before those flops. In D all eight captured words
// are corrected at once, the hit way is selected, and the check bits of its
// word are built from per-byte parts, leaving out the byte lanes that held
// stores replace.

module lsu_data_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // accesses at the next edge: SRAM index is 2 * way + word
  input  logic [7:0]       read_next,
  input  logic [7:0]       write_next,
  input  logic [1:0][7:0]  row_next,
  input  logic [1:0][31:0] wdata_next,
  input  logic [1:0]       wdata_words,

  // error injection into the next write
  input  logic             inject,
  input  logic [38:0]      inject_mask,
  output logic             inject_used,

  // write at the SRAMs this cycle, for the background checker
  output logic             write_seen,
  output logic [5:0]       write_set,

  // D stage
  input  logic [3:0]       select,
  input  logic [7:0]       held,
  output logic [63:0]      word,
  output logic [13:0]      check,
  output logic [7:0]       single,
  output logic [7:0]       double,

  // background checker, D stage
  input  logic [3:0]       bg_select,
  output logic [63:0]      bg_word
);

  localparam lsu_ecc_pkg::hsiao_matrix_t ROWS = lsu_ecc_pkg::hsiao_rows(32, 7);

  // write words: the even word takes the injection when both are written
  logic [1:0][6:0]  write_check;
  logic [1:0][38:0] stored_next;
  logic [1:0]       inject_word;

  for (genvar w = 0; w < 2; w++) begin : g_encode
    lsu_ecc_enc #(
      .DATA_BITS  (32),
      .CHECK_BITS (7)
    ) u_enc (
      .data  (wdata_next[w]),
      .check (write_check[w])
    );
  end

  // The injection rides with the word into the pin flops in every cycle
  // until a write takes it, which the pin flops then show.
  logic inject_armed;
  logic inject_loaded;

  assign inject_armed = inject && !inject_used;
  assign inject_word[0] = inject_armed && wdata_words[0];
  assign inject_word[1] = inject_armed && wdata_words[1] && !wdata_words[0];

  for (genvar w = 0; w < 2; w++) begin : g_stored
    assign stored_next[w] = {write_check[w], wdata_next[w]} ^ (inject_word[w] ? inject_mask : 39'h0);
  end

  // pin flops
  logic [7:0]       enable_q;
  logic [7:0]       write_q;
  logic [7:0]       read_q;
  logic [1:0][7:0]  row_q;
  logic [1:0][38:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
      inject_loaded <= 1'b0;
    end else begin
      inject_loaded <= |inject_word;
      enable_q <= read_next | write_next;
      write_q <= write_next;
      read_q <= read_next & ~write_next;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_next;
    din_q <= stored_next;
  end

  assign inject_used = inject_loaded && (|write_q);
  assign write_seen = |write_q;
  assign write_set = (|(write_q & 8'h55)) ? row_q[0][7:2] : row_q[1][7:2];

  // SRAMs and capture registers
  logic [7:0]       captured;
  logic [7:0][38:0] read_data;
  logic [7:0][38:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_q;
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
    .select     (enable_q[0]),
    .write      (write_q[0]),
    .read       (read_q[0]),
    .address    (row_q[0]),
    .write_data (din_q[0]),
    .read_data  (read_data[0])
  );

  lsu_sram_256x48 u_data_w0_odd (
    .clk        (clk),
    .select     (enable_q[1]),
    .write      (write_q[1]),
    .read       (read_q[1]),
    .address    (row_q[1]),
    .write_data (din_q[1]),
    .read_data  (read_data[1])
  );

  lsu_sram_256x48 u_data_w1_even (
    .clk        (clk),
    .select     (enable_q[2]),
    .write      (write_q[2]),
    .read       (read_q[2]),
    .address    (row_q[0]),
    .write_data (din_q[0]),
    .read_data  (read_data[2])
  );

  lsu_sram_256x48 u_data_w1_odd (
    .clk        (clk),
    .select     (enable_q[3]),
    .write      (write_q[3]),
    .read       (read_q[3]),
    .address    (row_q[1]),
    .write_data (din_q[1]),
    .read_data  (read_data[3])
  );

  lsu_sram_256x48 u_data_w2_even (
    .clk        (clk),
    .select     (enable_q[4]),
    .write      (write_q[4]),
    .read       (read_q[4]),
    .address    (row_q[0]),
    .write_data (din_q[0]),
    .read_data  (read_data[4])
  );

  lsu_sram_256x48 u_data_w2_odd (
    .clk        (clk),
    .select     (enable_q[5]),
    .write      (write_q[5]),
    .read       (read_q[5]),
    .address    (row_q[1]),
    .write_data (din_q[1]),
    .read_data  (read_data[5])
  );

  lsu_sram_256x48 u_data_w3_even (
    .clk        (clk),
    .select     (enable_q[6]),
    .write      (write_q[6]),
    .read       (read_q[6]),
    .address    (row_q[0]),
    .write_data (din_q[0]),
    .read_data  (read_data[6])
  );

  lsu_sram_256x48 u_data_w3_odd (
    .clk        (clk),
    .select     (enable_q[7]),
    .write      (write_q[7]),
    .read       (read_q[7]),
    .address    (row_q[1]),
    .write_data (din_q[1]),
    .read_data  (read_data[7])
  );

  // D stage: correct all eight words
  logic [7:0][31:0] corrected;
  logic [7:0][6:0]  open_check;

  for (genvar i = 0; i < 8; i++) begin : g_decode
    logic [31:0]     raw;
    logic [31:0]     flip;
    logic [31:0]     open_bits;
    logic [3:0][6:0] part;
    logic [6:0]      syndrome;
    logic [6:0]      open_part;

    assign raw = capture[i][31:0];

    lsu_ecc_dec #(
      .DATA_BITS  (32),
      .CHECK_BITS (7)
    ) u_dec (
      .data         (raw),
      .check        (capture[i][38:32]),
      .corrected    (corrected[i]),
      .single_error (single[i]),
      .double_error (double[i])
    );

    // Check bits are XOR-linear in the bytes, so the bytes that reach the
    // response are summed from the raw parts, plus the syndrome when the
    // corrected bit lies in one of them.
    for (genvar b = 0; b < 4; b++) begin : g_byte
      for (genvar r = 0; r < 7; r++) begin : g_row
        assign part[b][r] = ^(raw[8*b +: 8] & ROWS[r * 64 + 8 * b +: 8]);
      end
      assign open_bits[8*b +: 8] = {8{!held[4 * (i % 2) + b]}};
    end

    assign syndrome = part[0] ^ part[1] ^ part[2] ^ part[3] ^ capture[i][38:32];
    assign flip = corrected[i] ^ raw;

    always_comb begin
      open_part = '0;
      for (int b = 0; b < 4; b++) begin
        if (!held[4 * (i % 2) + b]) begin
          open_part = open_part ^ part[b];
        end
      end
    end

    assign open_check[i] = open_part ^ ((|(flip & open_bits)) ? syndrome : 7'h0);
  end

  // way select of the word and its check bits
  always_comb begin
    word = '0;
    check = '0;
    for (int w = 0; w < 4; w++) begin
      word = word | ({64{select[w]}} & {corrected[2*w + 1], corrected[2*w]});
      check = check | ({14{select[w]}} & {open_check[2*w + 1], open_check[2*w]});
    end
  end

  always_comb begin
    bg_word = '0;
    for (int w = 0; w < 4; w++) begin
      bg_word = bg_word | ({64{bg_select[w]}} & {corrected[2*w + 1], corrected[2*w]});
    end
  end

endmodule
