// Held-store buffer. Every accepted store takes an entry at the edge that
// accepts it and keeps it until the shadow copy has compared equal, the
// store is written to the array or TCM and, if cacheable, its AXI write has
// its response. An age matrix orders the entries, so forwarding picks the
// youngest older byte. One head pointer, the oldest entry with a write still
// to do, selects the payload for both the array drain and the AXI
// write-through, and the entry for the next store is chosen a cycle ahead.
// Entries of one doubleword are therefore freed in age order.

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

  // forwarding: the request in A, its bytes in M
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

  // array and TCM drain of the head entry
  output logic               drain_valid,
  output logic [11:3]        drain_address,
  output logic               drain_tcm,
  output logic [1:0]         drain_way,
  output logic [1:0]         drain_words,
  output logic [63:0]        drain_data,
  input  logic               drain_done,

  // AXI write-through of the head entry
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

  // lowest set bit, one-hot
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] candidates);
    logic [ENTRIES-1:0] result;
    result = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        result = '0;
        result[i] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [IW-1:0] index(input logic [ENTRIES-1:0] onehot);
    logic [IW-1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | ({IW{onehot[i]}} & IW'(i));
    end
    return result;
  endfunction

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

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] candidates);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = candidates[i] && !(|(candidates & older_than[i]));
    end
    return result;
  endfunction

  // allocation: the entry for the next store is chosen a cycle ahead, so
  // that a store's write enable is the request and a flop
  logic [ENTRIES-1:0] slot;
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] slot_after_alloc;
  logic [ENTRIES-1:0] slot_without_alloc;

  assign available = ~valid | entry_free;
  assign alloc_onehot = {ENTRIES{alloc}} & slot;
  assign slot_after_alloc = lowest(available & ~slot);
  assign slot_without_alloc = lowest(available);
  assign space_next = (|(available & ~slot)) || ((|(available & slot)) && !alloc);
  assign entry_valid = valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= ENTRIES'(1);
      alloc_id <= '0;
    end else if (alloc) begin
      slot <= slot_after_alloc;
      alloc_id <= index(slot_after_alloc);
    end else begin
      slot <= slot_without_alloc;
      alloc_id <= index(slot_without_alloc);
    end
  end

  // pass result, registered at the end of D and recorded a cycle later
  logic               pass_q;
  logic [IW-1:0]      pass_id_q;
  logic [1:0]         pass_way_q;
  logic [1:0]         pass_words_q;
  logic [63:0]        pass_data_q;
  logic [ENTRIES-1:0] pass_onehot;
  logic [ENTRIES-1:0] check_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
    end else begin
      pass_q <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_id_q <= pass_id;
    pass_way_q <= pass_way;
    pass_words_q <= pass_words;
    pass_data_q <= pass_data;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_decode
    assign pass_onehot[i] = pass_q && (pass_id_q == IW'(i));
    assign check_onehot[i] = check_valid && (check_id == IW'(i));
  end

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

  // Forwarding. The request's address and older set arrive in A, where the
  // youngest matching entry of each byte is chosen and registered, so that
  // M only reads the bytes. An entry of the set stays held, with its
  // address, strobes and the bytes under them, until M is over, unless it
  // is freed at the A-to-M edge, which the set drops here. So the result is
  // the one a match in M would give.
  logic [ENTRIES-1:0] match_entry;
  logic [ENTRIES-1:0] match_youngest [8];
  logic [7:0]         match_found;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign match_entry[i] = valid[i] && match_older[i] && !entry_free[i] && (address[i] == match_address);
  end

  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] youngest;
    logic [7:0]         byte_value;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign candidate[i] = match_entry[i] && strobe[i][b];
      assign youngest[i] = candidate[i] && ~|(candidate & older[i]);
    end

    always_ff @(posedge clk) begin
      match_youngest[b] <= youngest;
      match_found[b] <= |candidate;
    end

    always_comb begin
      byte_value = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        byte_value = byte_value | ({8{match_youngest[b][i]}} & data[i][8*b +: 8]);
      end
    end

    assign match_data[8*b +: 8] = byte_value;
  end

  assign match_strobe = match_found;

  // head: the oldest entry with an array write or a write-through still to
  // do. Both go out in age order from this one pointer, so that drains and
  // write-throughs stay in acceptance order. Registers hold the head of the
  // last cycle and the oldest entry behind it, each with what it is ready
  // for in this cycle, and the head is the first while it has something
  // left, else the second. So the head and its readiness are one mux from
  // flops, and the head can move on in every cycle although the drain and
  // the write-through decide late in the cycle. Only the head changes its
  // own state and new entries are the youngest, so the entry behind the head
  // can go stale only by leaving, which costs a cycle and no order.
  logic [ENTRIES-1:0] last_head;
  logic [ENTRIES-1:0] behind_head;
  logic               last_live;
  logic               last_drain;
  logic               last_send;
  logic               behind_drain;
  logic               behind_send;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] pending;

  assign head = last_live ? last_head : behind_head;
  assign drain_valid = !mismatch && (last_live ? last_drain : behind_drain);
  assign through_valid = !mismatch && (last_live ? last_send : behind_send);

  // entry state at the next edge, apart from the head's own drain and send
  logic [ENTRIES-1:0] stay_next;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] write_next;
  logic [ENTRIES-1:0] send_next;
  logic [ENTRIES-1:0] behind_next;

  // A cache store whose pass found nothing to write is written at its
  // record, since it is freed only at its B, which comes in age order. A TCM
  // store with nothing to write (one that failed on an uncorrectable word)
  // still takes its turn as head with an empty drain, so that it is never
  // freed while an older store to its doubleword is held.
  logic [ENTRIES-1:0] nothing_written;

  assign nothing_written = pass_onehot & ~tcm & {ENTRIES{pass_words_q == 2'b00}};
  assign pending = valid & (~written | (~tcm & ~sent));
  assign stay_next = valid & ~entry_free;
  assign ready_next = (checked | check_onehot) & (passed | pass_onehot) & stay_next;
  assign write_next = ~written & ~nothing_written;
  assign send_next = ~tcm & ~sent;
  assign behind_next = oldest(pending & ~head);

  // The head registers clear at the clk edge and not asynchronously,
  // because they select the row and word of a TCM drain. A reset between
  // edges must leave a drain that the TCM pin flops may still load whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_head <= '0;
      behind_head <= '0;
      last_live <= 1'b0;
      last_drain <= 1'b0;
      last_send <= 1'b0;
      behind_drain <= 1'b0;
      behind_send <= 1'b0;
    end else begin
      last_head <= head;
      behind_head <= behind_next;
      last_live <= (|(head & stay_next & write_next) && !drain_done) || (|(head & stay_next & send_next) && !through_taken);
      last_drain <= |(head & ready_next & write_next) && !drain_done;
      last_send <= |(head & ready_next & send_next) && !through_taken;
      behind_drain <= |(behind_next & ready_next & write_next);
      behind_send <= |(behind_next & ready_next & send_next);
    end
  end

  // head payload, one select for the drain and the write-through
  logic [31:3] head_address;
  logic [7:0]  head_strobe;
  logic [63:0] head_data;
  logic        head_tcm;
  logic [1:0]  head_way;
  logic [1:0]  head_words;

  always_comb begin
    head_address = '0;
    head_strobe = '0;
    head_data = '0;
    head_tcm = 1'b0;
    head_way = '0;
    head_words = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_address = head_address | ({29{head[i]}} & address[i]);
      head_strobe = head_strobe | ({8{head[i]}} & strobe[i]);
      head_data = head_data | ({64{head[i]}} & data[i]);
      head_tcm = head_tcm | (head[i] & tcm[i]);
      head_way = head_way | ({2{head[i]}} & way[i]);
      head_words = head_words | ({2{head[i]}} & words[i]);
    end
  end

  assign drain_address = head_address[11:3];
  assign drain_tcm = head_tcm;
  assign drain_way = head_way;
  assign drain_words = head_words;
  assign drain_data = head_data;
  assign through_address = head_address;
  assign through_data = head_data;
  assign through_strobe = head_strobe;

  // write responses come back in the order the writes were sent
  logic [ENTRIES-1:0] answer_waiting;
  logic [ENTRIES-1:0] answer_onehot;

  assign answer_waiting = valid & sent & ~answered;
  assign answer_onehot = response_done ? oldest(answer_waiting) : '0;
  assign through_pending = |answer_waiting;

  // background checker stays off a set with a store not yet compared
  logic [ENTRIES-1:0] probe_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_probe
    assign probe_match[i] = valid[i] && !checked[i] && !tcm[i] && (address[i][10:5] == probe_set);
  end

  assign probe_blocked = |probe_match;

  // entry state. Allocation clears an entry and every other event sets one
  // bit later in its life, so the terms never meet and are simply ORed,
  // which keeps the late drain and AXI decisions one gate from the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      checked <= '0;
      passed <= '0;
      written <= '0;
      sent <= '0;
      answered <= '0;
    end else begin
      valid <= alloc_onehot | (valid & ~entry_free);
      checked <= (checked & ~alloc_onehot) | check_onehot;
      passed <= (passed & ~alloc_onehot) | pass_onehot;
      written <= (written & ~alloc_onehot) | nothing_written | ({ENTRIES{drain_done}} & head);
      sent <= (sent & ~alloc_onehot) | ({ENTRIES{through_taken}} & head);
      answered <= (answered & ~alloc_onehot) | answer_onehot;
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

  // payload: address, strobes and TCM flag at allocation. Each data byte
  // has a clock gate of its own, so that it takes the store's byte at
  // allocation and, where the store does not cover it, the merged byte of
  // the pass, through one mux.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_payload
    logic        alloc_clk;
    logic [31:3] entry_address;
    logic [7:0]  entry_strobe;
    logic [63:0] entry_data;
    logic        entry_tcm;
    logic [1:0]  entry_way;
    logic [1:0]  entry_words;

    lsu_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      entry_address <= alloc_address;
      entry_strobe <= alloc_strobe;
      entry_tcm <= alloc_tcm;
    end

    for (genvar b = 0; b < 8; b++) begin : g_lane
      logic       lane_clk;
      logic [7:0] lane_data;

      lsu_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (alloc_onehot[i] | (pass_onehot[i] & !entry_strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= pass_onehot[i] ? pass_data_q[8*b +: 8] : alloc_data[8*b +: 8];
      end

      assign entry_data[8*b +: 8] = lane_data;
    end

    // way and words matter only once the pass is recorded
    always_ff @(posedge clk) begin
      if (pass_onehot[i]) begin
        entry_way <= pass_way_q;
        entry_words <= pass_words_q;
      end
    end

    assign address[i] = entry_address;
    assign strobe[i] = entry_strobe;
    assign data[i] = entry_data;
    assign tcm[i] = entry_tcm;
    assign way[i] = entry_way;
    assign words[i] = entry_words;
  end

  // ---------------------------------------------------------------------
  // assertions

  // An entry freed as done leaves no older entry of its doubleword held,
  // or forwarding would return the older store's bytes. Retirement after a
  // mismatch is not held to this order.
  logic [ENTRIES-1:0] older_same_held [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_free_order
    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      assign older_same_held[i][j] = valid[j] && !entry_free[j] && older_than[i][j] && (address[j] == address[i]);
    end

    free_in_order: assert property (@(posedge clk) disable iff (!rst_n) entry_free[i] && !mismatch |-> older_same_held[i] == '0);

    // An entry is freed only after its own pass is recorded, so that a late
    // record never lands in an entry that a younger store has taken.
    free_after_record: assert property (@(posedge clk) disable iff (!rst_n) entry_free[i] |-> passed[i]);
  end

  // A pass is recorded only into the store's own entry: held, compared
  // with the shadow already, and not recorded before.
  record_into_own: assert property (@(posedge clk) disable iff (!rst_n) pass_q |-> valid[pass_id_q] && checked[pass_id_q] && !passed[pass_id_q]);

endmodule
