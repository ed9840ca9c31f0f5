// Test sequences, included in lsu_tb

localparam logic [31:0] CACHE_BASE = 32'h8000_0000;

function automatic logic [31:0] line_addr(int unsigned tag_index, int unsigned set, int unsigned dw = 0);
  return CACHE_BASE + 32'(tag_index) * 32'd2048 + 32'(set) * 32'd32 + 32'(dw) * 32'd8;
endfunction

// the line that the model holds in a way of a set
function automatic logic [31:0] line_in_way(int unsigned set, int unsigned way);
  return {model.way_line[set][way][26:0], 5'b00000};
endfunction

function automatic logic [31:0] tcm_addr(int unsigned dw);
  return TCM_BASE + 32'(dw % 512) * 32'd8;
endfunction

task automatic sequence_start(string name);
  note($sformatf("SEQUENCE %s", name));
endtask

// AXI memory as fast as it gets, or slow and choppy
task automatic axi_fast();
  axi_ar_ready_pct = 100;
  axi_aw_ready_pct = 100;
  axi_w_ready_pct = 100;
  axi_r_gap_pct = 0;
  axi_r_latency_max = 0;
  axi_b_latency_max = 0;
endtask

task automatic axi_random();
  axi_ar_ready_pct = 20 + rng.below(81);
  axi_aw_ready_pct = 20 + rng.below(81);
  axi_w_ready_pct = 20 + rng.below(81);
  axi_r_gap_pct = rng.below(60);
  axi_r_latency_max = rng.below(24);
  axi_b_latency_max = rng.below(24);
  note($sformatf("AXI ready %0d/%0d/%0d%%, R gaps %0d%%, R latency up to %0d, B latency up to %0d",
                 axi_ar_ready_pct, axi_aw_ready_pct, axi_w_ready_pct, axi_r_gap_pct, axi_r_latency_max,
                 axi_b_latency_max));
endtask

// fault outputs against the model's events, at a quiet point
task automatic check_faults(string where);
  if (model.fills.size() != 0)
    fail($sformatf("%s: AXI fill of %h used by no request", where, model.fills[0].addr));
  if (lockstep_rises != 0 && first_corrupt_cycle >= 0 && lockstep_rise_cycle != first_corrupt_cycle + 5)
    fail($sformatf("%s: fault_lockstep rose at cycle %0d, expected %0d (edge t+4)", where, lockstep_rise_cycle,
                   first_corrupt_cycle + 5));
  if (exact_events && correctable_cycles != model.correctable_events)
    fail($sformatf("%s: fault_correctable high for %0d cycles, expected %0d events", where, correctable_cycles,
                   model.correctable_events));
  if ((model.uncorrectable_events != 0) != (uncorrectable_rises != 0))
    fail($sformatf("%s: fault_uncorrectable %s, model has %0d uncorrectable events", where,
                   uncorrectable_rises != 0 ? "raised" : "not raised", model.uncorrectable_events));
  if (model.mismatched != (lockstep_rises != 0))
    fail($sformatf("%s: fault_lockstep %s, model mismatch %b", where, lockstep_rises != 0 ? "raised" : "not raised",
                   model.mismatched));
endtask

// TCM words must be written whole before they are read
task automatic tcm_clear(int unsigned first, int unsigned count, int unsigned gap = 0);
  for (int unsigned i = 0; i < count; i++)
    issue(store(tcm_addr(first + i), rng.next64(), 8'hFF, gap));
endtask

function automatic logic [7:0] random_be(bit for_store);
  case (rng.below(6))
    0: return 8'h01 << rng.below(8);
    1: return 8'h03 << (2 * rng.below(4));
    2: return 8'h0F << (4 * rng.below(2));
    3: return for_store ? 8'hFF : 8'(rng.below(255) + 1);
    default: return 8'hFF;
  endcase
endfunction

//--------------------------------------------------------------------------------------------------
// resets

task automatic reset_both(int unsigned clk_length = 12);
  #(period_ns * 0.3);
  rst_n = 1'b0;
  prst_n = 1'b0;
  model.clk_reset();
  lockstep_cycles = 0;
  first_corrupt_cycle = -1;
  clk_cycles(clk_length);
  rst_seen = 1;
  #(period_ns * 0.37);
  rst_n = 1'b1;
  prst_n = 1'b1;
  clear_fault_counts();
  wait_ready();
endtask

task automatic reset_clk(int unsigned clk_length = 12);
  #(period_ns * 0.3);
  rst_n = 1'b0;
  model.clk_reset();
  lockstep_cycles = 0;
  first_corrupt_cycle = -1;
  clk_cycles(clk_length);
  #(period_ns * 0.37);
  rst_n = 1'b1;
  clear_fault_counts();
endtask

task automatic clear_fault_counts();
  correctable_cycles = 0;
  uncorrectable_rises = 0;
  lockstep_rises = 0;
  model.correctable_events = 0;
  model.uncorrectable_events = 0;
endtask

task automatic wait_ready();
  longint start;
  start = cycle;
  while (m_req_ready !== 1'b1) begin
    @(posedge clk);
    if (cycle - start > 2000) begin
      fail("m_req_ready did not rise after reset");
      return;
    end
  end
endtask

//--------------------------------------------------------------------------------------------------
// workload: sustained load hits, then loads with stores mixed in

task automatic measure_start();
  measured_responses = 0;
  measuring = 1;
endtask

function automatic real measure_gbps();
  if (measured_responses < 2)
    return 0.0;
  return 8.0 * real'(measured_responses - 1) / (measure_last - measure_first);
endfunction

task automatic test_workload();
  int unsigned reads_before;
  int unsigned lines;
  real gbps;
  axi_fast();
  axi_b_latency_max = 2;

  sequence_start("warm_up");
  lines = 128;
  for (int unsigned i = 0; i < lines; i++)
    issue(load(line_addr(i / 64, i % 64)));
  wait_quiet();

  sequence_start("load_hit_stream");
  reads_before = axi_reads;
  measure_start();
  for (int unsigned i = 0; i < 3000; i++)
    issue(load(line_addr((i / 4) % 2, (i / 8) % 64, i % 4)));
  wait_quiet();
  measuring = 0;
  if (axi_reads != reads_before)
    fail($sformatf("the load hit stream caused %0d fills", axi_reads - reads_before));
  gbps = measure_gbps();
  $display("FIGURE load_gbps %.4f", gbps);
  note($sformatf("%0d load hits from %.1f ns to %.1f ns", measured_responses, measure_first, measure_last));

  sequence_start("mixed_loads_and_stores");
  reads_before = axi_reads;
  measure_start();
  for (int unsigned i = 0; i < 3000; i++) begin
    logic [31:0] addr;
    addr = line_addr((i / 4) % 2, (i / 8) % 64, i % 4);
    if (i % 4 == 3)
      issue(store(addr ^ 32'h0000_0800, rng.next64(), i % 8 == 3 ? 8'hFF : 8'h0F << (4 * ((i / 8) % 2))));
    else
      issue(load(addr));
  end
  wait_quiet();
  measuring = 0;
  if (axi_reads != reads_before)
    fail($sformatf("the mixed stream caused %0d fills", axi_reads - reads_before));
  gbps = measure_gbps();
  $display("FIGURE mixed_load_gbps %.4f", gbps);
  note($sformatf("%0d loads among stores from %.1f ns to %.1f ns", measured_responses, measure_first, measure_last));
  check_faults("workload");
endtask

//--------------------------------------------------------------------------------------------------
// random traffic with forwarding, misses and fills

task automatic random_traffic(int unsigned count, int unsigned tcm_words, int unsigned sets, int unsigned tags);
  logic [31:0] recent[$];
  for (int unsigned i = 0; i < count; i++) begin
    logic [31:0] addr;
    bit we;
    int unsigned kind;
    kind = rng.below(100);
    if (recent.size() != 0 && rng.chance(35))
      addr = recent[rng.below(recent.size())];
    else if (tcm_words != 0 && kind < 20)
      addr = tcm_addr(rng.below(tcm_words));
    else
      addr = line_addr(rng.below(tags), rng.below(sets), rng.below(4));
    we = rng.chance(40);
    if (we)
      issue(store(addr, rng.next64(), random_be(1), rng.chance(75) ? 0 : rng.below(4)));
    else
      issue(load(addr, rng.chance(75) ? 0 : rng.below(4), random_be(0)));
    recent.push_back(addr);
    if (recent.size() > 6)
      void'(recent.pop_front());
    if (req_queue.size() > 64)
      wait (req_queue.size() < 16);
  end
  wait_quiet();
endtask

// R7: a store, loads, and a second store to one doubleword, with idle cycles in every gap
task automatic store_forward_gaps();
  sequence_start("store_forward_gaps");
  for (int unsigned between = 0; between < 4; between++)
    for (int unsigned gap = 0; gap < 7; gap++) begin
      logic [31:0] addr;
      addr = line_addr(1, 40 + between, gap % 4);
      issue(load(addr));
      issue(store(addr, rng.next64(), 8'hFF, 2));
      for (int unsigned i = 0; i < between; i++)
        issue(load(line_addr(1, 44 + i, i), i == 0 ? gap : 0));
      issue(store(addr, rng.next64(), 8'h01 << (gap % 8), between == 0 ? gap : 0));
      issue(load(addr));
      issue(load(addr, gap));
      issue(store(tcm_addr(between * 8 + gap), rng.next64(), 8'hFF));
      for (int unsigned i = 0; i < between; i++)
        issue(load(line_addr(1, 44 + i, i), i == 0 ? gap : 0));
      issue(store(tcm_addr(between * 8 + gap), rng.next64(), 8'h10 << (gap % 4), between == 0 ? gap : 0));
      issue(load(tcm_addr(between * 8 + gap)));
      wait_quiet(4);
    end
endtask

// Replacement in every set. Four fills take ways 0 to 3, then each round hits a chosen way and
// misses in the same set on the next cycle, so the miss reads the tree through the bypass of the
// hit's update. The model predicts each victim, and the final loads show which lines were refetched.
task automatic replacement_every_set();
  int unsigned choices;
  sequence_start("replacement_every_set");
  choices = model.tree_victims;
  for (int unsigned set = 0; set < 64; set++) begin
    if (!model.set_known[set])
      fail($sformatf("replacement_every_set: set %0d is not followed by the model", set));
    for (int unsigned t = 0; t < 4; t++)
      issue(load(line_addr(24 + t, set, t)));
    wait_quiet(2);
    for (int unsigned round = 0; round < 4; round++) begin
      int unsigned way;
      way = (set + round * (1 + set / 16) + rng.below(2)) % 4;
      issue(load(line_in_way(set, way) + 8 * rng.below(4)));
      issue(load(line_addr(28 + round, set, round)));
      wait_quiet(2);
    end
    for (int unsigned t = 0; t < 8; t++)
      issue(load(line_addr(24 + t, set, t % 4), t % 2));
    wait_quiet(2);
  end
  if (model.tree_victims - choices < 64 * 4)
    fail($sformatf("replacement_every_set: %0d victims taken from the tree, expected at least %0d",
                   model.tree_victims - choices, 64 * 4));
  check_faults("replacement_every_set");
endtask

task automatic test_random();
  axi_random();
  replacement_every_set();
  sequence_start("tcm_clear");
  tcm_clear(0, 64);
  wait_quiet();
  store_forward_gaps();
  sequence_start("random_traffic");
  random_traffic(2500, 64, 4, 7);
  sequence_start("random_wide");
  random_traffic(1500, 64, 64, 3);
  check_faults("random");
endtask

//--------------------------------------------------------------------------------------------------
// lockstep mismatches

// R1: a mismatch on a store while other stores are held, then misses and more stores
task automatic mismatch_with_held_stores(int unsigned field);
  lsu_req bad;
  logic [31:0] later[$];
  sequence_start($sformatf("mismatch_with_held_stores field %0d", field));
  tcm_clear(100, 8);
  for (int unsigned i = 0; i < 4; i++)
    issue(load(line_addr(2, 8 + i)));
  wait_quiet();
  clear_fault_counts();

  // stores held, then the bad one, all back to back
  for (int unsigned i = 0; i < 4; i++)
    issue(store(line_addr(2, 8 + i), rng.next64(), 8'hFF));
  issue(store(tcm_addr(100), rng.next64(), 8'hFF));
  bad = store(line_addr(2, 12), rng.next64(), 8'hF0);
  bad.corrupt = field;
  issue(bad);

  // loads that miss, stores that must never be written, and loads of them
  for (int unsigned i = 0; i < 6; i++) begin
    issue(load(line_addr(3 + i, 20 + i)));
    issue(store(line_addr(2, 13 + i), rng.next64(), 8'hFF));
    issue(store(tcm_addr(101 + i), rng.next64(), 8'h0F));
    later.push_back(line_addr(2, 13 + i));
  end
  foreach (later[i])
    issue(load(later[i], 6));
  for (int unsigned i = 0; i < 6; i++)
    issue(load(tcm_addr(101 + i)));
  wait_quiet();
  check_faults("mismatch_with_held_stores");
endtask

// case 3: a mismatch while a checked store's write-through waits for awready or wready
task automatic mismatch_during_write_through(bit stall_w);
  lsu_req bad;
  longint start;
  sequence_start($sformatf("mismatch_during_write_through %s", stall_w ? "wready" : "awready"));
  issue(load(line_addr(4, 30)));
  wait_quiet();
  clear_fault_counts();
  if (stall_w)
    axi_w_ready_pct = 0;
  else
    axi_aw_ready_pct = 0;
  issue(store(line_addr(4, 30), rng.next64(), 8'h3C));
  start = cycle;
  while (!(stall_w ? axi_wvalid : axi_awvalid) && cycle - start < 200)
    @(posedge clk);
  if (!(stall_w ? axi_wvalid : axi_awvalid))
    fail("the write-through never started");
  clk_cycles(3);
  bad = load(line_addr(4, 31));
  bad.corrupt = 1;
  issue(bad);
  issue(store(line_addr(4, 30, 1), rng.next64(), 8'hFF));
  issue(store(line_addr(4, 30, 2), rng.next64(), 8'hFF));
  clk_cycles(40);
  axi_fast();
  issue(load(line_addr(5, 33)));
  issue(load(line_addr(4, 30, 1)));
  issue(load(line_addr(4, 30, 2)));
  wait_quiet();
  if (axi_writes != axi_writes_done)
    fail("the write-through open at the mismatch did not complete");
  check_faults("mismatch_during_write_through");
endtask

// no write-through may start once a mismatch has been seen
bit prev_awvalid_seen;
always @(posedge clk) begin
  if (rst_n && model.mismatched && axi_awvalid === 1'b1 && !prev_awvalid_seen && cycle > mismatch_window_end)
    fail($sformatf("AXI write-through to %h started after the lockstep mismatch", axi_awaddr));
  prev_awvalid_seen = rst_n && axi_awvalid === 1'b1;
end

task automatic test_lockstep();
  axi_random();
  for (int unsigned field = 1; field <= 4; field++) begin
    mismatch_with_held_stores(field);
    reset_both();
  end
  axi_fast();
  mismatch_during_write_through(0);
  reset_both();
  mismatch_during_write_through(1);
endtask

//--------------------------------------------------------------------------------------------------
// AXI errors: each beat of a fill, and B

// R6: error on each beat position of a fill into a full set
task automatic fill_error_each_beat();
  sequence_start("fill_error_each_beat");
  for (int unsigned beat = 0; beat < 4; beat++)
    for (int unsigned kind = 2; kind <= 3; kind++) begin
      axi_error_plan plan;
      int unsigned set;
      set = 48 + beat * 2 + kind - 2;
      for (int unsigned t = 0; t < 4; t++)
        issue(load(line_addr(8 + t, set)));
      wait_quiet();
      plan.number = axi_reads;
      plan.beat = beat;
      plan.resp = 2'(kind);
      axi_read_errors.push_back(plan);
      issue(load(line_addr(12, set, (beat + kind) % 4)));
      wait_quiet();
      for (int unsigned t = 0; t < 4; t++)
        issue(load(line_addr(8 + t, set, 1)));
      issue(load(line_addr(12, set, 2)));
      wait_quiet();
    end
endtask

task automatic test_axi_errors();
  axi_random();
  clear_counters();
  fill_error_each_beat();
  write_error_and_rlast();
  check_faults("axi_errors");
endtask

//--------------------------------------------------------------------------------------------------

`include "lsu_tb_tests_ecc.svh"
`include "lsu_tb_tests_apb.svh"
`include "lsu_tb_tests_reset.svh"
`include "lsu_tb_tests_cases.svh"

task automatic run_test();
  if (test_name == "reset" || test_name == "reset_cdc") begin
    rst_n = 1'b0;
    prst_n = 1'b0;
    clk_cycles(2);
    rst_seen = 1;
    fork
      pulse_rst_n(RST_MIN_CLK);
      pulse_prst_n(PRST_MIN_PCLK);
    join
    wait_ready();
  end else begin
    reset_both();
  end
  case (test_name)
    "workload": test_workload();
    "random": test_random();
    "lockstep": test_lockstep();
    "axi_errors": test_axi_errors();
    "ecc": test_ecc();
    "tcm": test_tcm();
    "apb": test_apb();
    "bgcheck": test_bgcheck();
    "reset": test_reset();
    "cases": test_cases();
    "reset_cdc": test_reset_cdc();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
  wait_quiet();
  check_faults("end of run");
endtask
