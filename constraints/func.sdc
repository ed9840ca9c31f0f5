# Functional mode

create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# The application ties test_mode low, which keeps the reset synchronizers in
# the path, and scan_en low, which selects the functional input of every
# flop. Scan shift, with both high, is timed in its own mode. The flow times
# this mode with scan_en free (flow/flow.sdc), so that its hold repair sees
# the scan links too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# main core
set main_inputs [get_ports {m_req_valid m_req_addr[*] m_req_we m_req_be[*] m_req_wdata[*]}]
set main_outputs [get_ports {m_req_ready m_rsp_*}]
set_input_delay {*}$core_clock -max 3.4 $main_inputs
set_input_delay {*}$core_clock -min 0.0 $main_inputs
set_output_delay {*}$core_clock -max 3.8 $main_outputs
set_output_delay {*}$core_clock -min 0.0 $main_outputs

# shadow core
set shadow_inputs [get_ports {s_req_valid s_req_addr[*] s_req_we s_req_be[*] s_req_wdata[*]}]
set shadow_outputs [get_ports {s_req_ready s_rsp_*}]
set_input_delay {*}$core_clock -max 3.4 $shadow_inputs
set_input_delay {*}$core_clock -min 0.0 $shadow_inputs
set_output_delay {*}$core_clock -max 3.0 $shadow_outputs
set_output_delay {*}$core_clock -min 0.0 $shadow_outputs

# AXI4 master
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awcache[*] axi_awprot[*] axi_awvalid
                             axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                             axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arvalid
                             axi_rready}]
set_input_delay {*}$core_clock -max 2.7 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 2.7 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# safety manager
set fault_outputs [get_ports fault_*]
set_output_delay {*}$core_clock -max 4.1 $fault_outputs
set_output_delay {*}$core_clock -min 0.0 $fault_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan, 40% of the period of the chain's clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# Both resets are asynchronous and go only to their lsu_reset_sync, which
# releases them on the local clock. Bound the wire to one clk period and drop
# the hold check, which the synchronizer makes meaningless.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n prst_n}]
set_false_path -hold -from [get_ports {rst_n prst_n}]

# clk and pclk are asynchronous, and every signal between them passes an
# lsu_sync. Bound each crossing to one clk period so that the two flops see
# one value within a cycle, and drop hold, which has no meaning across them.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
