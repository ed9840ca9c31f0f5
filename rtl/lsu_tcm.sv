// Data TCM: two halves (address bit 11) of even and odd words with seven
// check bits each, all four SRAMs facing channel 3. Every macro pin is driven
// from a flop loaded a cycle ahead, as in the data array. In D the words of
// both halves are corrected and the half that was read is selected, with
// check bits built per byte like the data array's. A lane gives zero where
// its word was not read or a held store replaces it, so that the pipeline
// can OR it with the cache's results and the held bytes.

module lsu_tcm (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // accesses at the next edge: SRAM index is 2 * half + word
  input  logic [3:0]       read_next,
  input  logic [3:0]       write_next,
  input  logic [3:0][7:0]  row_next,
  input  logic [1:0][31:0] wdata_next,
  input  logic [1:0]       wdata_words,

  // error injection into the next write
  input  logic             inject,
  input  logic [38:0]      inject_mask,
  output logic             inject_used,

  // held lanes and used words of the request in M
  input  logic [7:0]       held_next,
  input  logic [1:0]       used_next,

  // D stage, with the errors of the used words, kept as nets like the
  // data array's results
  (* keep *)
  output logic [63:0]      word,
  (* keep *)
  output logic [13:0]      check,
  (* keep *)
  output logic [1:0]       single,
  (* keep *)
  output logic [1:0]       double
);

  localparam lsu_ecc_pkg::hsiao_matrix_t ROWS = lsu_ecc_pkg::hsiao_rows(32, 7);
  localparam logic [127:0] CORRECTABLE = lsu_ecc_pkg::correctable(ROWS);

  // write words: a drain writes one half, even word first for the injection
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
  logic [3:0]       enable_q;
  logic [3:0]       write_q;
  logic [3:0]       read_q;
  logic [3:0][7:0]  row_q;
  logic [1:0][38:0] din_q;

  // The pin flops take no asynchronous reset: a reset asserted between clk
  // edges leaves the SRAM's control pins as they are until the next edge,
  // and while rst_n is low each edge loads them with zero, so the pins
  // change only at clk edges and a macro never sees them move inside its
  // setup and hold window.
  // A simulation build can make the pin flops' own inputs settle late
  // (LSU_TCM_PIN_SKEW, in ns), as a reset tree that reaches them after the
  // row and word flops would.
  logic [3:0] read_pin;
  logic [3:0] write_pin;
  logic       reset_pin_n;

`ifdef LSU_TCM_PIN_SKEW
  always @(read_next) read_pin <= #(`LSU_TCM_PIN_SKEW) read_next;
  always @(write_next) write_pin <= #(`LSU_TCM_PIN_SKEW) write_next;
  always @(rst_n) reset_pin_n <= #(`LSU_TCM_PIN_SKEW) rst_n;
`else
  assign read_pin = read_next;
  assign write_pin = write_next;
  assign reset_pin_n = rst_n;
`endif

  always_ff @(posedge clk) begin
    if (!reset_pin_n) begin
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end else begin
      enable_q <= read_pin | write_pin;
      write_q <= write_pin;
      read_q <= read_pin & ~write_pin;
    end
  end

  // cleared at the edge, as they choose the word that the pin flops load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_loaded <= 1'b0;
    end else begin
      inject_loaded <= |inject_word;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_next;
    din_q <= stored_next;
  end

  // a write flag of its own, so that the pin flops drive SRAM pins alone
  logic write_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= |write_next;
    end
  end

  assign inject_used = inject_loaded && write_seen;

  // SRAMs and capture registers
  logic [3:0]       captured;
  logic [3:0][38:0] read_data;
  logic [3:0][38:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_q;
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
    .select     (enable_q[0]),
    .write      (write_q[0]),
    .read       (read_q[0]),
    .address    (row_q[0]),
    .write_data (din_q[0]),
    .read_data  (read_data[0])
  );

  lsu_sram_256x48 u_tcm_h0_odd (
    .clk        (clk),
    .select     (enable_q[1]),
    .write      (write_q[1]),
    .read       (read_q[1]),
    .address    (row_q[1]),
    .write_data (din_q[1]),
    .read_data  (read_data[1])
  );

  lsu_sram_256x48 u_tcm_h1_even (
    .clk        (clk),
    .select     (enable_q[2]),
    .write      (write_q[2]),
    .read       (read_q[2]),
    .address    (row_q[2]),
    .write_data (din_q[0]),
    .read_data  (read_data[2])
  );

  lsu_sram_256x48 u_tcm_h1_odd (
    .clk        (clk),
    .select     (enable_q[3]),
    .write      (write_q[3]),
    .read       (read_q[3]),
    .address    (row_q[3]),
    .write_data (din_q[1]),
    .read_data  (read_data[3])
  );

  // Byte lanes that reach the pipeline: SRAM i was read for the request in
  // D and no held store replaces the byte. These flops of the channel's own
  // take the place of the half select and of the held-lane merge, so that a
  // word of this channel is zero in every lane it does not give. Errors
  // count only in the used words that were read.
  logic [3:0][3:0] lane;
  logic [3:0]      judged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      judged <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane[i] <= {4{captured[i]}} & ~held_next[4 * (i % 2) +: 4];
        judged[i] <= captured[i] && used_next[i % 2];
      end
    end
  end

  // D stage: both halves are decoded and the lanes pick the result
  logic [3:0][31:0] corrected;
  logic [3:0]       single_sram;
  logic [3:0]       double_sram;
  logic [3:0][6:0]  open_check;

  for (genvar i = 0; i < 4; i++) begin : g_decode
    logic [31:0]     raw;
    logic [6:0]      stored;
    logic [3:0][6:0] part;
    logic [6:0]      syndrome;
    logic [31:0]     flip;
    logic [3:0]      fixed;
    logic            open_fixed;
    logic [6:0]      open_part;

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
    assign single_sram[i] = CORRECTABLE[syndrome];
    assign double_sram[i] = (syndrome != '0) && !single_sram[i];

    // Check bits of the lanes given: the raw parts, plus the syndrome when
    // the corrected bit lies in one of those lanes.
    assign open_fixed = |(fixed & lane[i]);

    always_comb begin
      open_part = '0;
      for (int b = 0; b < 4; b++) begin
        if (lane[i][b]) begin
          open_part = open_part ^ part[b];
        end
      end
    end

    assign open_check[i] = open_part ^ (open_fixed ? syndrome : 7'h0);
  end

  for (genvar w = 0; w < 2; w++) begin : g_select
    for (genvar b = 0; b < 4; b++) begin : g_lane
      assign word[32*w + 8*b +: 8] = ({8{lane[w][b]}} & corrected[w][8*b +: 8]) | ({8{lane[2 + w][b]}} & corrected[2 + w][8*b +: 8]);
    end
    assign check[7*w +: 7] = open_check[w] | open_check[2 + w];
    assign single[w] = (judged[w] && single_sram[w]) || (judged[2 + w] && single_sram[2 + w]);
    assign double[w] = (judged[w] && double_sram[w]) || (judged[2 + w] && double_sram[2 + w]);
  end

endmodule
