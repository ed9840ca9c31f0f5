// Tag array: two SRAMs of two ways each, one 28-bit field per way
// ({check[5:0], valid, address[31:11]}), written per way through the bit
// mask. Both SRAMs face the tag channel and every macro pin is driven from a
// flop loaded a cycle ahead. In D a way hits when its stored field is within
// one bit of the expected field, which is encoded in M, while the decoders
// report the errors in parallel. The lowest hitting way is sent to the data
// channels as one select per way. The pseudo-LRU state of the 64 sets lives
// here in flops.

module lsu_tag_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // accesses at the next edge
  input  logic             read_next,
  input  logic [3:0]       write_next,
  input  logic [3:0]       source_ways,
  input  logic [5:0]       set_next,
  input  logic [21:0]      value_next,
  input  logic [3:0]       value_ways_next,

  // error injection into the next write
  input  logic             inject,
  input  logic [27:0]      inject_mask,
  output logic             inject_used,

  // write at the SRAMs this cycle, for the background checker
  output logic             write_seen,
  output logic [5:0]       write_set,

  // M stage: the address that the request compares in D
  input  logic [31:11]     compare_next,

  // D stage: the lowest hitting way of a cache access, one-hot, and whether
  // any way hits, kept as nets that leave the tag channel
  (* keep *)
  output logic [3:0]       select,
  (* keep *)
  output logic             hit_any,
  output logic [3:0]       single,
  output logic [3:0]       double,
  output logic [3:0]       valid,
  output logic [3:0][21:0] fields,

  // pseudo-LRU: the set of the request in M, its victim in D
  input  logic [5:0]       plru_set,
  output logic [1:0]       plru_victim,
  input  logic             plru_touch,
  input  logic [5:0]       plru_touch_set,
  input  logic [1:0]       plru_touch_way
);

  // Stored field within one bit of the expected codeword. The code has a
  // distance of four, so this equals a match after correction.
  function automatic logic within_one(input logic [27:0] difference);
    logic [6:0] any_set;
    logic [6:0] two_set;
    logic       pair;
    for (int g = 0; g < 7; g++) begin
      logic [3:0] group;
      group = difference[4*g +: 4];
      any_set[g] = |group;
      two_set[g] = (group[0] & group[1]) | (group[0] & group[2]) | (group[0] & group[3])
                 | (group[1] & group[2]) | (group[1] & group[3]) | (group[2] & group[3]);
    end
    pair = 1'b0;
    for (int g = 0; g < 7; g++) begin
      for (int h = g + 1; h < 7; h++) begin
        pair = pair | (any_set[g] & any_set[h]);
      end
    end
    return !pair && !(|two_set);
  endfunction

  // write fields: the value or an invalid field, whose check bits are zero.
  // The injection goes into the lowest way that the write source names, so
  // that it does not wait for the decision to write.
  logic [5:0]       value_check;
  logic [27:0]      encoded;
  logic [3:0]       inject_way;
  logic [3:0][27:0] field_next;

  lsu_ecc_enc #(
    .DATA_BITS  (22),
    .CHECK_BITS (6)
  ) u_enc (
    .data  (value_next),
    .check (value_check)
  );

  assign encoded = {value_check, value_next};

  always_comb begin
    inject_way = 4'h0;
    for (int i = 3; i >= 0; i--) begin
      if (source_ways[i]) begin
        inject_way = 4'b0001 << i;
      end
    end
  end

  // the injection rides with the fields until a write takes it
  logic inject_armed;
  logic inject_loaded;

  assign inject_armed = inject && !inject_used;

  for (genvar i = 0; i < 4; i++) begin : g_field
    logic [27:0] base;
    assign base = value_ways_next[i] ? encoded : 28'h0;
    assign field_next[i] = base ^ ((inject_armed && inject_way[i]) ? inject_mask : 28'h0);
  end

  // pin flops
  logic [1:0]       enable_q;
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic [3:0]       way_q;
  logic [5:0]       set_q;
  logic [3:0][27:0] din_q;

  // The pin flops take no asynchronous reset: a reset asserted between clk
  // edges leaves the SRAM's control pins and write mask as they are until the next edge,
  // and while rst_n is low each edge loads them with zero, so the pins
  // change only at clk edges and a macro never sees them move inside its
  // setup and hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
      way_q <= '0;
    end else begin
      enable_q[0] <= read_next || write_next[0] || write_next[1];
      enable_q[1] <= read_next || write_next[2] || write_next[3];
      write_q[0] <= write_next[0] || write_next[1];
      write_q[1] <= write_next[2] || write_next[3];
      read_q[0] <= read_next && !(write_next[0] || write_next[1]);
      read_q[1] <= read_next && !(write_next[2] || write_next[3]);
      way_q <= write_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_loaded <= 1'b0;
    end else begin
      inject_loaded <= inject_armed && (|source_ways);
    end
  end

  always_ff @(posedge clk) begin
    set_q <= set_next;
    din_q <= field_next;
  end

  // write flags of their own for the checker and the injection, so that
  // the pin flops drive SRAM pins alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= |write_next;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= set_next;
  end

  assign inject_used = inject_loaded && write_seen;

  // SRAMs and capture registers; present marks a D stage whose fields
  // were read, so that no select leaves the tag channel for a TCM access
  logic        captured;
  logic        present;
  logic [55:0] read_w01;
  logic [55:0] read_w23;
  logic [55:0] capture_w01;
  logic [55:0] capture_w23;
  logic        gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      present <= 1'b0;
    end else begin
      captured <= |read_q;
      present <= captured;
    end
  end

  lsu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    capture_w01 <= read_w01;
    capture_w23 <= read_w23;
  end

  lsu_sram_64x64 u_tag_w01 (
    .clk        (clk),
    .select     (enable_q[0]),
    .write      (write_q[0]),
    .read       (read_q[0]),
    .address    (set_q),
    .write_data ({din_q[1], din_q[0]}),
    .write_way  (way_q[1:0]),
    .read_data  (read_w01)
  );

  lsu_sram_64x64 u_tag_w23 (
    .clk        (clk),
    .select     (enable_q[1]),
    .write      (write_q[1]),
    .read       (read_q[1]),
    .address    (set_q),
    .write_data ({din_q[3], din_q[2]}),
    .write_way  (way_q[3:2]),
    .read_data  (read_w23)
  );

  // expected field of the request, encoded in M
  logic [5:0]  expected_check;
  logic [27:0] expected;

  lsu_ecc_enc #(
    .DATA_BITS  (22),
    .CHECK_BITS (6)
  ) u_expected_enc (
    .data  ({1'b1, compare_next}),
    .check (expected_check)
  );

  always_ff @(posedge clk) begin
    expected <= {expected_check, 1'b1, compare_next};
  end

  // D stage: compare every way, decode every way
  logic [3:0][27:0] field_out;
  logic [3:0]       hit;

  assign field_out = {capture_w23[55:28], capture_w23[27:0], capture_w01[55:28], capture_w01[27:0]};

  for (genvar i = 0; i < 4; i++) begin : g_decode
    lsu_ecc_dec #(
      .DATA_BITS  (22),
      .CHECK_BITS (6)
    ) u_dec (
      .data         (field_out[i][21:0]),
      .check        (field_out[i][27:22]),
      .corrected    (fields[i]),
      .single_error (single[i]),
      .double_error (double[i])
    );

    assign valid[i] = fields[i][21];
    assign hit[i] = within_one(field_out[i] ^ expected);
  end

  assign hit_any = present && (|hit);
  assign select[0] = present && hit[0];
  assign select[1] = present && hit[1] && !hit[0];
  assign select[2] = present && hit[2] && !(|hit[1:0]);
  assign select[3] = present && hit[3] && !(|hit[2:0]);

  // pseudo-LRU tree per set: bit 0 picks the pair, bit 1 ways 0/1, bit 2
  // ways 2/3. A touch is registered first and written a cycle later, and a
  // read of the same set in that cycle sees it through the bypass. The tree
  // of the request's set is read in M, with the touch written at the M-to-D
  // edge already applied, and the touch pending in D is applied to it there,
  // so that D sees the same tree as a read in D would.
  logic       touch_q;
  logic [5:0] touch_set_q;
  logic [1:0] touch_way_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= plru_touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q <= plru_touch_set;
    touch_way_q <= plru_touch_way;
  end

  function automatic logic [2:0] touched(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] result;
    result = tree;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  logic [63:0][2:0] plru;
  logic [2:0]       plru_read;
  logic [2:0]       plru_read_q;
  logic [5:0]       plru_set_q;
  logic [2:0]       plru_bits;

  always_comb begin
    plru_read = plru[plru_set];
    if (touch_q && touch_set_q == plru_set) begin
      plru_read = touched(plru_read, touch_way_q);
    end
  end

  always_ff @(posedge clk) begin
    plru_read_q <= plru_read;
    plru_set_q <= plru_set;
  end

  always_comb begin
    plru_bits = plru_read_q;
    if (touch_q && touch_set_q == plru_set_q) begin
      plru_bits = touched(plru_bits, touch_way_q);
    end
  end

  assign plru_victim = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  for (genvar g = 0; g < 8; g++) begin : g_plru_group
    logic group_clk;

    lsu_clock_gate u_plru_gate (
      .clk         (clk),
      .enable      (touch_q && (touch_set_q[5:3] == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar s = 0; s < 8; s++) begin : g_set
      logic [2:0] tree;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          tree <= 3'b000;
        end else if (touch_q && (touch_set_q[2:0] == 3'(s))) begin
          tree <= touched(tree, touch_way_q);
        end
      end

      assign plru[8*g + s] = tree;
    end
  end

endmodule
