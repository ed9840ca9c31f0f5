// Directed tests from the counterexamples of the held-store and pipeline models, numbered as in
// the specification's list

// 1: a store written through only must not leave before an older held store to the same byte
task automatic case_free_order();
  logic [31:0] a;
  sequence_start("case_01_free_order");
  a = line_addr(40, 5);
  issue(load(a));
  wait_quiet();
  inject(TARGET_DATA, 1, 4, 5);
  issue(store(a, rng.next64(), 8'hF0));
  wait_quiet();
  issue(store(a, rng.next64(), 8'h01));
  issue(store(a, rng.next64(), 8'h10));
  issue(store(a, rng.next64(), 8'h01));
  for (int unsigned i = 0; i < 10; i++)
    issue(load(line_addr(40, 6, i % 4)));
  issue(load(a));
  issue(load(a, 4));
  wait_quiet();
endtask

// 2: a load cancelled into the replay queue at the edge that frees an older store's entry
task automatic case_age_at_free();
  sequence_start("case_02_age_at_free");
  for (int unsigned b_wait = 0; b_wait < 6; b_wait++)
    for (int unsigned gap = 0; gap < 5; gap++) begin
      logic [31:0] a;
      a = line_addr(41 + gap, 7 + b_wait, gap % 4);
      axi_b_latency_max = b_wait;
      issue(store(a, 64'h0, 8'h01));
      issue(load(a, 1));
      issue(load(a, gap));
      issue(store(a, 64'h1, 8'h01));
      issue(load(a));
      wait_quiet(2);
    end
  axi_b_latency_max = 0;
endtask

// 3: a store's started write-through completes after a mismatch, and nothing else is written
task automatic case_drain_after_mismatch();
  lsu_req bad;
  logic [31:0] a;
  sequence_start("case_03_drain_after_mismatch");
  fresh_start();
  a = line_addr(42, 9);
  issue(load(a));
  wait_quiet();
  axi_b_latency_max = 8;
  issue(store(a, rng.next64(), 8'h04));
  for (int unsigned i = 0; i < 6; i++)
    issue(load(line_addr(42, 10, i % 4)));
  bad = load(line_addr(42, 10));
  bad.corrupt = 4;
  issue(bad);
  issue(load(line_addr(43, 11)));
  issue(store(line_addr(42, 10), rng.next64(), 8'hFF));
  issue(load(a));
  wait_quiet();
  if (axi_writes != axi_writes_done)
    fail("case_03: write-through open after the mismatch did not complete");
  check_faults("case_03_drain_after_mismatch");
  axi_b_latency_max = 0;
  fresh_start();
endtask

// 4: a failing TCM store keeps forwarding its byte while held; later loads get m_rsp_err
task automatic case_failing_tcm_store();
  logic [31:0] a;
  sequence_start("case_04_failing_tcm_store");
  a = tcm_addr(320);
  issue(store(a, rng.next64(), 8'hFF));
  wait_quiet();
  inject(TARGET_TCM, 1, 6, 7);
  issue(store(a, rng.next64(), 8'h0F));
  wait_quiet();
  issue(store(a, rng.next64(), 8'h04));
  issue(load(a, 0, 8'h04));
  issue(load(a, 16, 8'h04));
  issue(load(a, 0, 8'hF0));
  wait_quiet();
  expect_counters("case_04_failing_tcm_store");
  fresh_start();
endtask

// 5: the victim's tag upset by the invalidating write, with background reads between the beats
task automatic case_tag_upset_in_fill();
  int unsigned reads;
  logic [31:0] a;
  sequence_start("case_05_tag_upset_in_fill");
  a = line_addr(44, 12, 1);
  exact_events = 0;
  bg_enable(0);
  inject(TARGET_TAG, 1, 3, 8);
  axi_r_gap_pct = 70;
  axi_next_fill_wait = 30;
  issue(load(a));
  wait_quiet();
  axi_r_gap_pct = 0;
  bg_disable();
  reads = axi_reads;
  issue(load(a));
  issue(load(a + 8));
  wait_quiet();
  if (axi_reads != reads)
    fail("case_05: the line filled during a tag upset does not hit");
  exact_events = 1;
  fresh_start();
endtask

// 6 (R1) and 7: mismatches on a load after a byte store, and on a store whose older
// neighbour's write-through has started
task automatic case_mismatch_sequences();
  lsu_req bad;
  logic [31:0] a;
  int unsigned writes;
  bit reached;
  sequence_start("case_06_mismatch_on_load");
  fresh_start();
  a = line_addr(45, 13);
  issue(load(a));
  wait_quiet();
  issue(store(a, rng.next64(), 8'h02));
  bad = load(a);
  bad.corrupt = 2;
  issue(bad);
  issue(load(line_addr(46, 14)));
  for (int unsigned i = 0; i < 4; i++)
    issue(store(line_addr(45, 15, i), rng.next64(), 8'h01 << i));
  for (int unsigned i = 0; i < 4; i++)
    issue(load(line_addr(45, 15, i), 4));
  wait_quiet();
  check_faults("case_06_mismatch_on_load");

  // the first store's write-through must have started when the second one mismatches, so the
  // gap between them is swept until it has
  sequence_start("case_07_started_write_through");
  reached = 0;
  for (int unsigned gap = 0; gap < 6; gap++) begin
    int unsigned starts;
    fresh_start();
    a = line_addr(47, 16 + gap);
    axi_aw_ready_pct = 0;
    axi_w_ready_pct = 0;
    writes = axi_writes;
    starts = axi_aw_starts;
    issue(store(a, rng.next64(), 8'h01));
    bad = store(a, rng.next64(), 8'h02, gap);
    bad.corrupt = 4;
    issue(bad);
    clk_cycles(30);
    starts = axi_aw_starts - starts;
    axi_fast();
    issue(load(a));
    issue(load(line_addr(48, 17 + gap)));
    wait_quiet();
    if (starts > 1 || axi_writes - writes != starts)
      fail($sformatf("case_07 gap %0d: %0d write-throughs started, %0d completed, expected the first store's only",
                     gap, starts, axi_writes - writes));
    if (starts == 1)
      reached = 1;
    check_faults("case_07_started_write_through");
  end
  if (!reached)
    fail("case_07: no gap left the first store's write-through started at the mismatch");
  fresh_start();
endtask

// 8: no fill before the B of an older store, with the slave slow on AW, W and B
task automatic case_fill_order();
  logic [31:0] a;
  sequence_start("case_08_fill_order");
  a = line_addr(49, 18, 2);
  axi_aw_ready_pct = 20;
  axi_w_ready_pct = 20;
  axi_b_latency_max = 12;
  for (int unsigned round = 0; round < 4; round++) begin
    issue(store(a + 2048 * round, rng.next64(), 8'h08));
    issue(load(a + 2048 * round));
    issue(load(a + 2048 * round, 3));
  end
  wait_quiet();
  axi_fast();
endtask

// 9: an uncorrectable tag in an invalid way, then a byte store to the cached line
task automatic case_tag_error_store();
  axi_error_plan plan;
  int unsigned reads;
  logic [31:0] a;
  sequence_start("case_09_tag_error_store");
  a = line_addr(50, 19);
  issue(load(a));
  wait_quiet();
  inject(TARGET_TAG, 1, 10, 11);
  plan.number = axi_reads;
  plan.beat = 3;
  plan.resp = 2'b10;
  axi_read_errors.push_back(plan);
  issue(load(line_addr(51, 19)));
  wait_quiet();
  reads = axi_reads;
  issue(store(a, rng.next64(), 8'h40));
  wait_quiet();
  issue(load(a));
  wait_quiet();
  if (axi_reads != reads)
    fail("case_09: the store or load after the tag repair caused a fill");
  check_faults("case_09_tag_error_store");
  expect_counters("case_09_tag_error_store");
endtask

// 11: SLVERR on all beats of a fill
task automatic case_fill_all_beats();
  sequence_start("case_11_fill_all_beats");
  for (int unsigned beat = 0; beat < 4; beat++) begin
    axi_error_plan plan;
    plan.number = axi_reads;
    plan.beat = beat;
    plan.resp = 2'b10;
    axi_read_errors.push_back(plan);
  end
  issue(load(line_addr(52, 20, 3)));
  wait_quiet();
  issue(load(line_addr(52, 20, 0)));
  issue(load(line_addr(52, 20, 3)));
  wait_quiet();
  expect_counters("case_11_fill_all_beats");
endtask

// 12: words covered by held stores are not judged, in the cache
task automatic case_covered_words();
  int unsigned reads;
  logic [31:0] a;
  sequence_start("case_12_covered_words");
  a = line_addr(53, 21, 1);
  inject(TARGET_DATA, 1, 0, 1);
  issue(load(a));
  wait_quiet();
  issue(store(a, rng.next64(), 8'h0F));
  issue(store(a, rng.next64(), 8'h02));
  issue(load(a, 0, 8'h0F));
  wait_quiet();
  reads = axi_reads;
  issue(load(a));
  wait_quiet();
  if (axi_reads != reads)
    fail("case_12: a word rewritten whole by stores still caused a refill");
  check_faults("case_12_covered_words");
  expect_counters("case_12_covered_words");
endtask

// 15: a tag write-back pending while a fill takes the way
task automatic case_stale_tag_write_back();
  sequence_start("case_15_stale_tag_write_back");
  exact_events = 0;
  for (int unsigned t = 0; t < 4; t++)
    issue(load(line_addr(54 + t, 22)));
  wait_quiet();
  bg_enable(0);
  for (int unsigned round = 0; round < 6; round++) begin
    axi_next_fill_wait = 4 * round;
    issue(load(line_addr(58 + round, 22)));
    issue(load(line_addr(54 + round % 4, 22), round % 3));
    wait_quiet(round);
  end
  bg_disable();
  for (int unsigned t = 0; t < 10; t++)
    issue(load(line_addr(54 + t, 22)));
  wait_quiet();
  exact_events = 1;
  clear_fault_counts();
endtask

// 16 to 19: forwarding and replay at every distance
task automatic case_forwarding_distances();
  sequence_start("case_16_to_19_forwarding");
  for (int unsigned gap = 0; gap < 6; gap++) begin
    logic [31:0] a;
    a = line_addr(60, 23 + gap, gap % 4);
    issue(load(a));
    wait_quiet(2);
    issue(store(a, rng.next64(), 8'h01));
    issue(load(a, gap));
    issue(store(a, rng.next64(), 8'h01));
    issue(store(a, rng.next64(), 8'h02, gap));
    issue(load(a));
    issue(load(line_addr(61, 23 + gap)));
    issue(store(line_addr(61, 23 + gap), rng.next64(), 8'h01));
    issue(load(line_addr(62, 23 + gap)));
    issue(load(line_addr(62, 23 + gap), gap % 4));
    wait_quiet(2);
  end
endtask

task automatic test_cases();
  axi_fast();
  clear_counters();
  clear_fault_counts();
  tcm_clear(300, 32);
  wait_quiet();
  case_free_order();
  case_age_at_free();
  case_forwarding_distances();
  case_fill_order();
  case_fill_all_beats();
  case_covered_words();
  case_tag_error_store();
  case_stale_tag_write_back();
  case_failing_tcm_store();
  case_tag_upset_in_fill();
  case_drain_after_mismatch();
  case_mismatch_sequences();
  axi_random();
  case_age_at_free();
  case_forwarding_distances();
endtask
