// Core drivers, shadow delay line and output checkers, included in lsu_tb

lsu_req req_queue[$];
lsu_req current;
bit have_current;
bit presenting;
int unsigned gap_left;
int unsigned next_seq;
bit drop_valid_in_reset;
longint last_accept_cycle;
longint last_response_cycle;
longint mismatch_window_end;

// shadow copy of the main request pins, one register plus the output register
logic shadow_valid;
logic [31:0] shadow_addr;
logic shadow_we;
logic [7:0] shadow_be;
logic [63:0] shadow_wdata;

// histories for the two-cycle checks
logic [1:0] ready_history;
logic rsp_valid_history[2];
logic [63:0] rsp_data_history[2];
logic rsp_err_history[2];
int shadow_flip_bit;
int unsigned shadow_flips_seen;
int unsigned lockstep_cycles;
lsu_req recent_accepts[$];

// fault outputs as seen
int unsigned correctable_cycles;
int unsigned uncorrectable_rises;
int unsigned lockstep_rises;
logic prev_fault_uncorrectable;
logic prev_fault_lockstep;
longint lockstep_rise_cycle;
longint uncorrectable_rise_cycle;
longint correctable_pulses[$];
longint first_corrupt_cycle;
bit exact_events;

// response stream measurement
bit measuring;
int unsigned measured_responses;
realtime measure_first;
realtime measure_last;

function automatic void bench_init();
  req_queue.delete();
  have_current = 0;
  presenting = 0;
  gap_left = 0;
  next_seq = 0;
  drop_valid_in_reset = 1;
  last_accept_cycle = 0;
  last_response_cycle = 0;
  shadow_valid = 0;
  shadow_addr = '0;
  shadow_we = 0;
  shadow_be = '0;
  shadow_wdata = '0;
  ready_history = '0;
  for (int i = 0; i < 2; i++) begin
    rsp_valid_history[i] = 0;
    rsp_data_history[i] = '0;
    rsp_err_history[i] = 0;
  end
  shadow_flip_bit = -1;
  shadow_flips_seen = 0;
  lockstep_cycles = 0;
  recent_accepts.delete();
  axi_release_cycle = 0;
  prev_in_reset = 0;
  axi_next_fill_wait = 0;
  correctable_cycles = 0;
  uncorrectable_rises = 0;
  lockstep_rises = 0;
  prev_fault_uncorrectable = 0;
  prev_fault_lockstep = 0;
  lockstep_rise_cycle = 0;
  uncorrectable_rise_cycle = 0;
  correctable_pulses.delete();
  first_corrupt_cycle = -1;
  exact_events = 1;
  measuring = 0;
  measured_responses = 0;
  m_req_valid = 0;
  m_req_addr = '0;
  m_req_we = 0;
  m_req_be = '0;
  m_req_wdata = '0;
  s_req_valid = 0;
  s_req_addr = '0;
  s_req_we = 0;
  s_req_be = '0;
  s_req_wdata = '0;
  axi_awready = 0;
  axi_wready = 0;
  axi_bvalid = 0;
  axi_bresp = '0;
  axi_arready = 0;
  axi_rvalid = 0;
  axi_rdata = '0;
  axi_rresp = '0;
  axi_rlast = 0;
  apb_psel = 0;
  apb_penable = 0;
  apb_pwrite = 0;
  apb_paddr = '0;
  apb_pwdata = '0;
  test_mode = 0;
  scan_en = 0;
  scan_in = '0;
  axi_reads = 0;
  axi_writes = 0;
  axi_writes_done = 0;
  axi_aw_count = 0;
  axi_aw_starts = 0;
  axi_beat = 0;
  axi_read_log.delete();
  axi_fills.delete();
  axi_aws.delete();
  axi_ws.delete();
  axi_b_waits.delete();
  axi_b_resps.delete();
  prev_arvalid = 0;
  prev_awvalid = 0;
  prev_wvalid = 0;
endfunction

// main driver and shadow delay line
always @(posedge clk) begin
  logic presented_valid;
  lsu_req presented;

  presented_valid = m_req_valid;
  presented = current;

  if (m_req_valid && m_req_ready) begin
    if (!rst_n)
      fail("m_req accepted while rst_n is low");
    current.accept_cycle = cycle;
    if (current.corrupt != 0 && !model.mismatched) begin
      mismatch_window_end = cycle + 6;
      model.mismatch_recent_stores(recent_accepts);
    end
    model.accept(current, cycle);
    recent_accepts.push_back(current);
    while (recent_accepts.size() != 0 && recent_accepts[0].accept_cycle + 200 < cycle)
      void'(recent_accepts.pop_front());
    have_current = 0;
    presenting = 0;
    last_accept_cycle = cycle;
  end

  // the shadow repeats the pins two cycles later, with an optional corrupted field
  s_req_valid <= #(drive_delay) shadow_valid && rst_n;
  s_req_addr <= #(drive_delay) shadow_addr;
  s_req_we <= #(drive_delay) shadow_we;
  s_req_be <= #(drive_delay) shadow_be;
  s_req_wdata <= #(drive_delay) shadow_wdata;
  // both cores are held in reset with rst_n, so the shadow drops what it was about to repeat
  shadow_valid = presented_valid && rst_n;
  shadow_addr = m_req_addr;
  shadow_we = m_req_we;
  shadow_be = m_req_be;
  shadow_wdata = m_req_wdata;
  if (presented_valid && presenting_corrupt(presented) && rst_n) begin
    lockstep_cycles++;
    if (first_corrupt_cycle < 0)
      first_corrupt_cycle = cycle;
    case (presented.corrupt)
      1: shadow_addr = shadow_addr ^ 32'h0000_0008;
      2: shadow_we = !shadow_we;
      3: shadow_be = shadow_be ^ 8'h01;
      4: shadow_wdata = shadow_wdata ^ 64'h8000_0000_0000_0000;
      5: shadow_valid = 1'b0;
      default: shadow_addr = shadow_addr ^ 32'h0000_0001;
    endcase
  end

  if (!have_current && req_queue.size() != 0 && !(drop_valid_in_reset && !rst_n)) begin
    current = req_queue.pop_front();
    current.seq = next_seq;
    next_seq++;
    have_current = 1;
    gap_left = current.gap;
  end
  if (have_current && gap_left != 0)
    gap_left--;
  presenting = have_current && gap_left == 0 && !(drop_valid_in_reset && !rst_n);
  m_req_valid <= #(drive_delay) presenting;
  if (presenting) begin
    m_req_addr <= #(drive_delay) current.addr;
    m_req_we <= #(drive_delay) current.we;
    m_req_be <= #(drive_delay) current.be;
    m_req_wdata <= #(drive_delay) current.wdata;
  end
end

function automatic bit presenting_corrupt(lsu_req r);
  return r.corrupt != 0;
endfunction

// ready and responses
always @(posedge clk) begin
  logic [63:0] flipped;

  if (!rst_n && rst_seen) begin
    if (m_req_ready === 1'b1)
      fail("m_req_ready high while rst_n is low");
    if (s_req_ready === 1'b1)
      fail("s_req_ready high while rst_n is low");
    if (m_rsp_valid === 1'b1 || s_rsp_valid === 1'b1)
      fail("response valid while rst_n is low");
  end

  if (rst_n && rst_seen) begin
    if (s_req_ready !== ready_history[1])
      fail($sformatf("s_req_ready %b is not m_req_ready of two cycles before (%b)", s_req_ready, ready_history[1]));

    if (m_rsp_valid === 1'b1) begin
      string problem;
      bit is_load;
      is_load = model.next_is_load();
      problem = model.response(m_rsp_rdata, m_rsp_err, cycle);
      if (problem != "")
        fail(problem);
      last_response_cycle = cycle;
      if (measuring && is_load) begin
        if (measured_responses == 0)
          measure_first = $realtime;
        measure_last = $realtime;
        measured_responses++;
      end
    end else if (m_rsp_valid !== 1'b0) begin
      fail("m_rsp_valid is unknown");
    end

    if (s_rsp_valid !== rsp_valid_history[1])
      fail($sformatf("s_rsp_valid %b is not m_rsp_valid of two cycles before", s_rsp_valid));
    else if (s_rsp_valid && (s_rsp_rdata !== rsp_data_history[1] || s_rsp_err !== rsp_err_history[1])) begin
      flipped = s_rsp_rdata ^ rsp_data_history[1];
      if (shadow_flip_bit >= 0 && shadow_flip_bit < 64 && s_rsp_err === rsp_err_history[1]
          && flipped == (64'h1 << shadow_flip_bit)) begin
        shadow_flips_seen++;
        shadow_flip_bit = -1;
      end else begin
        fail($sformatf("s_rsp %h err %b differs from m_rsp of two cycles before (%h err %b)",
                       s_rsp_rdata, s_rsp_err, rsp_data_history[1], rsp_err_history[1]));
      end
    end else if (s_rsp_valid && shadow_flip_bit >= 0) begin
      if (shadow_flip_bit < 64)
        fail($sformatf("s_rsp %h shows no flip of bit %0d", s_rsp_rdata, shadow_flip_bit));
      shadow_flip_bit = -1;
    end
  end

  ready_history = {ready_history[0], rst_n && m_req_ready === 1'b1};
  rsp_valid_history[1] = rsp_valid_history[0];
  rsp_data_history[1] = rsp_data_history[0];
  rsp_err_history[1] = rsp_err_history[0];
  rsp_valid_history[0] = rst_n && m_rsp_valid === 1'b1;
  rsp_data_history[0] = m_rsp_rdata;
  rsp_err_history[0] = m_rsp_err;
end

// fault outputs
always @(posedge clk) begin
  if (rst_n && rst_seen) begin
    if (fault_correctable === 1'b1) begin
      correctable_cycles++;
      correctable_pulses.push_back(cycle);
      if (correctable_pulses.size() > 64)
        void'(correctable_pulses.pop_front());
    end
    if (fault_uncorrectable === 1'b1 && !prev_fault_uncorrectable) begin
      uncorrectable_rises++;
      uncorrectable_rise_cycle = cycle;
    end
    if (fault_uncorrectable !== 1'b1 && prev_fault_uncorrectable)
      fail("fault_uncorrectable fell while rst_n is high");
    if (fault_lockstep === 1'b1 && !prev_fault_lockstep) begin
      lockstep_rises++;
      lockstep_rise_cycle = cycle;
    end
    if (fault_lockstep !== 1'b1 && prev_fault_lockstep)
      fail("fault_lockstep fell while rst_n is high");
    prev_fault_uncorrectable = fault_uncorrectable === 1'b1;
    prev_fault_lockstep = fault_lockstep === 1'b1;
  end else begin
    prev_fault_uncorrectable = 0;
    prev_fault_lockstep = 0;
  end
end

// progress: every accepted request is answered
always @(posedge clk) begin
  if (rst_n && rst_seen && model.outstanding() != 0 && cycle - last_response_cycle > 4000
      && cycle - last_accept_cycle > 4000)
    fail($sformatf("no response for 4000 cycles with %0d requests open", model.outstanding()));
end

// request builders for the tests
function automatic lsu_req load(logic [31:0] addr, int unsigned gap = 0, logic [7:0] be = 8'hFF);
  lsu_req r;
  r = '{default: 0};
  r.addr = {addr[31:3], 3'b000};
  r.we = 0;
  r.be = be;
  r.wdata = rng.next64();
  r.gap = gap;
  return r;
endfunction

function automatic lsu_req store(logic [31:0] addr, logic [63:0] data, logic [7:0] be = 8'hFF, int unsigned gap = 0);
  lsu_req r;
  r = '{default: 0};
  r.addr = {addr[31:3], 3'b000};
  r.we = 1;
  r.be = be;
  r.wdata = data;
  r.gap = gap;
  return r;
endfunction

task automatic issue(lsu_req r);
  req_queue.push_back(r);
endtask

task automatic clk_cycles(int unsigned n);
  repeat (n) @(posedge clk);
endtask

// wait until every request is answered and the write-throughs are done
task automatic wait_quiet(int unsigned settle = 24);
  longint start;
  start = cycle;
  while (req_queue.size() != 0 || have_current || model.outstanding() != 0
         || model.writes_open() != 0 || axi_fills.size() != 0 || axi_b_waits.size() != 0) begin
    @(posedge clk);
    if (cycle - start > 20000) begin
      foreach (model.writes[i])
        if (i < 4)
          note($sformatf("expected write-through: store %0d to %h strobes %h data %h%s", model.writes[i].seq,
                         model.writes[i].addr, model.writes[i].strb, model.writes[i].data,
                         model.writes[i].optional ? " (optional)" : ""));
      fail($sformatf("traffic did not settle: %0d queued, %0d open, %0d write-throughs expected, %0d unanswered",
                     req_queue.size(), model.outstanding(), model.writes_open(), model.writes_unanswered));
      return;
    end
  end
  clk_cycles(settle);
endtask
