// APB master on pclk, included in lsu_tb

int unsigned apb_timeout = 200;
bit apb_last_slverr;
bit apb_aborted;
int unsigned apb_last_wait;

task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
  int unsigned waited;
  @(posedge pclk);
  apb_psel <= #(drive_delay) 1'b1;
  apb_penable <= #(drive_delay) 1'b0;
  apb_pwrite <= #(drive_delay) write;
  apb_paddr <= #(drive_delay) addr;
  apb_pwdata <= #(drive_delay) write ? wdata : 32'h0;
  @(posedge pclk);
  apb_penable <= #(drive_delay) 1'b1;
  waited = 0;
  apb_aborted = 0;
  do begin
    @(posedge pclk);
    waited++;
    if (!prst_n) begin
      apb_aborted = 1;
      break;
    end
    if (waited > apb_timeout) begin
      fail($sformatf("APB %s of %h got no pready in %0d pclk cycles", write ? "write" : "read", addr, apb_timeout));
      break;
    end
  end while (apb_pready !== 1'b1);
  apb_last_wait = waited - 1;
  rdata = apb_prdata;
  apb_last_slverr = apb_pslverr === 1'b1;
  apb_psel <= #(drive_delay) 1'b0;
  apb_penable <= #(drive_delay) 1'b0;
endtask

// slverr_expected 2 takes either answer
task automatic apb_write(logic [11:0] addr, logic [31:0] data, int unsigned slverr_expected = 0);
  logic [31:0] ignored;
  apb_access(1, addr, data, ignored);
  if (!apb_aborted && slverr_expected != 2 && apb_last_slverr != slverr_expected)
    fail($sformatf("APB write of %h: pslverr %b, expected %b", addr, apb_last_slverr, slverr_expected));
endtask

task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input int unsigned slverr_expected = 0);
  apb_access(0, addr, 32'h0, data);
  if (!apb_aborted && slverr_expected != 2 && apb_last_slverr != slverr_expected)
    fail($sformatf("APB read of %h: pslverr %b, expected %b", addr, apb_last_slverr, slverr_expected));
  if (!apb_aborted && apb_last_slverr && data !== 32'h0)
    fail($sformatf("APB read of %h with pslverr returned %h, not zero", addr, data));
  if ($isunknown(data) && slverr_expected == 0)
    fail($sformatf("APB read of %h returned unknown bits %h", addr, data));
endtask

task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
  logic [31:0] data;
  apb_read(addr, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("APB %s at %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
endtask

// no transfer completes while prst_n is low
always @(posedge pclk) begin
  if (!prst_n && rst_seen && apb_pready === 1'b1)
    fail("apb_pready high while prst_n is low");
end
