// Data array: four ways of even and odd 32-bit words, each stored with its
// seven check bits. Ways 0 and 1 face channel 1 and ways 2 and 3 channel 2,
// so every SRAM input comes from pin flops of its own channel and the D stage
// gives one result per channel: the word of the hit way in the lanes that no
// held store replaces, its check bits built from per-byte parts, and its
// error flags. The pipeline combines the two results with the TCM's and the
// held bytes in the west band.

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

  // held lanes and used words of the request in M
  input  logic [7:0]       held_next,
  input  logic [1:0]       used_next,

  // D stage, one result per channel: index 0 for ways 0 and 1, 1 for ways 2
  // and 3, with the errors of the used words of the hit way. The results
  // are kept as nets, so that synthesis cannot fold the pipeline's OR of
  // the channels into gates of one channel.
  input  logic [3:0]       select,
  (* keep *)
  output logic [1:0][63:0] word,
  (* keep *)
  output logic [1:0][13:0] check,
  (* keep *)
  output logic [1:0][1:0]  single,
  (* keep *)
  output logic [1:0][1:0]  double,

  // background checker, D stage
  output logic [3:0]       way_single,
  output logic [3:0]       way_double,
  input  logic [3:0]       bg_select,
  output logic [1:0][63:0] bg_word,
  output logic [1:0][1:0]  bg_fixed
);

  localparam lsu_ecc_pkg::hsiao_matrix_t ROWS = lsu_ecc_pkg::hsiao_rows(32, 7);
  localparam logic [127:0] CORRECTABLE = lsu_ecc_pkg::correctable(ROWS);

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

  // pin flops of each SRAM
  logic [7:0] enable_q;
  logic [7:0] write_q;
  logic [7:0] read_q;

  // The pin flops take no asynchronous reset: a reset asserted between clk
  // edges leaves the SRAM's control pins as they are until the next edge,
  // and while rst_n is low each edge loads them with zero, so the pins
  // change only at clk edges and a macro never sees them move inside its
  // setup and hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end else begin
      enable_q <= read_next | write_next;
      write_q <= write_next;
      read_q <= read_next & ~write_next;
    end
  end

  // Rows and write words have one flop set per channel, so that no flop
  // drives SRAMs on both sides of the tag rows. The copies hold equal
  // values and are kept apart through synthesis.
  logic [1:0][1:0][7:0]  row_q;
  logic [1:0][1:0][38:0] din_q;

  for (genvar p = 0; p < 2; p++) begin : g_pin
    (* keep *)
    always_ff @(posedge clk) begin
      row_q[p] <= row_next;
      din_q[p] <= stored_next;
    end
  end

  // write flags of their own for the checker and the injection, so that
  // the pin flops drive SRAM pins alone
  logic [5:0] write_set_next;

  assign write_set_next = (|(write_next & 8'h55)) ? row_next[0][7:2] : row_next[1][7:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      inject_loaded <= 1'b0;
    end else begin
      write_seen <= |write_next;
      inject_loaded <= |inject_word;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= write_set_next;
  end

  assign inject_used = inject_loaded && write_seen;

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
    .address    (row_q[0][0]),
    .write_data (din_q[0][0]),
    .read_data  (read_data[0])
  );

  lsu_sram_256x48 u_data_w0_odd (
    .clk        (clk),
    .select     (enable_q[1]),
    .write      (write_q[1]),
    .read       (read_q[1]),
    .address    (row_q[0][1]),
    .write_data (din_q[0][1]),
    .read_data  (read_data[1])
  );

  lsu_sram_256x48 u_data_w1_even (
    .clk        (clk),
    .select     (enable_q[2]),
    .write      (write_q[2]),
    .read       (read_q[2]),
    .address    (row_q[0][0]),
    .write_data (din_q[0][0]),
    .read_data  (read_data[2])
  );

  lsu_sram_256x48 u_data_w1_odd (
    .clk        (clk),
    .select     (enable_q[3]),
    .write      (write_q[3]),
    .read       (read_q[3]),
    .address    (row_q[0][1]),
    .write_data (din_q[0][1]),
    .read_data  (read_data[3])
  );

  lsu_sram_256x48 u_data_w2_even (
    .clk        (clk),
    .select     (enable_q[4]),
    .write      (write_q[4]),
    .read       (read_q[4]),
    .address    (row_q[1][0]),
    .write_data (din_q[1][0]),
    .read_data  (read_data[4])
  );

  lsu_sram_256x48 u_data_w2_odd (
    .clk        (clk),
    .select     (enable_q[5]),
    .write      (write_q[5]),
    .read       (read_q[5]),
    .address    (row_q[1][1]),
    .write_data (din_q[1][1]),
    .read_data  (read_data[5])
  );

  lsu_sram_256x48 u_data_w3_even (
    .clk        (clk),
    .select     (enable_q[6]),
    .write      (write_q[6]),
    .read       (read_q[6]),
    .address    (row_q[1][0]),
    .write_data (din_q[1][0]),
    .read_data  (read_data[6])
  );

  lsu_sram_256x48 u_data_w3_odd (
    .clk        (clk),
    .select     (enable_q[7]),
    .write      (write_q[7]),
    .read       (read_q[7]),
    .address    (row_q[1][1]),
    .write_data (din_q[1][1]),
    .read_data  (read_data[7])
  );

  // lanes that no held store replaces and words whose errors count, one
  // flop set per channel
  logic [1:0][7:0] open_q;
  logic [1:0][1:0] used_q;

  for (genvar p = 0; p < 2; p++) begin : g_open
    (* keep *)
    always_ff @(posedge clk) begin
      open_q[p] <= ~held_next;
      used_q[p] <= used_next;
    end
  end

  // D stage: correct all eight words
  logic [7:0][31:0] corrected;
  logic [7:0][6:0]  open_check;
  logic [7:0]       sram_single;
  logic [7:0]       sram_double;

  for (genvar i = 0; i < 8; i++) begin : g_decode
    logic [3:0]      open;
    logic [31:0]     raw;
    logic [6:0]      stored;
    logic [3:0][6:0] part;
    logic [6:0]      syndrome;
    logic [31:0]     flip;
    logic [3:0]      fixed;
    logic            open_fixed;
    logic [6:0]      open_part;

    assign open = open_q[i / 4][4 * (i % 2) +: 4];
    assign raw = capture[i][31:0];
    assign stored = capture[i][38:32];

    // parts of the check bits per raw byte, and the syndrome from them
    for (genvar b = 0; b < 4; b++) begin : g_byte
      for (genvar r = 0; r < 7; r++) begin : g_row
        assign part[b][r] = ^(raw[8*b +: 8] & ROWS[r * 64 + 8 * b +: 8]);
      end
    end

    assign syndrome = (part[0] ^ part[1]) ^ (part[2] ^ part[3]) ^ stored;

    // correction and error flags
    for (genvar k = 0; k < 32; k++) begin : g_flip
      assign flip[k] = (syndrome == lsu_ecc_pkg::column(ROWS, k));
    end

    for (genvar b = 0; b < 4; b++) begin : g_fixed
      assign fixed[b] = |flip[8*b +: 8];
    end

    assign corrected[i] = raw ^ flip;

    // The flags look the syndrome up instead of ORing the flips, so that
    // they are built beside the syndrome and not from gates spread along
    // the word.
    assign sram_single[i] = CORRECTABLE[syndrome];
    assign sram_double[i] = (syndrome != '0) && !sram_single[i];

    // Check bits are XOR-linear in the bytes, so the bytes that reach the
    // response are summed from the raw parts, plus the syndrome when the
    // corrected bit lies in one of them.
    assign open_fixed = |(fixed & open);

    always_comb begin
      open_part = '0;
      for (int b = 0; b < 4; b++) begin
        if (open[b]) begin
          open_part = open_part ^ part[b];
        end
      end
    end

    assign open_check[i] = open_part ^ (open_fixed ? syndrome : 7'h0);
  end

  // errors of each way, for the checker's judgment
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_single[w] = sram_single[2*w] || sram_single[2*w + 1];
    assign way_double[w] = sram_double[2*w] || sram_double[2*w + 1];
  end

  // way select within each channel
  for (genvar p = 0; p < 2; p++) begin : g_channel
    localparam int LOW = 2 * p;
    localparam int HIGH = 2 * p + 1;

    // The hit selects arrive late, so each is joined with the open flag of
    // every byte lane first (and with that of any lane for the check bits
    // of a word, which are zero when no lane is open), and the joined
    // selects are kept apart. Each then drives eight bits, not 78.
    for (genvar b = 0; b < 8; b++) begin : g_lane
      (* keep *) logic pick_low;
      (* keep *) logic pick_high;

      assign pick_low = select[LOW] && open_q[p][b];
      assign pick_high = select[HIGH] && open_q[p][b];
      assign word[p][8*b +: 8] = ({8{pick_low}} & corrected[2*LOW + b / 4][8*(b % 4) +: 8])
                               | ({8{pick_high}} & corrected[2*HIGH + b / 4][8*(b % 4) +: 8]);
    end

    for (genvar w = 0; w < 2; w++) begin : g_check
      (* keep *) logic pick_low;
      (* keep *) logic pick_high;

      assign pick_low = select[LOW] && (|open_q[p][4*w +: 4]);
      assign pick_high = select[HIGH] && (|open_q[p][4*w +: 4]);
      assign check[p][7*w +: 7] = ({7{pick_low}} & open_check[2*LOW + w]) | ({7{pick_high}} & open_check[2*HIGH + w]);
    end

    assign single[p] = used_q[p] & (({2{select[LOW]}} & sram_single[2*LOW +: 2]) | ({2{select[HIGH]}} & sram_single[2*HIGH +: 2]));
    assign double[p] = used_q[p] & (({2{select[LOW]}} & sram_double[2*LOW +: 2]) | ({2{select[HIGH]}} & sram_double[2*HIGH +: 2]));

    assign bg_word[p] = ({64{bg_select[LOW]}} & {corrected[2*LOW + 1], corrected[2*LOW]})
                      | ({64{bg_select[HIGH]}} & {corrected[2*HIGH + 1], corrected[2*HIGH]});
    assign bg_fixed[p] = ({2{bg_select[LOW]}} & sram_single[2*LOW +: 2]) | ({2{bg_select[HIGH]}} & sram_single[2*HIGH +: 2]);
  end

endmodule
