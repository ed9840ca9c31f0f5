// Tag array: two SRAMs of two ways each, one 28-bit field per way
// ({check[5:0], valid, address[31:11]}), written per way through the bit
// mask. Fields are corrected and compared in D. The pseudo-LRU state of
// the 64 sets lives here in flops.

module lsu_tag_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // A stage
  input  logic             read,
  input  logic [3:0]       write,
  input  logic [5:0]       set,
  input  logic [21:0]      value,
  input  logic [3:0]       value_ways,

  // error injection into the next write
  input  logic             inject,
  input  logic [27:0]      inject_mask,
  output logic             inject_used,

  // D stage
  input  logic [31:11]     compare,
  output logic [3:0]       hit,
  output logic [3:0]       single,
  output logic [3:0]       double,
  output logic [3:0]       valid,
  output logic [3:0][21:0] fields,

  // pseudo-LRU
  input  logic [5:0]       plru_set,
  output logic [1:0]       plru_victim,
  input  logic             plru_touch,
  input  logic [5:0]       plru_touch_set,
  input  logic [1:0]       plru_touch_way
);

  // write fields: the value or an invalid field, whose check bits are zero
  logic [5:0]       value_check;
  logic [27:0]      encoded;
  logic [3:0]       inject_way;
  logic [3:0][27:0] field_in;

  lsu_ecc_enc #(
    .DATA_BITS  (22),
    .CHECK_BITS (6)
  ) u_enc (
    .data  (value),
    .check (value_check)
  );

  assign encoded = {value_check, value};
  assign inject_used = inject && (|write);

  always_comb begin
    inject_way = 4'h0;
    for (int i = 3; i >= 0; i--) begin
      if (write[i]) begin
        inject_way = 4'b0001 << i;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_field
    logic [27:0] base;
    assign base = value_ways[i] ? encoded : 28'h0;
    assign field_in[i] = base ^ ((inject && inject_way[i]) ? inject_mask : 28'h0);
  end

  // SRAMs and capture registers
  logic        captured;
  logic [55:0] read_w01;
  logic [55:0] read_w23;
  logic [55:0] capture_w01;
  logic [55:0] capture_w23;
  logic        gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= read && !(|write);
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
    .select     (read | write[0] | write[1]),
    .write      (write[0] | write[1]),
    .read       (read & ~(write[0] | write[1])),
    .address    (set),
    .write_data ({field_in[1], field_in[0]}),
    .write_way  (write[1:0]),
    .read_data  (read_w01)
  );

  lsu_sram_64x64 u_tag_w23 (
    .clk        (clk),
    .select     (read | write[2] | write[3]),
    .write      (write[2] | write[3]),
    .read       (read & ~(write[2] | write[3])),
    .address    (set),
    .write_data ({field_in[3], field_in[2]}),
    .write_way  (write[3:2]),
    .read_data  (read_w23)
  );

  // D stage: correct and compare every way
  logic [3:0][27:0] field_out;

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
    assign hit[i] = fields[i][21] && (fields[i][20:0] == compare) && !double[i];
  end

  // pseudo-LRU tree per set: bit 0 picks the pair, bit 1 ways 0/1, bit 2 ways 2/3
  logic [63:0][2:0] plru;
  logic [2:0]       plru_bits;

  assign plru_bits = plru[plru_set];
  assign plru_victim = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  for (genvar g = 0; g < 8; g++) begin : g_plru_group
    logic group_clk;

    lsu_clock_gate u_plru_gate (
      .clk         (clk),
      .enable      (plru_touch && (plru_touch_set[5:3] == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar s = 0; s < 8; s++) begin : g_set
      logic [2:0] tree;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          tree <= 3'b000;
        end else if (plru_touch && (plru_touch_set[2:0] == 3'(s))) begin
          tree[0] <= !plru_touch_way[1];
          if (plru_touch_way[1]) begin
            tree[2] <= !plru_touch_way[0];
          end else begin
            tree[1] <= !plru_touch_way[0];
          end
        end
      end

      assign plru[8*g + s] = tree;
    end
  end

endmodule
