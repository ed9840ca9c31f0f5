// Held-store buffer. Every accepted store takes an entry at the edge that
// accepts it and stays there until the shadow copy has compared equal and
// the store has been written to the array (or TCM) and, if cacheable, has
// its AXI write response. An age matrix orders the entries, so forwarding
// picks the youngest older byte and drains and write-throughs go oldest
// first, while entries can still be freed in any order after a mismatch.

module lsu_store_buffer #(
  parameter int ENTRIES = 8,
  localparam int IW = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // allocation at acceptance
  input  logic               alloc,
  input  logic [31:3]        alloc_address,
  input  logic [7:0]         alloc_strobe,
  input  logic [63:0]        alloc_data,
  input  logic               alloc_tcm,
  output logic [IW-1:0]      alloc_id,
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] entry_free,
  output logic               space_next,

  // forwarding to the request in M
  input  logic [31:3]        match_address,
  input  logic [ENTRIES-1:0] match_older,
  output logic [63:0]        match_data,
  output logic [7:0]         match_strobe,

  // result of the store's own pass through D
  input  logic               pass_valid,
  input  logic [IW-1:0]      pass_id,
  input  logic [1:0]         pass_way,
  input  logic [1:0]         pass_words,
  input  logic [63:0]        pass_data,

  // lockstep comparison
  input  logic               check_valid,
  input  logic [IW-1:0]      check_id,
  input  logic               mismatch,

  // array and TCM drain, driven from the drain register
  output logic               drain_valid,
  output logic [11:3]        drain_address,
  output logic               drain_tcm,
  output logic [1:0]         drain_way,
  output logic [1:0]         drain_words,
  output logic [63:0]        drain_data,
  input  logic               drain_done,

  // AXI write-through
  output logic               through_valid,
  output logic [31:3]        through_address,
  output logic [63:0]        through_data,
  output logic [7:0]         through_strobe,
  input  logic               through_taken,
  input  logic               response_done,
  output logic               through_pending,

  // background checker
  input  logic [5:0]         probe_set,
  output logic               probe_blocked
);

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] checked;
  logic [ENTRIES-1:0] passed;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] sent;
  logic [ENTRIES-1:0] answered;

  // older[i][j] is set when entry i is older than entry j, and
  // older_than[i] lists the entries older than entry i
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] older_than [ENTRIES];

  // entry payload, on gated clocks
  logic [31:3]        address [ENTRIES];
  logic [7:0]         strobe [ENTRIES];
  logic [63:0]        data [ENTRIES];
  logic [ENTRIES-1:0] tcm;
  logic [1:0]         way [ENTRIES];
  logic [1:0]         words [ENTRIES];

  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] pass_onehot;
  logic [ENTRIES-1:0] check_onehot;
  logic [ENTRIES-1:0] drain_onehot;
  logic [ENTRIES-1:0] through_onehot;
  logic [ENTRIES-1:0] answer_onehot;

  logic [IW-1:0] drain_id;

  // allocation picks the lowest free entry
  always_comb begin
    alloc_id = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        alloc_id = IW'(i);
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_decode
    assign alloc_onehot[i] = alloc && (alloc_id == IW'(i));
    assign pass_onehot[i] = pass_valid && (pass_id == IW'(i));
    assign check_onehot[i] = check_valid && (check_id == IW'(i));
  end

  assign entry_valid = valid;
  assign space_next = ~&((valid & ~entry_free) | alloc_onehot);

  // release
  // After a mismatch nothing more is written, but a write-through that has
  // started still owns its entry until its response, so that the response
  // is matched to the right store.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_free
    logic normal_done;
    logic retired;
    assign normal_done = written[i] && (tcm[i] || answered[i]);
    assign retired = mismatch && (!sent[i] || answered[i]);
    assign entry_free[i] = valid[i] && checked[i] && passed[i] && (normal_done || retired);
  end

  // forwarding: youngest matching byte among the entries older than the request
  logic [ENTRIES-1:0] match_entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign match_entry[i] = valid[i] && match_older[i] && (address[i] == match_address);
  end

  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] youngest;
    logic [7:0]         byte_value;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign candidate[i] = match_entry[i] && strobe[i][b];
      assign youngest[i] = candidate[i] && ~|(candidate & older[i]);
    end

    always_comb begin
      byte_value = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        byte_value = byte_value | ({8{youngest[i]}} & data[i][8*b +: 8]);
      end
    end

    assign match_data[8*b +: 8] = byte_value;
    assign match_strobe[b] = |candidate;
  end

  // oldest entry of each set that is ordered: drain, write-through, response
  logic [ENTRIES-1:0] drain_waiting;
  logic [ENTRIES-1:0] through_waiting;
  logic [ENTRIES-1:0] answer_waiting;
  logic [ENTRIES-1:0] drain_oldest;
  logic [ENTRIES-1:0] through_oldest;
  logic [ENTRIES-1:0] answer_oldest;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    assign drain_oldest[i] = drain_waiting[i] && ~|(drain_waiting & older_than[i]);
    assign through_oldest[i] = through_waiting[i] && ~|(through_waiting & older_than[i]);
    assign answer_oldest[i] = answer_waiting[i] && ~|(answer_waiting & older_than[i]);
  end

  // drain: in order, so the oldest entry not yet written must be ready
  logic [ENTRIES-1:0] drain_next;
  logic               drain_load;

  assign drain_waiting = valid & ~written & ~(drain_valid ? drain_onehot : '0);
  assign drain_next = drain_oldest & checked & passed;
  assign drain_load = !mismatch && (|drain_next) && (!drain_valid || drain_done);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_drain_decode
    assign drain_onehot[i] = (drain_id == IW'(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_id <= '0;
    end else begin
      if (mismatch) begin
        drain_valid <= 1'b0;
      end else if (drain_load) begin
        drain_valid <= 1'b1;
      end else if (drain_done) begin
        drain_valid <= 1'b0;
      end

      if (drain_load) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (drain_next[i]) begin
            drain_id <= IW'(i);
          end
        end
      end
    end
  end

  // drain register payload
  always_ff @(posedge clk) begin
    if (drain_load) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (drain_next[i]) begin
          drain_address <= address[i][11:3];
          drain_tcm <= tcm[i];
          drain_way <= way[i];
          drain_words <= words[i];
          drain_data <= data[i];
        end
      end
    end
  end

  // write-through: oldest cacheable entry not yet sent
  logic [ENTRIES-1:0] through_next;

  assign through_waiting = valid & ~tcm & ~sent;
  assign through_next = through_oldest & checked & passed;
  assign through_valid = !mismatch && (|through_next);
  assign through_onehot = through_taken ? through_next : '0;

  always_comb begin
    through_address = '0;
    through_data = '0;
    through_strobe = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      through_address = through_address | ({29{through_next[i]}} & address[i]);
      through_data = through_data | ({64{through_next[i]}} & data[i]);
      through_strobe = through_strobe | ({8{through_next[i]}} & strobe[i]);
    end
  end

  // write responses come back in the order the writes were sent
  assign answer_waiting = valid & sent & ~answered;
  assign answer_onehot = response_done ? answer_oldest : '0;
  assign through_pending = |(valid & sent & ~answered);

  // background checker stays off a set with a store not yet compared
  logic [ENTRIES-1:0] probe_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_probe
    assign probe_match[i] = valid[i] && !checked[i] && !tcm[i] && (address[i][10:5] == probe_set);
  end

  assign probe_blocked = |probe_match;

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      checked <= '0;
      passed <= '0;
      written <= '0;
      sent <= '0;
      answered <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_onehot[i]) begin
          valid[i] <= 1'b1;
          checked[i] <= 1'b0;
          passed[i] <= 1'b0;
          written[i] <= 1'b0;
          sent[i] <= 1'b0;
          answered[i] <= 1'b0;
        end else begin
          if (entry_free[i]) begin
            valid[i] <= 1'b0;
          end
          if (check_onehot[i]) begin
            checked[i] <= 1'b1;
          end
          if (pass_onehot[i]) begin
            passed[i] <= 1'b1;
            written[i] <= (pass_words == 2'b00);
          end
          if (drain_valid && drain_done && drain_onehot[i]) begin
            written[i] <= 1'b1;
          end
          if (through_onehot[i]) begin
            sent[i] <= 1'b1;
          end
          if (answer_onehot[i]) begin
            answered[i] <= 1'b1;
          end
        end
      end
    end
  end

  // age matrix: a new entry is younger than every other
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      logic pair;

      if (i == j) begin : g_diagonal
        assign pair = 1'b0;
      end else begin : g_pair
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            pair <= 1'b0;
          end else if (alloc_onehot[j]) begin
            pair <= 1'b1;
          end else if (alloc_onehot[i]) begin
            pair <= 1'b0;
          end
        end
      end

      assign older[i][j] = pair;
      assign older_than[j][i] = pair;
    end
  end

  // payload: loaded at allocation, then the bytes the store does not cover
  // take the merged word from its pass through D
  for (genvar i = 0; i < ENTRIES; i++) begin : g_payload
    logic        gated_clk;
    logic [31:3] entry_address;
    logic [7:0]  entry_strobe;
    logic [63:0] entry_data;
    logic        entry_tcm;
    logic [1:0]  entry_way;
    logic [1:0]  entry_words;

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i] | pass_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (alloc_onehot[i]) begin
        entry_address <= alloc_address;
        entry_strobe <= alloc_strobe;
        entry_data <= alloc_data;
        entry_tcm <= alloc_tcm;
        entry_way <= '0;
        entry_words <= '0;
      end else if (pass_onehot[i]) begin
        entry_way <= pass_way;
        entry_words <= pass_words;
        for (int b = 0; b < 8; b++) begin
          if (!entry_strobe[b]) begin
            entry_data[8*b +: 8] <= pass_data[8*b +: 8];
          end
        end
      end
    end

    assign address[i] = entry_address;
    assign strobe[i] = entry_strobe;
    assign data[i] = entry_data;
    assign tcm[i] = entry_tcm;
    assign way[i] = entry_way;
    assign words[i] = entry_words;
  end

endmodule
