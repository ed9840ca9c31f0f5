# Settings that both revisions share: files of the flow run $run, modes,
# macros, inserted scan, allowances and crossings

[files]
synth = "build/flow/$run/results/ihp-sg13g2/lsu/base/1_2_yosys.v"
odb = "build/flow/$run/results/ihp-sg13g2/lsu/base/6_final.odb"
gds = "build/flow/$run/results/ihp-sg13g2/lsu/base/6_final.gds"

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's own views, as the flow reads them. The platform's copies of the
# Liberty give the read outputs a maximum capacitance of 6.4e-14 pF. Simulation
# takes our own models instead of the kit's, because they also fail a run in
# which a control pin or the bit mask moves away from a rising clock edge.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/lsu_tb_sram_models.sv"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/lsu_tb_sram_models.sv"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after placement, so the scan ports take part only in the layout"

# constant outputs and unread inputs of the interface
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "every read is a line fill, one 4-beat wrapping burst of doublewords from a doubleword address with fixed cache and protection attributes (Celandine LSU: interface, AXI4 master)"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_wlast"]
reason = "every write is a write-through of one doubleword beat at a doubleword address, with fixed cache and protection attributes, so each beat is the last (Celandine LSU: interface, AXI4 master)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word offsets, so the two low bits of the byte address are ignored (Celandine LSU: interface, Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]"]
reason = "bit 15 is reserved in every writable register and writes to it are ignored (Celandine LSU: interface, APB registers)"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
modes = ["func"]
reason = "resets from outside the block, each asserted asynchronously and released through its lsu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "prst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets on the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "APB request level into the clk side through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.alive", "u_apb_regs.acknowledge"]
reason = "clk-side alive and acknowledge back to the APB side through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.corrected_seen", "u_apb_regs.recovered_seen", "u_apb_regs.write_error_seen", "u_apb_regs.fill_error_seen", "u_apb_regs.bg_error_seen", "u_apb_regs.capture_valid", "u_apb_regs.inject_pending", "u_fault.fault_lockstep", "u_fault.fault_uncorrectable"]
reason = "status flags, each a level held until cleared, into the APB side through u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.payload_write", "u_apb_regs.payload_index", "u_apb_regs.payload_data"]
reason = "APB payload, held from the request until the acknowledge returns, read on clk only once u_request_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_hold"]
reason = "read data held on the clk side, taken into apb_prdata only once u_acknowledge_sync has passed the acknowledge"
