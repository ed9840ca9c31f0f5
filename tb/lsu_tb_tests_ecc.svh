// Error injection tests: data, tags, TCM, response register and shadow delay line

task automatic expect_pulse_at(longint at, string where);
  foreach (correctable_pulses[i])
    if (correctable_pulses[i] == at)
      return;
  fail($sformatf("%s: no fault_correctable pulse at cycle %0d (edge 4 after acceptance)", where, at));
endtask

task automatic expect_uncorrectable_at(longint at, string where);
  if (uncorrectable_rises == 0)
    fail($sformatf("%s: fault_uncorrectable did not rise", where));
  else if (uncorrectable_rise_cycle != at)
    fail($sformatf("%s: fault_uncorrectable rose at cycle %0d, expected %0d", where, uncorrectable_rise_cycle, at));
endtask

task automatic fresh_start();
  reset_both();
  clear_counters();
  clear_fault_counts();
endtask

// single-bit error in a data word, then in a check bit
task automatic data_single();
  logic [31:0] addr;
  sequence_start("data_single");
  addr = line_addr(5, 10, 1);
  issue(load(addr));
  wait_quiet();
  inject(TARGET_DATA, 0, 5);
  issue(store(addr, rng.next64(), 8'h0F));
  wait_quiet();
  expect_inject_used("data_single");
  issue(load(addr));
  wait_quiet();
  expect_pulse_at(last_accept_cycle + 5, "data_single load");
  issue(load(addr, 0, 8'hF0));
  issue(load(addr, 3, 8'h02));
  wait_quiet();
  check_faults("data_single");
  expect_counters("data_single");
  expect_capture(addr, SOURCE_CACHE, 0, "data_single");
  apb_expect(REG_STATUS, 32'h1, 32'h3, "data_single: STATUS.CORRECTED");

  sequence_start("data_single_check_bit");
  release_capture();
  inject(TARGET_DATA, 0, 36);
  issue(store(addr + 8, rng.next64(), 8'hF0));
  wait_quiet();
  issue(load(addr + 8, 0, 8'h80));
  issue(load(addr + 8, 0, 8'h0F));
  wait_quiet();
  check_faults("data_single_check_bit");
  expect_counters("data_single_check_bit");
  expect_capture(addr + 8, SOURCE_CACHE, 0, "data_single_check_bit");
endtask

// R4: a double-bit error in the hit way refills that same way, never another one
task automatic data_double_refill();
  logic [31:0] line;
  int unsigned reads;
  sequence_start("data_double_refill");
  release_capture();
  line = line_addr(6, 12);
  issue(load(line));
  wait_quiet();
  inject(TARGET_DATA, 1, 3, 20);
  issue(store(line + 16, rng.next64(), 8'hF0));
  wait_quiet();
  expect_inject_used("data_double_refill");
  issue(load(line + 16, 0, 8'h0F));
  wait_quiet();
  reads = axi_reads;
  issue(load(line + 16));
  wait_quiet();
  if (axi_reads != reads + 1)
    fail($sformatf("data_double_refill: %0d fills for the uncorrectable word, expected 1", axi_reads - reads));
  expect_pulse_at(last_accept_cycle + 5, "data_double_refill load");
  expect_capture(line + 16, SOURCE_CACHE, 1, "data_double_refill");
  for (int unsigned dw = 0; dw < 4; dw++)
    issue(load(line + 8 * dw));
  issue(store(line + 16, rng.next64(), 8'h3C));
  issue(load(line + 16));
  for (int unsigned k = 0; k < 5; k++) begin
    issue(load(line_addr(20 + k, 12, k % 4)));
    issue(load(line + 16));
    issue(store(line + 8 * (k % 4), rng.next64(), 8'h81));
  end
  wait_quiet();
  check_faults("data_double_refill");
  expect_counters("data_double_refill");
endtask

// an uncorrectable word under a store that covers it in part: line invalidated, written through only
task automatic data_double_store();
  logic [31:0] line;
  sequence_start("data_double_store");
  release_capture();
  line = line_addr(7, 13);
  issue(load(line));
  wait_quiet();
  inject(TARGET_DATA, 1, 30, 31);
  issue(store(line + 8, rng.next64(), 8'h0F));
  wait_quiet();
  issue(store(line + 8, rng.next64(), 8'h02));
  wait_quiet();
  expect_pulse_at(last_accept_cycle + 5, "data_double_store store");
  issue(load(line + 8));
  issue(load(line + 24));
  wait_quiet();
  check_faults("data_double_store");
  expect_counters("data_double_store");
endtask

// A tag field error kept in an invalid way: the victim's invalidating write takes the injection
// and the fill fails, so no later write covers it. Tag fields are read in every way.
task automatic tag_error_invalid_way(bit double_bit);
  logic [31:0] line;
  logic [31:0] other;
  axi_error_plan plan;
  int unsigned set;
  int unsigned reads;
  set = 20 + double_bit;
  line = line_addr(7, set);
  other = line_addr(8, set);
  sequence_start(double_bit ? "tag_error_other_way" : "tag_single_invalid_way");
  release_capture();
  issue(load(line));
  wait_quiet();
  inject(TARGET_TAG, double_bit, 2, 9);
  plan.number = axi_reads;
  plan.beat = 1;
  plan.resp = 2'b10;
  axi_read_errors.push_back(plan);
  issue(load(other));
  wait_quiet();
  expect_inject_used("tag_error_invalid_way");
  reads = axi_reads;
  issue(load(line));
  wait_quiet();
  if (axi_reads != reads)
    fail("tag field error in an invalid way caused a fill of a line that is valid in another way");
  expect_pulse_at(last_accept_cycle + 5, "tag error, first access");
  issue(load(line, 2));
  wait_quiet();
  check_faults("tag_error_invalid_way");
  expect_counters("tag_error_invalid_way");

  // case 2: the line must not end up in two ways, so a store and then loads after evictions agree
  if (double_bit) begin
    issue(store(line, rng.next64(), 8'hFF));
    issue(load(line));
    for (int unsigned k = 0; k < 6; k++) begin
      issue(load(line_addr(30 + k, set)));
      issue(load(line, 1));
      issue(store(line, rng.next64(), 8'h0F << (4 * (k % 2))));
      issue(load(line));
    end
    wait_quiet();
    check_faults("tag_error_other_way");
  end
endtask

// a single-bit error in the tag of a valid line, armed while its fill waits for data
task automatic tag_single_valid_line();
  logic [31:0] line;
  int unsigned reads;
  longint start;
  sequence_start("tag_single_valid_line");
  release_capture();
  line = line_addr(9, 24, 2);
  axi_next_fill_wait = 150;
  reads = axi_reads;
  issue(load(line));
  start = cycle;
  while (axi_reads == reads && cycle - start < 100)
    @(posedge clk);
  clk_cycles(4);
  inject(TARGET_TAG, 0, 4, 0, 0);
  wait_quiet();
  expect_inject_used("tag_single_valid_line");
  model.set_tag_state(line, WORD_SINGLE);
  reads = axi_reads;
  issue(load(line));
  wait_quiet();
  if (axi_reads != reads)
    fail("tag_single_valid_line: a correctable tag error caused a fill");
  expect_pulse_at(last_accept_cycle + 5, "tag_single_valid_line");
  issue(load(line_addr(9, 24, 0)));
  issue(store(line_addr(9, 24, 1), rng.next64(), 8'hF0));
  wait_quiet();
  check_faults("tag_single_valid_line");
  expect_counters("tag_single_valid_line");
endtask

// TCM single- and double-bit errors; R5's byte store onto an uncorrectable word
task automatic tcm_errors();
  logic [31:0] addr;
  sequence_start("tcm_single");
  release_capture();
  tcm_clear(200, 4);
  wait_quiet();
  addr = tcm_addr(200);
  inject(TARGET_TCM, 0, 12);
  issue(store(addr, rng.next64(), 8'hFF));
  wait_quiet();
  expect_inject_used("tcm_single");
  issue(load(addr));
  wait_quiet();
  expect_pulse_at(last_accept_cycle + 5, "tcm_single load");
  issue(load(addr, 0, 8'hF0));
  wait_quiet();
  check_faults("tcm_single");
  expect_counters("tcm_single");
  expect_capture(addr, SOURCE_TCM, 0, "tcm_single");

  sequence_start("tcm_double_byte_store");
  release_capture();
  addr = tcm_addr(201);
  inject(TARGET_TCM, 1, 0, 38);
  issue(store(addr, rng.next64(), 8'h0F));
  wait_quiet();
  issue(load(addr, 0, 8'hF0));
  wait_quiet();
  if (uncorrectable_rises != 0)
    fail("tcm_double: fault_uncorrectable raised by a load of the good word");
  issue(load(addr));
  wait_quiet();
  expect_uncorrectable_at(last_accept_cycle + 5, "tcm_double load");
  issue(store(addr, rng.next64(), 8'h02));
  wait_quiet();
  issue(load(addr, 0, 8'h0F));
  issue(load(addr, 2, 8'hF0));
  wait_quiet();
  check_faults("tcm_double");
  expect_counters("tcm_double");
  expect_capture(addr, SOURCE_TCM, 1, "tcm_double");
  apb_expect(REG_STATUS, 32'h4, 32'h4, "tcm_double: STATUS.UNCORRECTABLE");

  // the TCM keeps its words across rst_n
  sequence_start("tcm_double_after_reset");
  fresh_start();
  issue(load(addr, 0, 8'h01));
  wait_quiet();
  expect_uncorrectable_at(last_accept_cycle + 5, "tcm_double after reset");
  issue(store(addr, rng.next64(), 8'h0F));
  issue(load(addr, 0, 8'h0F));
  wait_quiet();
  check_faults("tcm_double_after_reset");
  fresh_start();
endtask

// R5: TCM words that hold uncorrectable contents are cleared by word stores without any fault
task automatic tcm_clear_from_bad_words();
  sequence_start("tcm_clear_from_bad_words");
  for (int unsigned i = 0; i < 6; i++) begin
    inject(TARGET_TCM, 1, i, 10 + i);
    issue(store(tcm_addr(230 + i), rng.next64(), 8'h0F));
    wait_quiet(4);
    inject(TARGET_TCM, 1, 20 + i, 33);
    issue(store(tcm_addr(230 + i), rng.next64(), 8'hF0));
    wait_quiet(4);
  end
  for (int unsigned i = 0; i < 6; i++) begin
    issue(store(tcm_addr(230 + i), rng.next64(), 8'h0F));
    issue(store(tcm_addr(230 + i), rng.next64(), 8'hF0));
  end
  for (int unsigned i = 0; i < 6; i++)
    issue(load(tcm_addr(230 + i)));
  wait_quiet();
  if (uncorrectable_rises != 0)
    fail("tcm_clear_from_bad_words: clearing by word stores raised fault_uncorrectable");
  check_faults("tcm_clear_from_bad_words");
  expect_counters("tcm_clear_from_bad_words");
endtask

// case 1: a load, or a byte store, in the cycle after the first whole-word store to a bad TCM word
task automatic tcm_store_then_use();
  logic [31:0] addr;
  sequence_start("tcm_store_then_use");
  for (int unsigned variant = 0; variant < 4; variant++) begin
    addr = tcm_addr(240 + variant);
    inject(TARGET_TCM, 1, 1 + variant, 2 + 2 * variant);
    issue(store(addr, rng.next64(), variant[0] ? 8'hF0 : 8'h0F));
    wait_quiet(4);
    issue(store(addr, rng.next64(), variant[0] ? 8'hF0 : 8'h0F));
    if (variant < 2) begin
      issue(load(addr, 0, variant[0] ? 8'hF0 : 8'h0F));
    end else begin
      issue(store(addr, rng.next64(), variant[0] ? 8'h20 : 8'h02));
      issue(load(addr, 0, variant[0] ? 8'hF0 : 8'h0F));
    end
    wait_quiet();
    issue(load(addr, 0, variant[0] ? 8'hF0 : 8'h0F));
    wait_quiet();
  end
  if (uncorrectable_rises != 0)
    fail("tcm_store_then_use: fault_uncorrectable raised");
  check_faults("tcm_store_then_use");
  expect_counters("tcm_store_then_use");
endtask

// R8: flips in the response register and in the shadow delay line are detected
task automatic response_flips();
  logic [31:0] line;
  int unsigned positions[4] = '{17, 70, 40, 77};
  line = line_addr(10, 40);
  for (int unsigned i = 0; i < 4; i++) begin
    bit shadow;
    shadow = i >= 2;
    sequence_start($sformatf("%s_flip bit %0d", shadow ? "delay_line" : "response_register", positions[i]));
    fresh_start();
    issue(load(line));
    issue(store(tcm_addr(300), rng.next64(), 8'hFF));
    wait_quiet();
    inject(shadow ? TARGET_SHADOW : TARGET_RESPONSE, 0, positions[i]);
    // a flip in the response register is carried into the delay line and fails its check too
    model.uncorrectable_events++;
    model.uncorrectable_count++;
    issue(i % 2 == 0 ? load(line) : load(tcm_addr(300)));
    wait_quiet();
    expect_inject_used("response_flips");
    expect_uncorrectable_at(last_accept_cycle + (shadow ? 8 : 6), "response_flips");
    if (shadow && positions[i] < 64 && shadow_flips_seen == 0)
      fail("delay line flip not seen on s_rsp");
    check_faults("response_flips");
    expect_counters("response_flips");
    apb_expect(REG_ERROR_INFO, {27'h0, 1'b1, 3'(shadow ? SOURCE_SHADOW : SOURCE_RESPONSE), 1'b1}, 32'h1F,
               "response_flips: ERROR_INFO");
    shadow_flips_seen = 0;
  end
  fresh_start();
endtask

// single-bit errors at every position of every data SRAM, each corrected by a load
task automatic data_single_every_bit();
  sequence_start("data_single_every_bit");
  for (int unsigned way = 0; way < 4; way++)
    issue(load(line_addr(36 + way, 44)));
  wait_quiet();
  for (int unsigned position = 0; position < 39; position++)
    for (int unsigned sram = 0; sram < 8; sram++) begin
      logic [31:0] addr;
      logic [7:0] word_be;
      addr = line_addr(36 + sram / 2, 44, (position + sram) % 4);
      word_be = sram % 2 ? 8'hF0 : 8'h0F;
      inject(TARGET_DATA, 0, position);
      issue(store(addr, rng.next64(), word_be));
      wait_quiet(2);
      issue(load(addr, 0, position % 2 ? word_be : 8'hFF));
      wait_quiet(2);
    end
  check_faults("data_single_every_bit");
  expect_counters("data_single_every_bit");
endtask

// a double-bit error in each data SRAM refills the line into its own way
task automatic data_double_every_sram();
  int unsigned reads;
  sequence_start("data_double_every_sram");
  for (int unsigned sram = 0; sram < 8; sram++) begin
    logic [31:0] addr;
    logic [7:0] word_be;
    addr = line_addr(36 + sram / 2, 44, (sram + 1) % 4);
    word_be = sram % 2 ? 8'hF0 : 8'h0F;
    if (sram < 4)
      inject(TARGET_DATA, 1, 5 * sram, 32 + sram);
    else
      inject(TARGET_DATA, 1, 3 * sram, 3 * sram + 1);
    issue(store(addr, rng.next64(), word_be));
    wait_quiet(2);
    reads = axi_reads;
    issue(load(addr, 0, word_be));
    wait_quiet(2);
    if (axi_reads != reads + 1)
      fail($sformatf("data_double_every_sram: %0d fills for a double-bit error in SRAM %0d, expected 1",
                     axi_reads - reads, sram));
    reads = axi_reads;
    for (int unsigned way = 0; way < 4; way++)
      issue(load(line_addr(36 + way, 44, sram % 4)));
    wait_quiet(2);
    if (axi_reads != reads)
      fail($sformatf("data_double_every_sram: the refill after SRAM %0d lost another way of the set", sram));
  end
  check_faults("data_double_every_sram");
  expect_counters("data_double_every_sram");
endtask

// Errors under held bytes: a byte store over the corrected byte or beside it, and a load while the
// store is held. The pass counts depend on drain timing, so only the data, the response check
// bits and the absence of uncorrectable events are judged.
task automatic data_single_held_lanes();
  sequence_start("data_single_held_lanes");
  exact_events = 0;
  for (int unsigned sram = 0; sram < 8; sram++)
    for (int unsigned lane = 0; lane < 8; lane++) begin
      logic [31:0] addr;
      logic [7:0] word_be;
      int unsigned error_lane;
      addr = line_addr(36 + sram / 2, 44, lane % 4);
      word_be = sram % 2 ? 8'hF0 : 8'h0F;
      error_lane = lane / 2;
      inject(TARGET_DATA, 0, 8 * error_lane + lane);
      issue(store(addr, rng.next64(), word_be));
      wait_quiet(2);
      issue(store(addr, rng.next64(), 8'h01 << (4 * (sram % 2) + (error_lane + lane % 2) % 4)));
      issue(load(addr, 0, word_be));
      issue(load(addr, 1));
      wait_quiet(2);
    end
  if (uncorrectable_rises != 0)
    fail("data_single_held_lanes: fault_uncorrectable raised");
  clear_counters();
  clear_fault_counts();
  exact_events = 1;
endtask

// single-bit errors at every position of the tag field, in every way; each line still hits
task automatic tag_single_every_bit();
  sequence_start("tag_single_every_bit");
  for (int unsigned position = 0; position < 28; position++) begin
    int unsigned reads;
    for (int unsigned way = 0; way < 4; way++) begin
      logic [31:0] line;
      longint start;
      line = line_addr(40 + way, position);
      axi_next_fill_wait = 80;
      reads = axi_reads;
      issue(load(line));
      start = cycle;
      while (axi_reads == reads && cycle - start < 100)
        @(posedge clk);
      clk_cycles(4);
      inject(TARGET_TAG, 0, position, 0, 0);
      wait_quiet(2);
      expect_inject_used("tag_single_every_bit");
      model.set_tag_state(line, WORD_SINGLE);
    end
    reads = axi_reads;
    for (int unsigned way = 0; way < 4; way++)
      issue(load(line_addr(40 + way, position, way)));
    wait_quiet(2);
    if (axi_reads != reads)
      fail($sformatf("tag_single_every_bit: a single-bit error at tag position %0d caused %0d fills", position,
                     axi_reads - reads));
  end
  check_faults("tag_single_every_bit");
  expect_counters("tag_single_every_bit");
endtask

// single-bit errors at every position of every TCM SRAM, each corrected by a load
task automatic tcm_single_every_bit();
  sequence_start("tcm_single_every_bit");
  for (int unsigned position = 0; position < 39; position++)
    for (int unsigned sram = 0; sram < 4; sram++) begin
      logic [31:0] addr;
      logic [7:0] word_be;
      addr = tcm_addr(256 * (sram / 2) + 130 + position);
      word_be = sram % 2 ? 8'hF0 : 8'h0F;
      inject(TARGET_TCM, 0, position);
      issue(store(addr, rng.next64(), word_be));
      wait_quiet(2);
      issue(load(addr, 0, word_be));
      wait_quiet(2);
    end
  check_faults("tcm_single_every_bit");
  expect_counters("tcm_single_every_bit");
endtask

// TCM errors under held bytes, as data_single_held_lanes
task automatic tcm_single_held_lanes();
  sequence_start("tcm_single_held_lanes");
  exact_events = 0;
  for (int unsigned sram = 0; sram < 4; sram++)
    for (int unsigned lane = 0; lane < 8; lane++) begin
      logic [31:0] addr;
      logic [7:0] word_be;
      int unsigned error_lane;
      addr = tcm_addr(256 * (sram / 2) + 170 + lane);
      word_be = sram % 2 ? 8'hF0 : 8'h0F;
      error_lane = lane / 2;
      issue(store(addr, rng.next64(), 8'hFF));
      wait_quiet(2);
      inject(TARGET_TCM, 0, 8 * error_lane + lane);
      issue(store(addr, rng.next64(), word_be));
      wait_quiet(2);
      issue(store(addr, rng.next64(), 8'h01 << (4 * (sram % 2) + (error_lane + lane % 2) % 4)));
      issue(load(addr, 0, word_be));
      issue(load(addr, 1));
      wait_quiet(2);
    end
  if (uncorrectable_rises != 0)
    fail("tcm_single_held_lanes: fault_uncorrectable raised");
  clear_counters();
  clear_fault_counts();
  exact_events = 1;
endtask

// A load repeated after an uncorrectable tag in another way keeps its own strobes: the repeat
// judges only the words that they use, so a double-bit error in the other word is ignored and
// one in a used word refills the line.
task automatic tag_retry_used_words();
  sequence_start("tag_retry_used_words");
  release_capture();
  for (int unsigned variant = 0; variant < 4; variant++) begin
    axi_error_plan plan;
    logic [31:0] line;
    logic [7:0] load_be;
    int unsigned error_word;
    int unsigned reads;
    int unsigned set;
    set = 50 + variant;
    line = line_addr(46, set);
    load_be = variant[0] ? 8'hF0 : 8'h0F;
    error_word = variant[1];
    issue(load(line));
    wait_quiet();
    inject(TARGET_DATA, 1, 7 + variant, 21);
    issue(store(line + 8, rng.next64(), error_word ? 8'hF0 : 8'h0F));
    wait_quiet();
    inject(TARGET_TAG, 1, 1 + variant, 12);
    plan.number = axi_reads;
    plan.beat = 3;
    plan.resp = 2'b10;
    axi_read_errors.push_back(plan);
    issue(load(line_addr(47, set)));
    wait_quiet();
    expect_inject_used("tag_retry_used_words");
    reads = axi_reads;
    issue(load(line + 8, 0, load_be));
    wait_quiet();
    if (axi_reads - reads != (variant[0] == variant[1] ? 1 : 0))
      fail($sformatf("tag_retry_used_words: strobes %h with a double-bit error in word %0d gave %0d fills",
                     load_be, error_word, axi_reads - reads));
    issue(load(line + 8));
    wait_quiet();
  end
  check_faults("tag_retry_used_words");
  expect_counters("tag_retry_used_words");
endtask

// A hit that meets an uncorrectable tag in another way is answered from its repeat, and the
// repeat's hit updates the tree like any hit. Ways 0 to 2 are filled and way 3 keeps an injected
// field from a failed fill, so after the repeated hit on way 0 and a fill of way 3 the tree names
// way 1, and only the line of way 1 is fetched again.
task automatic tag_retry_replacement();
  axi_error_plan plan;
  int unsigned set;
  int unsigned reads;
  sequence_start("tag_retry_replacement");
  fresh_start();
  set = 26;
  for (int unsigned t = 0; t < 3; t++)
    issue(load(line_addr(64 + t, set)));
  wait_quiet();
  inject(TARGET_TAG, 1, 6, 17);
  plan.number = axi_reads;
  plan.beat = 2;
  plan.resp = 2'b10;
  axi_read_errors.push_back(plan);
  issue(load(line_addr(67, set)));
  wait_quiet();
  expect_inject_used("tag_retry_replacement");

  reads = axi_reads;
  issue(load(line_addr(64, set, 1)));
  wait_quiet();
  if (axi_reads != reads)
    fail("tag_retry_replacement: the repeated hit caused a fill");
  expect_pulse_at(last_accept_cycle + 5, "tag_retry_replacement, first pass");

  issue(load(line_addr(68, set)));
  issue(load(line_addr(69, set)));
  wait_quiet();
  reads = axi_reads;
  issue(load(line_addr(64, set, 2)));
  issue(load(line_addr(66, set, 3)));
  issue(load(line_addr(68, set, 1)));
  issue(load(line_addr(69, set, 2)));
  wait_quiet();
  if (axi_reads != reads)
    fail($sformatf("tag_retry_replacement: %0d of the lines kept in ways 0, 2 and 3 were fetched again",
                   axi_reads - reads));
  issue(load(line_addr(65, set)));
  wait_quiet();
  if (axi_reads != reads + 1)
    fail("tag_retry_replacement: the line of way 1 was not the victim");
  check_faults("tag_retry_replacement");
  expect_counters("tag_retry_replacement");
endtask

task automatic test_ecc();
  axi_random();
  clear_counters();
  clear_fault_counts();
  data_single();
  data_double_refill();
  data_double_store();
  tag_error_invalid_way(0);
  fresh_start();
  tag_error_invalid_way(1);
  fresh_start();
  tag_single_valid_line();
  fresh_start();
  response_flips();
  data_single_every_bit();
  data_double_every_sram();
  data_single_held_lanes();
  tag_retry_used_words();
  tag_retry_replacement();
  fresh_start();
  tag_single_every_bit();
endtask

task automatic test_tcm();
  axi_random();
  clear_counters();
  clear_fault_counts();
  tcm_clear(0, 64);
  wait_quiet();
  store_forward_gaps();
  tcm_errors();
  tcm_clear_from_bad_words();
  tcm_store_then_use();
  tcm_single_every_bit();
  tcm_single_held_lanes();
  sequence_start("tcm_random");
  tcm_clear(0, 128);
  random_traffic(1500, 128, 2, 3);
  check_faults("tcm");
endtask
