# Scan shift mode

# The tester drives both clock pins at 25 MHz in shift
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# Shift holds scan_en and test_mode high, which selects the scan inputs of
# every flop, opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Every port is driven by the tester on the clock of its domain, 40% of the
# period in and out. The resets are timed with them, because test_mode routes
# them straight to the flops.
set core_inputs [get_ports {rst_n m_req_valid m_req_addr[*] m_req_we m_req_be[*] m_req_wdata[*]
                            s_req_valid s_req_addr[*] s_req_we s_req_be[*] s_req_wdata[*]
                            axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_req_ready m_rsp_* s_req_ready s_rsp_*
                             axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awcache[*] axi_awprot[*] axi_awvalid
                             axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                             axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arvalid
                             axi_rready fault_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {prst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$apb_clock -max 16.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 16.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# The two shift clocks come from separate tester channels with no phase
# relation promised, and a functional path between them still passes an
# lsu_sync. Bound each crossing as in the functional mode and drop hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
