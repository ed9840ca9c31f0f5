`timescale 1ns/1ps
// Self-checking top-level testbench of the LSU

module lsu_tb;
  import lsu_ref_pkg::*;

  // clocks and resets
  real period_ns;
  real pclk_offset_ns;
  real drive_delay;
  logic clk;
  logic pclk;
  logic rst_n;
  logic prst_n;
  bit rst_seen;
  bit clk_running;
  longint cycle;
  longint pcycle;

  // main core
  logic m_req_valid;
  wire m_req_ready;
  logic [31:0] m_req_addr;
  logic m_req_we;
  logic [7:0] m_req_be;
  logic [63:0] m_req_wdata;
  wire m_rsp_valid;
  wire [63:0] m_rsp_rdata;
  wire m_rsp_err;

  // shadow core
  logic s_req_valid;
  wire s_req_ready;
  logic [31:0] s_req_addr;
  logic s_req_we;
  logic [7:0] s_req_be;
  logic [63:0] s_req_wdata;
  wire s_rsp_valid;
  wire [63:0] s_rsp_rdata;
  wire s_rsp_err;

  // AXI4
  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire axi_awvalid;
  logic axi_awready;
  wire [63:0] axi_wdata;
  wire [7:0] axi_wstrb;
  wire axi_wlast;
  wire axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  wire axi_bready;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  wire axi_arvalid;
  logic axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  wire axi_rready;

  // APB, interrupt, faults, test
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire fault_lockstep;
  wire fault_uncorrectable;
  wire fault_correctable;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  lsu dut (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .prst_n              (prst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .m_req_valid         (m_req_valid),
    .m_req_ready         (m_req_ready),
    .m_req_addr          (m_req_addr),
    .m_req_we            (m_req_we),
    .m_req_be            (m_req_be),
    .m_req_wdata         (m_req_wdata),
    .m_rsp_valid         (m_rsp_valid),
    .m_rsp_rdata         (m_rsp_rdata),
    .m_rsp_err           (m_rsp_err),
    .s_req_valid         (s_req_valid),
    .s_req_ready         (s_req_ready),
    .s_req_addr          (s_req_addr),
    .s_req_we            (s_req_we),
    .s_req_be            (s_req_be),
    .s_req_wdata         (s_req_wdata),
    .s_rsp_valid         (s_rsp_valid),
    .s_rsp_rdata         (s_rsp_rdata),
    .s_rsp_err           (s_rsp_err),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_awcache         (axi_awcache),
    .axi_awprot          (axi_awprot),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_arcache         (axi_arcache),
    .axi_arprot          (axi_arprot),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .fault_lockstep      (fault_lockstep),
    .fault_uncorrectable (fault_uncorrectable),
    .fault_correctable   (fault_correctable)
  );

  // run control
  string test_name;
  int unsigned seed;
  bit keep_going;
  int unsigned failures;
  longint cycle_limit;
  lsu_model model = new();
  lsu_rand rng = new(1);

  function automatic void fail(string reason);
    failures++;
    if (failures <= 10 || keep_going)
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $time);
    if (!keep_going)
      $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clk from +period_ns, pclk at 20 ns with a phase that depends on the seed
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
  end

  always begin
    wait (clk_running);
    #(period_ns / 2.0) clk = !clk;
  end

  always begin
    wait (clk_running);
    if (pcycle == 0 && !pclk)
      #(pclk_offset_ns);
    #10.0 pclk = !pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  `include "lsu_tb_core.svh"
  `include "lsu_tb_axi.svh"
  `include "lsu_tb_apb.svh"
  `include "lsu_tb_regs.svh"
  `include "lsu_tb_tests.svh"

  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    cycle = 0;
    pcycle = 0;
    rst_seen = 0;
    drive_delay = period_ns / 8.0;
    rng = new(seed);
    model.configure(seed);
    pclk_offset_ns = 1.0 + real'(rng.below(17000)) / 1000.0;
    bench_init();
    rst_n = 1'b0;
    prst_n = 1'b0;
    clk_running = 1;

    run_test();

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d problems in test %s", failures, test_name);
    $finish;
  end

  // watchdog
  initial begin
    cycle_limit = 400000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    wait (clk_running);
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
        $finish;
      end
    end
  end

endmodule
