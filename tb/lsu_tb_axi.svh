// AXI4 slave memory, included in lsu_tb

// knobs, set by the test
int unsigned axi_ar_ready_pct = 100;
int unsigned axi_aw_ready_pct = 100;
int unsigned axi_w_ready_pct = 100;
int unsigned axi_r_gap_pct = 0;
int unsigned axi_r_latency_max = 0;
int unsigned axi_b_latency_max = 0;

// programmed error responses: fill number and beat (0 to 3), or write number
typedef struct {
  int unsigned number;
  int unsigned beat;
  logic [1:0] resp;
} axi_error_plan;

axi_error_plan axi_read_errors[$];
axi_error_plan axi_rlast_errors[$];
axi_error_plan axi_write_errors[$];

// counters seen by the tests
int unsigned axi_reads;
int unsigned axi_writes;
int unsigned axi_writes_done;
int unsigned axi_aw_count;
int unsigned axi_aw_starts;
longint axi_last_ar_cycle;
longint axi_last_aw_cycle;
logic [31:0] axi_read_log[$];

// read side
typedef struct {
  logic [31:0] addr;
  logic [63:0] beats[4];
  logic [1:0] resp[4];
  logic last[4];
  int unsigned wait_cycles;
} axi_fill;

axi_fill axi_fills[$];
int unsigned axi_beat;
int unsigned axi_r_wait;
int unsigned axi_next_fill_wait;

// write side
typedef struct {
  logic [31:0] addr;
} axi_aw_item;

typedef struct {
  logic [63:0] data;
  logic [7:0] strb;
} axi_w_item;

axi_aw_item axi_aws[$];
axi_w_item axi_ws[$];
int unsigned axi_b_waits[$];
logic [1:0] axi_b_resps[$];

// previous-cycle copies for the protocol checks
logic prev_arvalid;
logic prev_arready;
logic [31:0] prev_araddr;
logic [7:0] prev_arlen;
logic [2:0] prev_arsize;
logic [1:0] prev_arburst;
logic [3:0] prev_arcache;
logic [2:0] prev_arprot;
logic prev_awvalid;
logic prev_awready;
logic [31:0] prev_awaddr;
logic [7:0] prev_awlen;
logic [2:0] prev_awsize;
logic [1:0] prev_awburst;
logic [3:0] prev_awcache;
logic [2:0] prev_awprot;
logic prev_wvalid;
logic prev_wready;
logic [63:0] prev_wdata;
logic [7:0] prev_wstrb;
logic prev_wlast;
longint axi_release_cycle;
bit prev_in_reset;

task automatic axi_reset_slave();
  axi_fills.delete();
  axi_aws.delete();
  axi_ws.delete();
  axi_b_waits.delete();
  axi_b_resps.delete();
  axi_beat = 0;
  axi_r_wait = 0;
  axi_aw_count = axi_writes_done;
  prev_arvalid = 0;
  prev_awvalid = 0;
  prev_wvalid = 0;
  axi_rvalid <= #(drive_delay) 1'b0;
  axi_bvalid <= #(drive_delay) 1'b0;
  axi_arready <= #(drive_delay) 1'b0;
  axi_awready <= #(drive_delay) 1'b0;
  axi_wready <= #(drive_delay) 1'b0;
endtask

function automatic logic [1:0] axi_read_resp(int unsigned number, int unsigned beat);
  foreach (axi_read_errors[i])
    if (axi_read_errors[i].number == number && axi_read_errors[i].beat == beat)
      return axi_read_errors[i].resp;
  return 2'b00;
endfunction

function automatic logic axi_read_last(int unsigned number, int unsigned beat);
  foreach (axi_rlast_errors[i])
    if (axi_rlast_errors[i].number == number && axi_rlast_errors[i].beat == beat)
      return beat != 3;
  return beat == 3;
endfunction

function automatic logic [1:0] axi_write_resp(int unsigned number);
  foreach (axi_write_errors[i])
    if (axi_write_errors[i].number == number)
      return axi_write_errors[i].resp;
  return 2'b00;
endfunction

// protocol rules, then the channels, in one block so that counters are read in a fixed order
always @(posedge clk) begin
  if (rst_n && prev_in_reset)
    axi_release_cycle = cycle;
  prev_in_reset = !rst_n;

  if (rst_n && rst_seen) begin
    if (prev_arvalid && !prev_arready) begin
      if (!axi_arvalid)
        fail("AXI AR valid withdrawn before arready");
      else if (axi_araddr !== prev_araddr || axi_arlen !== prev_arlen || axi_arsize !== prev_arsize
               || axi_arburst !== prev_arburst || axi_arcache !== prev_arcache || axi_arprot !== prev_arprot)
        fail("AXI AR payload changed while waiting for arready");
    end
    if (prev_awvalid && !prev_awready) begin
      if (!axi_awvalid)
        fail("AXI AW valid withdrawn before awready");
      else if (axi_awaddr !== prev_awaddr || axi_awlen !== prev_awlen || axi_awsize !== prev_awsize
               || axi_awburst !== prev_awburst || axi_awcache !== prev_awcache || axi_awprot !== prev_awprot)
        fail("AXI AW payload changed while waiting for awready");
    end
    if (prev_wvalid && !prev_wready) begin
      if (!axi_wvalid)
        fail("AXI W valid withdrawn before wready");
      else if (axi_wdata !== prev_wdata || axi_wstrb !== prev_wstrb || axi_wlast !== prev_wlast)
        fail("AXI W payload changed while waiting for wready");
    end

    if (axi_awvalid && !(prev_awvalid && !prev_awready))
      axi_aw_starts++;

    // AWVALID and WVALID rise together for each write-through
    if ((axi_awvalid && !(prev_awvalid && !prev_awready)) != (axi_wvalid && !(prev_wvalid && !prev_wready)))
      fail($sformatf("AXI AWVALID %b and WVALID %b did not rise together", axi_awvalid, axi_wvalid));

    // BREADY whenever out of reset, RREADY from the AR handshake to the last beat
    if (cycle > axi_release_cycle + 3 && axi_bready !== 1'b1)
      fail("AXI BREADY low with the clk side out of reset");
    if (axi_fills.size() != 0 && axi_rready !== 1'b1)
      fail("AXI RREADY low during a fill");

    // a fill may only start once every write-through has its B response
    if (axi_arvalid && !prev_arvalid) begin
      if (axi_aw_count != axi_writes_done || axi_awvalid || axi_wvalid || axi_ws.size() != 0)
        fail($sformatf("AXI fill at %h started with a write-through still open (%0d sent, %0d answered)",
                       axi_araddr, axi_aw_count, axi_writes_done));
    end
  end
  if (!rst_n && rst_seen) begin
    if (axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1)
      fail("AXI valid asserted while rst_n is low");
    if (axi_bready === 1'b1 || axi_rready === 1'b1)
      fail("AXI BREADY or RREADY high while rst_n is low");
  end

  prev_arvalid = rst_n && axi_arvalid === 1'b1;
  prev_arready = axi_arready;
  prev_araddr = axi_araddr;
  prev_arlen = axi_arlen;
  prev_arsize = axi_arsize;
  prev_arburst = axi_arburst;
  prev_arcache = axi_arcache;
  prev_arprot = axi_arprot;
  prev_awvalid = rst_n && axi_awvalid === 1'b1;
  prev_awready = axi_awready;
  prev_awaddr = axi_awaddr;
  prev_awlen = axi_awlen;
  prev_awsize = axi_awsize;
  prev_awburst = axi_awburst;
  prev_awcache = axi_awcache;
  prev_awprot = axi_awprot;
  prev_wvalid = rst_n && axi_wvalid === 1'b1;
  prev_wready = axi_wready;
  prev_wdata = axi_wdata;
  prev_wstrb = axi_wstrb;
  prev_wlast = axi_wlast;

  if (!rst_n) begin
    axi_reset_slave();
  end else begin
    axi_read_channels();
    axi_write_channels();
  end
end

task automatic axi_read_channels();
  if (axi_arvalid && axi_arready) begin
    axi_fill fill;
    string problem;
    bit first_error;
    bit any_error;
    if (axi_arlen !== 8'd3 || axi_arsize !== 3'd3 || axi_arburst !== 2'b10)
      fail($sformatf("AXI fill at %h is not a 4-beat wrap burst of doublewords (len %0d size %0d burst %0d)",
                     axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    if (axi_arcache !== 4'b0011 || axi_arprot !== 3'b000)
      fail($sformatf("AXI fill at %h with ARCACHE %b ARPROT %b", axi_araddr, axi_arcache, axi_arprot));
    if (axi_araddr[2:0] != 3'd0)
      fail($sformatf("AXI fill address %h is not doubleword aligned", axi_araddr));
    if (axi_fills.size() != 0)
      fail($sformatf("AXI fill at %h issued while another fill is outstanding", axi_araddr));
    fill.addr = axi_araddr;
    first_error = 0;
    any_error = 0;
    for (int beat = 0; beat < 4; beat++) begin
      logic [31:0] beat_addr;
      beat_addr = {axi_araddr[31:5], axi_araddr[4:3] + 2'(beat), 3'b000};
      fill.beats[beat] = model.memory_read(beat_addr);
      fill.resp[beat] = axi_read_resp(axi_reads, beat);
      fill.last[beat] = axi_read_last(axi_reads, beat);
      if (fill.resp[beat] != 2'b00 || fill.last[beat] != (beat == 3)) begin
        any_error = 1;
        if (beat == 0)
          first_error = 1;
      end
    end
    problem = model.fill_issued(axi_araddr, first_error, any_error, cycle);
    if (problem != "")
      fail(problem);
    fill.wait_cycles = axi_r_latency_max == 0 ? 0 : rng.below(axi_r_latency_max + 1);
    if (axi_next_fill_wait != 0) begin
      fill.wait_cycles = axi_next_fill_wait;
      axi_next_fill_wait = 0;
    end
    axi_fills.push_back(fill);
    axi_read_log.push_back(axi_araddr);
    axi_reads++;
    axi_last_ar_cycle = cycle;
  end

  if (axi_rvalid && axi_rready) begin
    if (axi_beat == 3) begin
      axi_beat = 0;
      void'(axi_fills.pop_front());
    end else begin
      axi_beat++;
    end
  end

  if (axi_rvalid && !axi_rready) begin
    // hold the beat
  end else if (axi_fills.size() != 0) begin
    if (axi_fills[0].wait_cycles != 0) begin
      axi_fills[0].wait_cycles--;
      axi_rvalid <= #(drive_delay) 1'b0;
    end else if (axi_r_gap_pct != 0 && rng.chance(axi_r_gap_pct)) begin
      axi_rvalid <= #(drive_delay) 1'b0;
    end else begin
      axi_rvalid <= #(drive_delay) 1'b1;
      axi_rdata <= #(drive_delay) axi_fills[0].beats[axi_beat];
      axi_rresp <= #(drive_delay) axi_fills[0].resp[axi_beat];
      axi_rlast <= #(drive_delay) axi_fills[0].last[axi_beat];
    end
  end else begin
    axi_rvalid <= #(drive_delay) 1'b0;
  end

  axi_arready <= #(drive_delay) rng.chance(axi_ar_ready_pct);
endtask

task automatic axi_write_channels();
  if (axi_awvalid && axi_awready) begin
    axi_aw_item aw;
    if (axi_awlen !== 8'd0 || axi_awsize !== 3'd3 || axi_awburst !== 2'b01)
      fail($sformatf("AXI write-through at %h is not a single doubleword INCR beat (len %0d size %0d burst %0d)",
                     axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
    if (axi_awcache !== 4'b0011 || axi_awprot !== 3'b000)
      fail($sformatf("AXI write-through at %h with AWCACHE %b AWPROT %b", axi_awaddr, axi_awcache, axi_awprot));
    if (axi_awaddr[2:0] != 3'd0)
      fail($sformatf("AXI write-through address %h is not doubleword aligned", axi_awaddr));
    aw.addr = axi_awaddr;
    axi_aws.push_back(aw);
    axi_aw_count++;
    axi_last_aw_cycle = cycle;
  end
  if (axi_wvalid && axi_wready) begin
    axi_w_item w;
    if (axi_wlast !== 1'b1)
      fail("AXI single-beat write without wlast");
    w.data = axi_wdata;
    w.strb = axi_wstrb;
    axi_ws.push_back(w);
  end
  while (axi_aws.size() != 0 && axi_ws.size() != 0) begin
    axi_aw_item aw;
    axi_w_item w;
    string problem;
    aw = axi_aws.pop_front();
    w = axi_ws.pop_front();
    problem = model.write_through(aw.addr, w.strb, w.data, cycle);
    if (problem != "")
      fail(problem);
    axi_b_waits.push_back(axi_b_latency_max == 0 ? 0 : rng.below(axi_b_latency_max + 1));
    axi_b_resps.push_back(axi_write_resp(axi_writes));
    axi_writes++;
  end

  if (axi_bvalid && axi_bready) begin
    void'(axi_b_waits.pop_front());
    axi_writes_done++;
    model.write_response(axi_b_resps.pop_front() != 2'b00, cycle);
  end
  if (axi_bvalid && !axi_bready) begin
    // hold the response
  end else if (axi_b_waits.size() != 0) begin
    if (axi_b_waits[0] != 0) begin
      axi_b_waits[0]--;
      axi_bvalid <= #(drive_delay) 1'b0;
    end else begin
      axi_bvalid <= #(drive_delay) 1'b1;
      axi_bresp <= #(drive_delay) axi_b_resps[0];
    end
  end else begin
    axi_bvalid <= #(drive_delay) 1'b0;
  end

  axi_awready <= #(drive_delay) rng.chance(axi_aw_ready_pct);
  axi_wready <= #(drive_delay) rng.chance(axi_w_ready_pct);
endtask
