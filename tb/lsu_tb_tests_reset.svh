// Reset tests: each reset alone in mid-traffic, both together, at their minimum length, rst_n
// around the drain of a TCM store, and in every cycle of an APB transfer to the clk side

localparam int RST_MIN_CLK = 4;
localparam int PRST_MIN_PCLK = 3;
localparam int FIRST_ACCEPT = 66;

longint release_cycle;
logic prev_rst_sample;
longint first_accept_after_reset;
bit watch_first_accept;

always @(posedge clk) begin
  if (rst_n && !prev_rst_sample)
    release_cycle = cycle;
  prev_rst_sample = rst_n;
  if (watch_first_accept && rst_n && m_req_valid && m_req_ready) begin
    first_accept_after_reset = cycle;
    watch_first_accept = 0;
  end
end

// the cores are held in reset with rst_n and present a request in the first cycle after it
task automatic request_at_release();
  req_queue.delete();
  gap_left = 0;
  issue(load(line_addr(25, 2)));
  watch_first_accept = 1;
  first_accept_after_reset = -1;
endtask

task automatic expect_first_accept(string where);
  longint start;
  start = cycle;
  while (first_accept_after_reset < 0 && cycle - start < 400)
    @(posedge clk);
  if (first_accept_after_reset - release_cycle != FIRST_ACCEPT)
    fail($sformatf("%s: first request after rst_n accepted %0d edges after release, expected %0d", where,
                   first_accept_after_reset - release_cycle, FIRST_ACCEPT));
endtask

// rst_n low for a number of clk edges, asserted and released away from the edges
task automatic pulse_rst_n(int unsigned edges);
  #(period_ns * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
  rst_n = 1'b0;
  model.clk_reset();
  clear_fault_counts();
  lockstep_cycles = 0;
  first_corrupt_cycle = -1;
  repeat (edges) @(posedge clk);
  request_at_release();
  #(period_ns * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
  rst_n = 1'b1;
endtask

task automatic pulse_prst_n(int unsigned edges);
  #(3.0 + real'(rng.below(14000)) / 1000.0);
  prst_n = 1'b0;
  repeat (edges) @(posedge pclk);
  #(3.0 + real'(rng.below(14000)) / 1000.0);
  prst_n = 1'b1;
endtask

// TCM bytes of stores dropped by a reset are rewritten before they are read again
task automatic tcm_rewrite(int unsigned words);
  for (int unsigned i = 0; i < words; i++)
    model.tcm_forget(tcm_addr(i));
  tcm_clear(0, words);
  wait_quiet();
endtask

task automatic queue_traffic(int unsigned count, int unsigned tcm_words);
  for (int unsigned i = 0; i < count; i++) begin
    logic [31:0] addr;
    if (rng.chance(25))
      addr = tcm_addr(rng.below(tcm_words));
    else
      addr = line_addr(rng.below(6), rng.below(4), rng.below(4));
    if (rng.chance(40))
      issue(store(addr, rng.next64(), random_be(1), rng.chance(80) ? 0 : rng.below(3)));
    else
      issue(load(addr, rng.chance(80) ? 0 : rng.below(3), random_be(0)));
  end
endtask

// rst_n alone, in the middle of traffic, at the minimum length and longer
task automatic reset_clk_mid_traffic();
  logic [31:0] data;
  for (int unsigned round = 0; round < 6; round++) begin
    int unsigned length;
    length = round == 0 ? RST_MIN_CLK : RST_MIN_CLK + rng.below(24);
    sequence_start($sformatf("reset_clk_mid_traffic length %0d", length));
    tcm_rewrite(32);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0030);
    apb_write(REG_BG_CONTROL, 32'h0003_0001);
    axi_random();
    queue_traffic(400, 32);
    clk_cycles(40 + rng.below(300));
    fork
      pulse_rst_n(length);
      begin
        // a clk-side register read while the clk side is in reset fails
        if (length >= 12) begin
          clk_cycles(2);
          apb_read(REG_BG_CONTROL, data, 1);
        end
      end
    join
    expect_first_accept("reset_clk_mid_traffic");
    wait_quiet();
    apb_expect(REG_IRQ_ENABLE, 32'h30, 32'hFFFF_FFFF, "IRQ_ENABLE kept over rst_n");
    apb_expect(REG_BG_CONTROL, 32'h0, 32'hFFFF_FFFF, "BG_CONTROL after rst_n");
    expect_counters("reset_clk_mid_traffic");
    check_faults("reset_clk_mid_traffic");
    if (irq !== 1'b0)
      fail("irq high after rst_n cleared STATUS");
  end
endtask

// prst_n alone: the clk side carries on and keeps its registers
task automatic reset_apb_mid_traffic();
  logic [31:0] data;
  axi_error_plan plan;
  for (int unsigned round = 0; round < 4; round++) begin
    int unsigned length;
    length = round == 0 ? PRST_MIN_PCLK : PRST_MIN_PCLK + rng.below(8);
    sequence_start($sformatf("reset_apb_mid_traffic length %0d", length));
    tcm_rewrite(32);
    plan.number = axi_writes;
    plan.beat = 0;
    plan.resp = 2'b10;
    axi_write_errors.push_back(plan);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0010);
    apb_write(REG_BG_CONTROL, 32'h0007_0000);
    issue(store(line_addr(26, 3), rng.next64(), 8'hFF));
    wait_quiet();
    wait_irq(1, "write error before prst_n");
    queue_traffic(300, 32);
    clk_cycles(20 + rng.below(100));
    fork
      apb_read(REG_STATUS, data, 2);
      begin
        @(posedge pclk);
        pulse_prst_n(length);
      end
    join
    @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high after prst_n");
    apb_expect(REG_BG_CONTROL, 32'h0007_0000, 32'hFFFF_FFFF, "BG_CONTROL kept over prst_n, first access");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after prst_n");
    apb_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.WRITE_ERROR kept over prst_n");
    wait_quiet();
    expect_counters("reset_apb_mid_traffic");
    apb_write(REG_STATUS, 32'h10);
    apb_write(REG_BG_CONTROL, 32'h0);
  end
endtask

// both at their minimum length from the middle of traffic and an APB transfer
task automatic reset_both_minimum();
  logic [31:0] data;
  for (int unsigned round = 0; round < 4; round++) begin
    sequence_start("reset_both_minimum");
    tcm_rewrite(32);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0001);
    axi_random();
    queue_traffic(300, 32);
    clk_cycles(30 + rng.below(200));
    fork
      apb_write(REG_BG_CONTROL, 32'h0009_0001, 2);
      begin
        clk_cycles(rng.below(12));
        fork
          pulse_rst_n(RST_MIN_CLK);
          pulse_prst_n(PRST_MIN_PCLK);
        join
      end
    join
    expect_first_accept("reset_both_minimum");
    wait_quiet();
    @(posedge pclk);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after both resets");
    apb_expect(REG_BG_CONTROL, 32'h0, 32'hFFFF_FFFF, "BG_CONTROL after both resets");
    expect_counters("reset_both_minimum");
    check_faults("reset_both_minimum");
  end
endtask

// the sweep leaves every set empty, so lines cached before rst_n are fetched again
task automatic sweep_empties_cache();
  int unsigned reads;
  sequence_start("sweep_empties_cache");
  axi_fast();
  for (int unsigned set = 0; set < 64; set++)
    issue(load(line_addr(27 + set % 2, set, set % 4)));
  wait_quiet();
  pulse_rst_n(RST_MIN_CLK);
  expect_first_accept("sweep_empties_cache");
  wait_quiet();
  reads = axi_reads;
  for (int unsigned set = 0; set < 64; set++)
    issue(load(line_addr(27 + set % 2, set, (set + 1) % 4)));
  wait_quiet();
  if (axi_reads - reads != 64)
    fail($sformatf("sweep_empties_cache: %0d of 64 lines hit after rst_n", 64 - (axi_reads - reads)));
endtask

// an APB access in the first pclk cycle after prst_n ends
task automatic access_after_prst_n();
  logic [31:0] data;
  sequence_start("access_after_prst_n");
  for (int unsigned round = 0; round < 40; round++) begin
    // prst_n soon after a clk-side transfer, while its acknowledge is still falling, and in some
    // rounds after a clk reset too
    if (round % 4 == 3) begin
      pulse_rst_n(RST_MIN_CLK);
      wait_ready();
      wait_quiet(4);
    end
    apb_write(REG_IRQ_ENABLE, 32'h0000_0003);
    apb_write(REG_BG_CONTROL, {16'(round + 4), 16'h0000});
    repeat (round % 3) @(posedge pclk);
    #(drive_delay + real'(rng.below(15000)) / 1000.0);
    prst_n = 1'b0;
    repeat (PRST_MIN_PCLK + round % 3) @(posedge pclk);
    #(drive_delay);
    prst_n = 1'b1;
    if (round % 2 == 0)
      apb_read(REG_BG_CONTROL, data);
    else
      apb_read(REG_PARAM, data);
    if (round % 2 == 0 && data != {16'(round + 4), 16'h0000})
      fail($sformatf("first APB read after prst_n returned %h", data));
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after prst_n");
  end
  apb_write(REG_BG_CONTROL, 32'h0);
endtask

//--------------------------------------------------------------------------------------------------
// rst_n around the drain of a TCM store

// With nothing else in flight, a whole-doubleword TCM store accepted at edge 0 is loaded into the
// SRAM pin registers at edge 5 and written at edge 6.
localparam int DRAIN_EDGE = 5;

logic [63:0] last_rsp_data;
logic last_rsp_err;
longint last_rsp_cycle;

always @(posedge clk) begin
  if (rst_n && m_rsp_valid === 1'b1) begin
    last_rsp_data = m_rsp_rdata;
    last_rsp_err = m_rsp_err;
    last_rsp_cycle = cycle;
  end
end

// A held store is either written whole or dropped, so the doubleword must read back as the old one
// or as the store's, without an error. The SRAM models fail the run if rst_n moves a pin off an edge.
task automatic reset_in_drain(int unsigned round, ref int unsigned written[3], ref int unsigned kept[3]);
  logic [31:0] addr;
  logic [63:0] old_data;
  logic [63:0] new_data;
  int unsigned half;
  int unsigned row;
  int unsigned step;
  int unsigned edges;
  real offset;
  longint start;
  string where;

  // mostly the cycle in which the pin registers hold the drain, else the one before or after
  half = round % 2;
  row = 2 * rng.below(128) + (round / 2) % 2;
  addr = tcm_addr(256 * half + row);
  step = round % 4 != 3 ? 1 : round % 8 == 3 ? 0 : 2;
  offset = period_ns * (0.02 + 0.96 * (real'((round / 4) % 6) + real'(rng.below(1000)) / 1000.0) / 6.0);
  edges = RST_MIN_CLK + rng.below(3);
  where = $sformatf("reset_in_drain %0d at %h, %.3f ns after edge %0d", round, addr, offset, DRAIN_EDGE - 1 + step);
  sequence_start(where);

  // old doubleword written and read back
  old_data = rng.next64();
  new_data = ~old_data ^ rng.next64();
  issue(store(addr, old_data, 8'hFF));
  wait_quiet(4);
  issue(load(addr));
  wait_quiet(4);

  // the store, then rst_n inside the chosen cycle after its acceptance
  issue(store(addr, new_data, 8'hFF));
  start = cycle;
  do begin
    @(posedge clk);
    #(period_ns * 0.01);
  end while (last_accept_cycle < start && cycle - start < 40);
  if (last_accept_cycle < start) begin
    fail($sformatf("%s: the store was not accepted", where));
    return;
  end
  repeat (DRAIN_EDGE - 1 + step) @(posedge clk);
  #(offset);
  rst_n = 1'b0;
  model.clk_reset();
  model.mark_unknown(addr, 8'hFF);
  clear_fault_counts();
  lockstep_cycles = 0;
  first_corrupt_cycle = -1;

  // the load is presented in the first cycle after the sweep
  repeat (edges) @(posedge clk);
  req_queue.delete();
  gap_left = 0;
  issue(load(addr));
  watch_first_accept = 1;
  first_accept_after_reset = -1;
  #(period_ns * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
  rst_n = 1'b1;
  expect_first_accept(where);
  wait_quiet(4);

  if (last_rsp_cycle <= first_accept_after_reset)
    fail($sformatf("%s: no response to the load", where));
  else if (last_rsp_err !== 1'b0)
    fail($sformatf("%s: load answered with m_rsp_err", where));
  else if (last_rsp_data === new_data)
    written[step]++;
  else if (last_rsp_data === old_data)
    kept[step]++;
  else
    fail($sformatf("%s: load returned %h, neither the old %h nor the store's %h", where, last_rsp_data, old_data,
                   new_data));
  if (correctable_cycles != 0 || uncorrectable_rises != 0)
    fail($sformatf("%s: %0d fault_correctable cycles and %0d fault_uncorrectable rises", where, correctable_cycles,
                   uncorrectable_rises));
  expect_counters(where);
  check_faults(where);
endtask

// Both outcomes must turn up, or the rounds have missed the drain.
task automatic reset_around_drain();
  int unsigned written[3];
  int unsigned kept[3];
  written = '{default: 0};
  kept = '{default: 0};
  axi_fast();
  for (int unsigned round = 0; round < 24; round++)
    reset_in_drain(round, written, kept);
  for (int unsigned step = 0; step < 3; step++)
    note($sformatf("reset_around_drain: rst_n after edge %0d, store written in %0d rounds, dropped in %0d",
                   DRAIN_EDGE - 1 + step, written[step], kept[step]));
  if (written.sum() == 0 || kept.sum() == 0)
    fail("reset_around_drain: every round gave the same doubleword, so none met the drain");
endtask

// rst_n falls 50 to 400 ps before the edge that loads a TCM drain into the pin registers, and the
// whole TCM is read back. A reset that reaches the write enables later than the row and word must
// not pair the drain's write with a cleared row and word, because zero data with zero check bits
// is a valid codeword and would read back without an error.
logic [63:0] tcm_expected[512];
logic [63:0] tcm_read_data[$];
logic tcm_read_err[$];
bit tcm_collecting;

always @(posedge clk) begin
  if (tcm_collecting && rst_n && m_rsp_valid === 1'b1) begin
    tcm_read_data.push_back(m_rsp_rdata);
    tcm_read_err.push_back(m_rsp_err);
  end
end

// distinct and nonzero in both words
task automatic tcm_fill_distinct();
  logic [31:0] low_mask;
  logic [31:0] high_mask;
  low_mask = 32'(rng.next64()) | 32'h8000_0000;
  high_mask = 32'(rng.next64()) & 32'h7FFF_FFFF;
  for (int unsigned i = 0; i < 512; i++) begin
    tcm_expected[i] = {high_mask ^ ~32'(i), low_mask ^ 32'(i)};
    issue(store(tcm_addr(i), tcm_expected[i], 8'hFF));
  end
  wait_quiet();
endtask

task automatic reset_before_drain_round(int unsigned round, ref int unsigned written, ref int unsigned kept);
  int unsigned index;
  logic [31:0] addr;
  logic [63:0] old_data;
  logic [63:0] new_data;
  real lead;
  int unsigned edges;
  longint start;
  int unsigned misses;
  string where;

  // halves in turn, rows other than 0
  index = 256 * (round % 2) + 1 + rng.below(255);
  addr = tcm_addr(index);
  old_data = tcm_expected[index];
  new_data = ~old_data ^ rng.next64();
  lead = 0.05 + 0.35 * real'(rng.below(1000)) / 1000.0;
  edges = RST_MIN_CLK + rng.below(3);
  where = $sformatf("reset_before_drain %0d at %h, %.3f ns before edge %0d", round, addr, lead, DRAIN_EDGE);
  sequence_start(where);

  issue(store(addr, new_data, 8'hFF));
  start = cycle;
  do begin
    @(posedge clk);
    #(period_ns * 0.01);
  end while (last_accept_cycle < start && cycle - start < 40);
  if (last_accept_cycle < start) begin
    fail($sformatf("%s: the store was not accepted", where));
    return;
  end
  repeat (DRAIN_EDGE - 1) @(posedge clk);
  #(period_ns - lead);
  rst_n = 1'b0;
  model.clk_reset();
  model.mark_unknown(addr, 8'hFF);
  clear_fault_counts();
  lockstep_cycles = 0;
  first_corrupt_cycle = -1;

  // the whole TCM is read from the first cycle after the sweep
  repeat (edges) @(posedge clk);
  req_queue.delete();
  gap_left = 0;
  for (int unsigned i = 0; i < 512; i++)
    issue(load(tcm_addr(i)));
  tcm_read_data.delete();
  tcm_read_err.delete();
  tcm_collecting = 1;
  watch_first_accept = 1;
  first_accept_after_reset = -1;
  #(period_ns * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
  rst_n = 1'b1;
  expect_first_accept(where);
  wait_quiet(4);
  tcm_collecting = 0;

  if (tcm_read_data.size() != 512) begin
    fail($sformatf("%s: %0d responses to 512 loads", where, tcm_read_data.size()));
    return;
  end
  misses = 0;
  for (int unsigned i = 0; i < 512; i++) begin
    bit good;
    if (i == index)
      good = tcm_read_err[i] === 1'b0 && (tcm_read_data[i] === old_data || tcm_read_data[i] === new_data);
    else
      good = tcm_read_err[i] === 1'b0 && tcm_read_data[i] === tcm_expected[i];
    if (!good) begin
      misses++;
      if (i == index)
        fail($sformatf("%s: the store's doubleword at %h read %h m_rsp_err %b, neither the old %h nor the store's %h",
                       where, tcm_addr(i), tcm_read_data[i], tcm_read_err[i], old_data, new_data));
      else
        fail($sformatf("%s: TCM doubleword at %h read %h m_rsp_err %b, expected %h", where, tcm_addr(i),
                       tcm_read_data[i], tcm_read_err[i], tcm_expected[i]));
    end
  end
  if (tcm_read_err[index] === 1'b0 && tcm_read_data[index] === new_data) begin
    tcm_expected[index] = new_data;
    written++;
  end else if (tcm_read_err[index] === 1'b0 && tcm_read_data[index] === old_data) begin
    kept++;
  end
  if (correctable_cycles != 0 || uncorrectable_rises != 0)
    fail($sformatf("%s: %0d fault_correctable cycles and %0d fault_uncorrectable rises", where, correctable_cycles,
                   uncorrectable_rises));
  expect_counters(where);
  check_faults(where);

  // Rewrite the store's doubleword, so that the model knows it again, and every miss, so that a
  // run with +keep_going goes on from a known TCM.
  for (int unsigned i = 0; i < 512; i++)
    if (i == index || tcm_read_err[i] !== 1'b0 || tcm_read_data[i] !== tcm_expected[i])
      issue(store(tcm_addr(i), tcm_expected[i], 8'hFF));
  wait_quiet();
  if (misses != 0)
    note($sformatf("%s: %0d of 512 doublewords missed", where, misses));
endtask

task automatic reset_before_drain();
  int unsigned written;
  int unsigned kept;
  written = 0;
  kept = 0;
  axi_fast();
  sequence_start("reset_before_drain: TCM filled");
  tcm_fill_distinct();
  for (int unsigned round = 0; round < 6; round++)
    reset_before_drain_round(round, written, kept);
  note($sformatf("reset_before_drain: store written in %0d rounds, dropped in %0d", written, kept));
endtask

task automatic test_reset();
  reset_clk_mid_traffic();
  sweep_empties_cache();
  reset_both_minimum();
  reset_around_drain();
  reset_before_drain();
  tcm_rewrite(32);
  sequence_start("traffic_after_resets");
  axi_random();
  random_traffic(400, 32, 4, 6);
endtask


//--------------------------------------------------------------------------------------------------
// a reset in each cycle of an APB write to a clk-side register

task automatic reset_during_transfer(int unsigned kind, int unsigned offset);
  logic [31:0] value;
  logic [31:0] old;
  logic [31:0] data;
  old = 32'h0001_0000;
  value = {16'(offset + 2), 16'h0000};
  apb_write(REG_BG_CONTROL, old);
  fork
    apb_write(REG_BG_CONTROL, value, 2);
    begin
      @(posedge pclk);
      clk_cycles(offset);
      case (kind)
        0: pulse_rst_n(RST_MIN_CLK);
        1: pulse_prst_n(PRST_MIN_PCLK);
        default: begin
          fork
            pulse_rst_n(RST_MIN_CLK);
            pulse_prst_n(PRST_MIN_PCLK);
          join
        end
      endcase
    end
  join
  if (kind != 1)
    wait_ready();
  repeat (2) @(posedge pclk);
  apb_read(REG_BG_CONTROL, data);
  if (kind == 1 ? (data != old && data != value) : data != 32'h0)
    fail($sformatf("BG_CONTROL %h after %s at offset %0d of a write of %h over %h", data,
                   kind == 0 ? "rst_n" : kind == 1 ? "prst_n" : "both resets", offset, value, old));
  apb_write(REG_BG_CONTROL, value ^ 32'h00FF_0000);
  apb_expect(REG_BG_CONTROL, value ^ 32'h00FF_0000, 32'hFFFF_FFFF, "BG_CONTROL after the reset");
  inject(TARGET_DATA, 0, 3, 0, 0);
  apb_expect(REG_INJECT, 32'h8000_0000, 32'h8000_0000, "INJECT armed after the reset");
  apb_write(REG_INJECT, 32'h0);
  apb_write(REG_BG_CONTROL, 32'h0);
endtask

task automatic test_reset_cdc();
  access_after_prst_n();
  reset_apb_mid_traffic();
  sequence_start("reset_during_apb_transfer");
  for (int unsigned kind = 0; kind < 3; kind++)
    for (int unsigned offset = 0; offset < 36; offset++)
      reset_during_transfer(kind, offset);
  sequence_start("traffic_after_resets");
  tcm_rewrite(16);
  axi_random();
  random_traffic(300, 16, 4, 6);
endtask
