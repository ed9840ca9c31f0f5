// Control outputs of the lsu RTL after both resets, with idle ports

`timescale 1ns/1ps

module reset_tb;

  localparam realtime CLK_PERIOD = 7.5;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int CLK_RESET_CYCLES = 4;
  localparam int PCLK_RESET_CYCLES = 3;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // outputs
  logic [7:0]  scan_out;
  logic        m_req_ready;
  logic        m_rsp_valid;
  logic [63:0] m_rsp_rdata;
  logic        m_rsp_err;
  logic        s_req_ready;
  logic        s_rsp_valid;
  logic [63:0] s_rsp_rdata;
  logic        s_rsp_err;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic [3:0]  axi_awcache;
  logic [2:0]  axi_awprot;
  logic        axi_awvalid;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_rready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        fault_lockstep;
  logic        fault_uncorrectable;
  logic        fault_correctable;

  // Every input but the clocks and resets is held low: no request, no
  // AXI response, no APB transfer, functional mode.
  lsu dut (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .prst_n              (prst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .m_req_valid         (1'b0),
    .m_req_ready         (m_req_ready),
    .m_req_addr          (32'h0),
    .m_req_we            (1'b0),
    .m_req_be            (8'h00),
    .m_req_wdata         (64'h0),
    .m_rsp_valid         (m_rsp_valid),
    .m_rsp_rdata         (m_rsp_rdata),
    .m_rsp_err           (m_rsp_err),
    .s_req_valid         (1'b0),
    .s_req_ready         (s_req_ready),
    .s_req_addr          (32'h0),
    .s_req_we            (1'b0),
    .s_req_be            (8'h00),
    .s_req_wdata         (64'h0),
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
    .axi_awready         (1'b0),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (1'b0),
    .axi_bresp           (2'b00),
    .axi_bvalid          (1'b0),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_arcache         (axi_arcache),
    .axi_arprot          (axi_arprot),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (1'b0),
    .axi_rdata           (64'h0),
    .axi_rresp           (2'b00),
    .axi_rlast           (1'b0),
    .axi_rvalid          (1'b0),
    .axi_rready          (axi_rready),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'h000),
    .apb_pwdata          (32'h0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .fault_lockstep      (fault_lockstep),
    .fault_uncorrectable (fault_uncorrectable),
    .fault_correctable   (fault_correctable)
  );

  localparam int CONTROLS = 17;
  string names [CONTROLS] = '{
    "m_req_ready", "m_rsp_valid", "m_rsp_err", "s_req_ready", "s_rsp_valid", "s_rsp_err",
    "axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid", "axi_rready",
    "apb_pready", "apb_pslverr", "irq", "fault_lockstep", "fault_uncorrectable", "fault_correctable"};

  wire [CONTROLS-1:0] controls = {
    m_req_ready, m_rsp_valid, m_rsp_err, s_req_ready, s_rsp_valid, s_rsp_err,
    axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
    apb_pready, apb_pslverr, irq, fault_lockstep, fault_uncorrectable, fault_correctable};

  int unknown [CONTROLS];
  int samples = 0;
  int cycles = 0;
  int ready_cycle = -1;
  bit checking = 1'b0;

  // Each control is sampled at every falling edge of either clock once both
  // resets have been released.
  task automatic sample();
    if (!checking)
      return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[CONTROLS - 1 - index] !== 1'b0 && controls[CONTROLS - 1 - index] !== 1'b1) begin
        if (unknown[index] == 0)
          $display("%0t: %s is %b", $realtime, names[index], controls[CONTROLS - 1 - index]);
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  always @(posedge clk) begin
    if (checking && ready_cycle < 0 && m_req_ready === 1'b1)
      ready_cycle = cycles;
    if (checking)
      cycles++;
  end

  // Both resets start asserted and are released after their minimum lengths
  initial begin
    int failed;
    $timeformat(-9, 1, " ns", 0);
    for (int index = 0; index < CONTROLS; index++)
      unknown[index] = 0;
    #(CLK_RESET_CYCLES * CLK_PERIOD + 1.0) rst_n = 1'b1;
    #(PCLK_RESET_CYCLES * PCLK_PERIOD - CLK_RESET_CYCLES * CLK_PERIOD) prst_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        $display("RESET SIM FAIL %s: unknown in %0d of %0d samples", names[index], unknown[index], samples);
        failed++;
      end
    end
    $display("m_req_ready high %0d clk cycles after both resets", ready_cycle);
    if (failed == 0)
      $display("RESET SIM PASS: %0d controls known in %0d samples over %0d clk cycles", CONTROLS, samples, RUN_CYCLES);
    $finish;
  end

endmodule
