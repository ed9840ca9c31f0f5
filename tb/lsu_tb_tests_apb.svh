// APB register tests, write-through errors and the background checker

task automatic expect_wait(int unsigned at_most, string where);
  if (apb_last_wait > at_most)
    fail($sformatf("%s: pready after %0d wait states, at most %0d", where, apb_last_wait, at_most));
endtask

task automatic apb_registers();
  logic [31:0] data;
  logic [11:0] unmapped[6] = '{12'h01C, 12'h044, 12'h048, 12'h100, 12'h800, 12'hFFC};
  sequence_start("apb_registers");

  // pclk-side registers answer with no wait state
  apb_read(REG_PARAM, data);
  expect_wait(0, "PARAM");
  if (data[3:0] < 6 || data[3:0] > 12)
    fail($sformatf("PARAM.STORE_ENTRIES %0d outside 6 to 12", data[3:0]));
  if (data[31:12] != TCM_BASE[31:12] || data[11:4] != 8'h00)
    fail($sformatf("PARAM reads %h, expected TCM_BASE %h in bits 31:12 and zero reserved bits", data, TCM_BASE));
  apb_write(REG_PARAM, 32'hFFFF_FFFF);
  apb_expect(REG_PARAM, data, 32'hFFFF_FFFF, "PARAM after a write");
  apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  expect_wait(0, "IRQ_ENABLE write");
  apb_expect(REG_IRQ_ENABLE, 32'h0000_01FF, 32'hFFFF_FFFF, "IRQ_ENABLE");
  expect_wait(0, "IRQ_ENABLE read");
  apb_write(REG_IRQ_ENABLE, 32'h0000_0A5);
  apb_expect(REG_IRQ_ENABLE, 32'h0000_00A5, 32'hFFFF_FFFF, "IRQ_ENABLE");
  apb_write(REG_IRQ_ENABLE, 32'h0);

  // clk-side registers take at most 12 wait states
  apb_write(REG_BG_CONTROL, 32'hABCD_FFFE);
  expect_wait(12, "BG_CONTROL write");
  apb_expect(REG_BG_CONTROL, 32'hABCD_0000, 32'hFFFF_FFFF, "BG_CONTROL reserved bits");
  expect_wait(12, "BG_CONTROL read");
  apb_write(REG_BG_CONTROL, 32'h0);
  apb_write(REG_INJECT, inject_value(TARGET_DATA, 1, 7, 9) | 32'h7F80_8070);
  apb_expect(REG_INJECT, 32'h8000_0000 | inject_value(TARGET_DATA, 1, 7, 9), 32'hFFFF_FFFF, "INJECT armed");
  apb_expect(REG_STATUS, 32'h100, 32'h100, "STATUS.INJECT_PENDING");
  apb_write(REG_INJECT, 32'h0);
  apb_expect(REG_INJECT, 32'h0, 32'h8000_0000, "INJECT disarmed");
  apb_expect(REG_STATUS, 32'h0, 32'h100, "STATUS.INJECT_PENDING after disarm");
  apb_write(REG_INJECT, 32'h6);
  apb_expect(REG_INJECT, 32'h0, 32'h8000_0000, "INJECT target 6");
  apb_write(REG_INJECT, 32'h0);
  apb_expect(REG_ERROR_ADDRESS, 32'h0, 32'hFFFF_FFFF, "ERROR_ADDRESS after reset");
  apb_expect(REG_ERROR_INFO, 32'h0, 32'hFFFF_FFFF, "ERROR_INFO after reset");
  apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
  for (logic [11:0] offset = 12'h020; offset <= 12'h040; offset += 12'h004)
    apb_expect(offset, 32'h0, 32'hFFFF_FFFF, "counter after reset");

  // unmapped offsets fail at once
  foreach (unmapped[i]) begin
    apb_read(unmapped[i], data, 1);
    expect_wait(0, "unmapped read");
    apb_write(unmapped[i], 32'h1234_5678, 1);
    expect_wait(0, "unmapped write");
  end

  // byte offset bits 1:0 are ignored
  apb_write(REG_IRQ_ENABLE | 12'h3, 32'h0000_0011);
  apb_expect(REG_IRQ_ENABLE | 12'h1, 32'h0000_0011, 32'hFFFF_FFFF, "IRQ_ENABLE through offset bits 1:0");
  apb_write(REG_IRQ_ENABLE, 32'h0);
endtask

// STATUS bits, irq and the counters, from events on the ports
task automatic apb_status_irq();
  axi_error_plan plan;
  logic [31:0] line;
  sequence_start("apb_status_irq");
  line = line_addr(11, 50);
  issue(load(line));
  wait_quiet();

  // write-through error: STATUS.WRITE_ERROR and irq when enabled
  apb_write(REG_IRQ_ENABLE, 32'h0000_0010);
  plan.number = axi_writes;
  plan.beat = 0;
  plan.resp = 2'b10;
  axi_write_errors.push_back(plan);
  issue(store(line, rng.next64(), 8'hFF));
  wait_quiet();
  apb_expect(REG_STATUS, 32'h10, 32'h1FF, "STATUS after a write error");
  wait_irq(1, "write error");
  apb_write(REG_STATUS, 32'h0000_00EF);
  apb_expect(REG_STATUS, 32'h10, 32'h1FF, "STATUS.WRITE_ERROR kept by a write of 0 to it");
  apb_write(REG_STATUS, 32'h0000_0010);
  wait_irq(0, "write error cleared");
  apb_expect(REG_STATUS, 32'h0, 32'h1FF, "STATUS cleared");
  plan.number = axi_writes;
  plan.resp = 2'b11;
  axi_write_errors.push_back(plan);
  issue(store(line + 8, rng.next64(), 8'h0F));
  wait_quiet();
  expect_counters("write errors");
  apb_write(REG_STATUS, 32'h0000_0010);

  // fill error: STATUS.FILL_ERROR, irq only when its enable is set
  plan.number = axi_reads;
  plan.beat = 0;
  plan.resp = 2'b11;
  axi_read_errors.push_back(plan);
  issue(load(line_addr(12, 50)));
  wait_quiet();
  apb_expect(REG_STATUS, 32'h20, 32'h1FF, "STATUS after a fill error");
  if (irq !== 1'b0)
    fail("irq high for a STATUS bit that is not enabled");
  apb_write(REG_IRQ_ENABLE, 32'h0000_0020);
  wait_irq(1, "fill error enabled");
  apb_write(REG_IRQ_ENABLE, 32'h0);
  wait_irq(0, "fill error disabled");
  apb_write(REG_STATUS, 32'h0000_0020);
  expect_counters("fill error");

  // corrected, recovered, capture and inject pending, each onto irq
  apb_write(REG_IRQ_ENABLE, 32'h0000_0100);
  inject(TARGET_DATA, 0, 1);
  wait_irq(1, "inject pending");
  apb_expect(REG_STATUS, 32'h100, 32'h1FF, "STATUS.INJECT_PENDING");
  issue(store(line + 24, rng.next64(), 8'hFF));
  wait_quiet();
  wait_irq(0, "inject used");
  apb_write(REG_IRQ_ENABLE, 32'h0000_0081);
  issue(load(line + 24));
  wait_quiet();
  apb_expect(REG_STATUS, 32'h81, 32'h1FF, "STATUS after a corrected load");
  wait_irq(1, "corrected");
  apb_write(REG_STATUS, 32'h0000_0001);
  apb_expect(REG_STATUS, 32'h80, 32'h1FF, "STATUS.CAPTURE stays until ERROR_INFO is written");
  release_capture();
  wait_irq(0, "capture released");
  apb_expect(REG_STATUS, 32'h0, 32'h1FF, "STATUS after the capture is released");

  // the capture keeps the first event until released
  issue(load(line + 24));
  wait_quiet();
  inject(TARGET_DATA, 1, 1, 2);
  issue(store(line + 16, rng.next64(), 8'hF0));
  wait_quiet();
  issue(load(line + 16));
  wait_quiet();
  expect_capture(line + 24, SOURCE_CACHE, 0, "first of two events");
  release_capture();
  apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS.CORRECTED and RECOVERED");
  apb_write(REG_IRQ_ENABLE, 32'h0000_0002);
  wait_irq(1, "recovered");
  apb_write(REG_STATUS, 32'h0000_0003);
  wait_irq(0, "recovered cleared");
  expect_counters("corrected and recovered");

  // counters clear on a write
  apb_write(REG_CORRECTED_COUNT, 32'hFFFF_FFFF);
  apb_expect(REG_CORRECTED_COUNT, 32'h0, 32'hFFFF_FFFF, "CORRECTED_COUNT after a write");
  model.corrected_count = 0;
  apb_write(REG_FILL_ERROR_COUNT, 32'h0);
  model.fill_error_count = 0;
  expect_counters("after clearing");
  apb_write(REG_IRQ_ENABLE, 32'h0);
  check_faults("apb_status_irq");
endtask

// STATUS.UNCORRECTABLE and LOCKSTEP copy the fault outputs, the lockstep counter counts cycles
task automatic apb_fault_copies();
  lsu_req bad;
  sequence_start("apb_fault_copies");
  fresh_start();
  apb_write(REG_IRQ_ENABLE, 32'h0000_0008);
  bad = load(line_addr(11, 51));
  bad.corrupt = 5;
  issue(bad);
  bad = store(line_addr(11, 51), rng.next64(), 8'hFF);
  bad.corrupt = 3;
  issue(bad);
  wait_quiet();
  if (lockstep_rise_cycle != first_corrupt_cycle + 5)
    fail($sformatf("fault_lockstep rose at cycle %0d, expected %0d (edge t+4)", lockstep_rise_cycle,
                   first_corrupt_cycle + 5));
  apb_expect(REG_STATUS, 32'h8, 32'h1FF, "STATUS.LOCKSTEP");
  wait_irq(1, "lockstep");
  apb_write(REG_STATUS, 32'h0000_01FF);
  apb_expect(REG_STATUS, 32'h8, 32'h8, "STATUS.LOCKSTEP is read-only");
  expect_counters("lockstep");
  check_faults("apb_fault_copies");
  apb_write(REG_IRQ_ENABLE, 32'h0);
  fresh_start();
  wait_irq(0, "lockstep after rst_n");
endtask

task automatic test_apb();
  apb_registers();
  axi_random();
  apb_status_irq();
  apb_fault_copies();
endtask

//--------------------------------------------------------------------------------------------------
// AXI errors on B and on RLAST

task automatic write_error_and_rlast();
  axi_error_plan plan;
  sequence_start("write_error_b");
  for (int unsigned i = 0; i < 4; i++) begin
    plan.number = axi_writes + 2 * i;
    plan.beat = 0;
    plan.resp = i % 2 ? 2'b11 : 2'b10;
    axi_write_errors.push_back(plan);
  end
  for (int unsigned i = 0; i < 12; i++)
    issue(store(line_addr(13, 52, i % 4), rng.next64(), 8'h01 << (i % 8)));
  issue(load(line_addr(13, 52)));
  wait_quiet();
  apb_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.WRITE_ERROR");

  sequence_start("fill_rlast_wrong");
  for (int unsigned beat = 0; beat < 4; beat++) begin
    plan.number = axi_reads;
    plan.beat = beat;
    axi_rlast_errors.push_back(plan);
    issue(load(line_addr(14, 53 + beat, beat % 4)));
    wait_quiet();
    issue(load(line_addr(14, 53 + beat, 1)));
    wait_quiet();
  end
  expect_counters("write_error_and_rlast");
endtask

//--------------------------------------------------------------------------------------------------
// background checker

// The model does not follow background invalidations, so it stops predicting victims here.
task automatic bg_enable(int unsigned interval);
  model.forget_ways();
  apb_write(REG_BG_CONTROL, {16'(interval), 15'h0, 1'b1});
endtask

task automatic bg_disable();
  apb_write(REG_BG_CONTROL, 32'h0);
endtask

real bg_reads_per_cycle = 1.0;

task automatic bg_idle_reads();
  logic [31:0] data;
  sequence_start("bg_idle_reads");
  apb_expect(REG_BG_READ_COUNT, 32'h0, 32'hFFFF, "BG_READ_COUNT before enable");
  bg_enable(0);
  clk_cycles(300);
  bg_disable();
  apb_read(REG_BG_READ_COUNT, data);
  if (data < 30 || data > 340)
    fail($sformatf("BG_READ_COUNT %0d after about 300 idle cycles with INTERVAL 0", data));
  bg_reads_per_cycle = real'(data) / 300.0;
  apb_write(REG_BG_READ_COUNT, 32'h0);

  // with an interval, reads follow accepted requests only
  sequence_start("bg_interval");
  bg_enable(4);
  clk_cycles(200);
  apb_expect(REG_BG_READ_COUNT, 32'h0, 32'hFFFF, "BG_READ_COUNT with an interval and no requests");
  for (int unsigned i = 0; i < 40; i++)
    issue(load(line_addr(15, i % 8), 3));
  wait_quiet();
  bg_disable();
  apb_read(REG_BG_READ_COUNT, data);
  if (data < 8 || data > 11)
    fail($sformatf("BG_READ_COUNT %0d after 40 requests with INTERVAL 4, expected about 10", data));
  apb_write(REG_BG_READ_COUNT, 32'h0);
endtask

// errors of every kind found by background reads alone
task automatic bg_finds_errors();
  axi_error_plan plan;
  logic [31:0] data;
  logic [31:0] single_line;
  logic [31:0] double_line;
  int unsigned reads;
  sequence_start("bg_finds_errors");
  single_line = line_addr(16, 30);
  double_line = line_addr(16, 31);
  issue(load(single_line));
  issue(load(double_line));
  issue(load(line_addr(16, 32)));
  issue(load(line_addr(16, 33)));
  wait_quiet();
  inject(TARGET_DATA, 0, 11);
  issue(store(single_line + 8, rng.next64(), 8'h0F));
  wait_quiet();
  inject(TARGET_DATA, 1, 11, 12);
  issue(store(double_line + 16, rng.next64(), 8'hF0));
  wait_quiet();
  for (int unsigned i = 0; i < 2; i++) begin
    inject(TARGET_TAG, i, 5, 6);
    plan.number = axi_reads;
    plan.beat = 2;
    plan.resp = 2'b10;
    axi_read_errors.push_back(plan);
    issue(load(line_addr(17, 32 + i)));
    wait_quiet();
  end
  clear_counters();
  exact_events = 0;
  bg_enable(0);
  clk_cycles(1200);
  bg_disable();
  clk_cycles(8);
  model.background_sweep();
  apb_read(REG_BG_CORRECTED_COUNT, data);
  if (data < 2 || data > 6)
    fail($sformatf("BG_CORRECTED_COUNT %0d, expected 2 errors found (data and tag)", data));
  apb_read(REG_BG_UNCORRECTABLE_COUNT, data);
  if (data < 2 || data > 6)
    fail($sformatf("BG_UNCORRECTABLE_COUNT %0d, expected 2 errors found (data and tag)", data));
  apb_expect(REG_STATUS, 32'h40, 32'h40, "STATUS.BG_ERROR");
  apb_read(REG_ERROR_INFO, data);
  if (data[3:1] != SOURCE_BACKGROUND[2:0] || !data[0])
    fail($sformatf("ERROR_INFO %h after background errors", data));
  release_capture();
  clear_counters();
  clear_fault_counts();
  exact_events = 1;

  // corrected in place, and the uncorrectable line invalidated so it is fetched again
  reads = axi_reads;
  issue(load(single_line + 8));
  issue(load(line_addr(16, 32)));
  issue(load(line_addr(16, 33)));
  wait_quiet();
  if (axi_reads != reads)
    fail("a line whose error the background checker corrected was fetched again");
  issue(load(double_line + 16));
  wait_quiet();
  check_faults("bg_finds_errors");
  expect_counters("bg_finds_errors");
endtask

// R2: a background write-back must be dropped when a fill or drain writes its set first
task automatic bg_write_back_race();
  logic [31:0] line;
  int unsigned set;
  sequence_start("bg_write_back_race");
  set = 36;
  line = line_addr(18, set);
  for (int unsigned t = 0; t < 4; t++)
    issue(load(line_addr(18 + t, set)));
  wait_quiet();
  clear_fault_counts();
  exact_events = 0;
  bg_enable(0);
  for (int unsigned round = 0; round < 24; round++) begin
    inject(TARGET_DATA, 0, round % 32);
    issue(store(line + 8 * (round % 4), rng.next64(), 8'hFF));
    wait_quiet(2);
    for (int unsigned i = 0; i < 60; i++) begin
      case (rng.below(5))
        0: issue(store(line + 8 * rng.below(4), rng.next64(), random_be(1), 1));
        1: issue(load(line_addr(18 + rng.below(6), set, rng.below(4)), 1));
        2: issue(store(line_addr(18 + rng.below(6), set, rng.below(4)), rng.next64(), 8'hFF, rng.below(2)));
        default: issue(load(line + 8 * rng.below(4), rng.below(2)));
      endcase
    end
    wait_quiet(2);
  end
  bg_disable();
  wait_quiet();
  exact_events = 1;
  clear_fault_counts();
endtask

// R3: a fill into one way while another way of the set is valid and background reads run
task automatic bg_fill_other_way();
  int unsigned reads;
  int unsigned set;
  sequence_start("bg_fill_other_way");
  for (int unsigned round = 0; round < 8; round++) begin
    set = 40 + round;
    issue(load(line_addr(20, set)));
    issue(load(line_addr(21, set)));
    wait_quiet();
    exact_events = 0;
    bg_enable(0);
    for (int unsigned t = 0; t < 2; t++) begin
      axi_next_fill_wait = 20 + 10 * round;
      issue(load(line_addr(22 + t, set, round % 4)));
      wait_quiet(4);
    end
    bg_disable();
    reads = axi_reads;
    for (int unsigned t = 0; t < 4; t++)
      issue(load(line_addr(20 + t, set, t)));
    wait_quiet();
    if (axi_reads != reads)
      fail($sformatf("bg_fill_other_way: %0d lines of set %0d were lost by a fill with background reads",
                     axi_reads - reads, set));
  end
  exact_events = 1;
  clear_fault_counts();
endtask

// Write-backs under load traffic with one idle cycle in five: each read takes an idle cycle and
// its write-back must wait for the next one, past the requests between them.
task automatic bg_write_back_under_traffic();
  sequence_start("bg_write_back_under_traffic");
  for (int unsigned set = 0; set < 16; set++)
    for (int unsigned t = 0; t < 4; t++)
      issue(load(line_addr(56 + t, set)));
  wait_quiet();
  for (int unsigned k = 0; k < 8; k++) begin
    inject(TARGET_DATA, 0, 3 * k + 1);
    issue(store(line_addr(56 + k % 4, 2 * k, k % 4), rng.next64(), k % 2 ? 8'hF0 : 8'h0F));
    wait_quiet(2);
  end
  exact_events = 0;
  bg_enable(0);
  for (int unsigned i = 0; i < 2400; i++)
    issue(load(line_addr(56 + rng.below(4), rng.below(16), rng.below(4)), i % 5 == 0 ? 2 : 0));
  wait_quiet();
  clk_cycles(1200);
  bg_disable();
  clk_cycles(8);
  model.background_sweep();
  clear_counters();
  clear_fault_counts();
  exact_events = 1;
  for (int unsigned i = 0; i < 64; i++)
    issue(load(line_addr(56 + i % 4, i / 4, i % 4)));
  wait_quiet();
  check_faults("bg_write_back_under_traffic");
  expect_counters("bg_write_back_under_traffic");
endtask

// counters saturate
task automatic bg_count_saturates();
  sequence_start("bg_count_saturates");
  bg_enable(0);
  clk_cycles(int'(65535.0 * 1.08 / bg_reads_per_cycle));
  bg_disable();
  apb_expect(REG_BG_READ_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "BG_READ_COUNT saturates");
  apb_write(REG_BG_READ_COUNT, 32'h0);
endtask

task automatic test_bgcheck();
  axi_random();
  clear_counters();
  clear_fault_counts();
  bg_idle_reads();
  bg_finds_errors();
  fresh_start();
  bg_write_back_race();
  bg_fill_other_way();
  bg_write_back_under_traffic();
  bg_count_saturates();
endtask
